#!/usr/bin/env bash
# ============================================================================
# run.sh : lint and simulate the timebase and supervisor unit
# ============================================================================
# usage: tb/unit/supervisor/run.sh   (RTL_ROOT may point at another tree,
#        UNIT_STOP_AT_FAILURE=1 ends the simulation at its first error)
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
rtl=${RTL_ROOT:-$repo}
out=$repo/build/supervisor/unit
mkdir -p "$out"

rtl_files=(
    "$rtl/rtl/common/cdc_sync2.v"
    "$rtl/rtl/common/cdc_handshake_bus.v"
    "$rtl/rtl/common/reset_cell.v"
    "$rtl/rtl/chip/timebase.v"
    "$rtl/rtl/chip/supervisor.v"
    "$rtl/rtl/chip/sup_monitor.v"
    "$rtl/rtl/chip/sup_reset.v"
    "$rtl/rtl/chip/sup_capture_side.v"
    "$rtl/rtl/chip/sup_time.v"
    "$rtl/rtl/chip/sup_seal.v"
    "$rtl/rtl/chip/sup_regs.v"
)
for file in "${rtl_files[@]}"; do
    [[ -f $file ]] || { echo "run: missing $file" >&2; exit 1; }
done

# lint
for top in timebase supervisor; do
    if ! verilator --lint-only -Wall --top-module "$top" "${rtl_files[@]}" > "$out/lint_$top.log" 2>&1; then
        cat "$out/lint_$top.log" >&2
        echo "run: lint of $top failed" >&2
        exit 1
    fi
done
# The testbench waives only its modelling style: initialised variables,
# monitors on reset nets, event counters and run-time delays.
for top in tb_supervisor tb_handshake_reset tb_handshake_status; do
    if ! verilator --lint-only --timing -Wall -Wno-PROCASSINIT -Wno-SYNCASYNCNET -Wno-ZERODLY -Wno-BLKSEQ \
            --top-module "$top" "$here/tb_supervisor.v" "$here/sup_dut.v" "$here/tb_handshake_reset.v" \
            "$here/tb_handshake_status.v" "$repo/tb/reset_sync.v" \
            "${rtl_files[@]}" > "$out/lint_$top.log" 2>&1; then
        cat "$out/lint_$top.log" >&2
        echo "run: lint of $top failed" >&2
        exit 1
    fi
done
# tb_report_reset leaves the stand-in signals of sup_dut that only
# tb_supervisor reads unused.
if ! verilator --lint-only --timing -Wall -Wno-PROCASSINIT -Wno-SYNCASYNCNET -Wno-ZERODLY -Wno-BLKSEQ \
        -Wno-UNUSEDSIGNAL --top-module tb_report_reset "$here/tb_report_reset.v" "$here/sup_dut.v" \
        "${rtl_files[@]}" > "$out/lint_tb_report_reset.log" 2>&1; then
    cat "$out/lint_tb_report_reset.log" >&2
    echo "run: lint of tb_report_reset failed" >&2
    exit 1
fi

# handshake cell under resets, two clock ratios in both directions
for ratio in "6.25 20.13" "20.13 6.25" "4.1667 20.0" "20.0 4.1667"; do
    set -- $ratio
    iverilog -g2005 -P tb_handshake_reset.SRC_HALF=$1 -P tb_handshake_reset.DST_HALF=$2 \
        -o "$out/tb_handshake_reset.vvp" -s tb_handshake_reset "$here/tb_handshake_reset.v" \
        "$rtl/rtl/common/cdc_sync2.v" "$rtl/rtl/common/cdc_handshake_bus.v"
    timeout 600 vvp -n "$out/tb_handshake_reset.vvp" > "$out/handshake.log" 2>&1 || true
    grep RESULT "$out/handshake.log" || true
    if ! grep -qE "^RESULT: handshake resets, .* [1-9][0-9]* deliveries, 0 errors$" "$out/handshake.log"; then
        echo "run: handshake reset test FAILED (see $out/handshake.log)" >&2
        exit 1
    fi
done

# answers under the shortest destination reset, for the clock pairs of the
# design in both directions and both reset modes
for pair in "20.0 4.1667 0" "4.1667 20.0 0" "9.375 6.25 0" "6.25 9.375 0" "8.3333 9.375 0" \
            "9.375 20.0 0" "20.0 6.25 1" "9.375 6.25 1" "6.25 20.0 1"; do
    set -- $pair
    iverilog -g2005 -P tb_handshake_status.SRC_HALF=$1 -P tb_handshake_status.DST_HALF=$2 \
        -P tb_handshake_status.RESET_DROPS=$3 -o "$out/tb_handshake_status.vvp" -s tb_handshake_status \
        "$here/tb_handshake_status.v" "$rtl/rtl/common/cdc_sync2.v" "$rtl/rtl/common/cdc_handshake_bus.v" \
        "$repo/tb/reset_sync.v"
    timeout 600 vvp -n "$out/tb_handshake_status.vvp" > "$out/handshake_status.log" 2>&1 || true
    grep -E "RESULT|FAIL" "$out/handshake_status.log" | head -5 || true
    if ! grep -qE "^RESULT: handshake status, .*: [1-9][0-9]* transfers, [1-9][0-9]* RESET .*, 0 errors$" \
            "$out/handshake_status.log"; then
        echo "run: handshake status test FAILED (see $out/handshake_status.log)" >&2
        exit 1
    fi
done

# pulse report in each stage of supervision's pipe when a forced sys reset
# is decided, on the RTL and on a copy without the stage 2 gate
plant=$out/report_plant
rm -rf "$plant"
mkdir -p "$plant/rtl/chip" "$plant/rtl/common"
cp "$rtl"/rtl/chip/*.v "$plant/rtl/chip/"
cp "$rtl"/rtl/common/*.v "$plant/rtl/common/"
sed -i -E 's/^([[:space:]]*stage2[[:space:]]*<=[[:space:]]*stage1)[[:space:]]*&&[[:space:]]*sys_running[[:space:]]*;/\1;/' \
    "$plant/rtl/chip/sup_time.v"
if cmp -s "$rtl/rtl/chip/sup_time.v" "$plant/rtl/chip/sup_time.v"; then
    echo "run: the stage 2 gate of sup_time was not found, so the report plant cannot be placed" >&2
    exit 1
fi
for tree in "$rtl" "$plant"; do
    name=report_reset
    [[ $tree == "$plant" ]] && name=report_plant
    iverilog -g2005 -o "$out/$name.vvp" -s tb_report_reset "$here/tb_report_reset.v" "$here/sup_dut.v" \
        "${rtl_files[@]/#$rtl/$tree}"
done
# the RTL at three oscillator offsets, the plant at +35 ppm
report_ppms=(35 -35 0)
for ppm in "${report_ppms[@]}"; do
    timeout 600 vvp -n "$out/report_reset.vvp" +osc_ppm="$ppm" > "$out/report_reset_$ppm.log" 2>&1 &
done
timeout 600 vvp -n "$out/report_plant.vvp" +osc_ppm=35 > "$out/report_plant.log" 2>&1 &

# shortest domain resets, and a plant with a short PLL_CORE lock count
if ! verilator --lint-only --timing -Wall -Wno-PROCASSINIT -Wno-SYNCASYNCNET -Wno-ZERODLY -Wno-BLKSEQ \
        -Wno-UNUSEDSIGNAL --top-module tb_reset_length "$here/tb_reset_length.v" "$here/sup_dut.v" \
        "${rtl_files[@]}" > "$out/lint_tb_reset_length.log" 2>&1; then
    cat "$out/lint_tb_reset_length.log" >&2; echo "run: lint of tb_reset_length failed" >&2; exit 1
fi
short=$out/length_plant
rm -rf "$short"; mkdir -p "$short/rtl/chip" "$short/rtl/common"
cp "$rtl"/rtl/chip/*.v "$short/rtl/chip/"; cp "$rtl"/rtl/common/*.v "$short/rtl/common/"
sed -i -E "s/(core_locked_long = \(core_lock_count == )4'd15\)/\14'd7)/" "$short/rtl/chip/sup_reset.v"
if cmp -s "$rtl/rtl/chip/sup_reset.v" "$short/rtl/chip/sup_reset.v"; then
    echo "run: the PLL_CORE lock count of sup_reset was not found, so the length plant cannot be placed" >&2; exit 1
fi
for tree in "$rtl" "$short"; do
    name=reset_length; [[ $tree == "$short" ]] && name=length_plant
    iverilog -g2005 -o "$out/$name.vvp" -s tb_reset_length "$here/tb_reset_length.v" "$here/sup_dut.v" \
        "${rtl_files[@]/#$rtl/$tree}"
    timeout 600 vvp -n "$out/$name.vvp" > "$out/$name.log" 2>&1 || true
done
grep -E "^RESULT|resets, shortest" "$out/reset_length.log" || true
if ! grep -qE "^RESULT: reset lengths, [1-9][0-9]* spans, 0 errors$" "$out/reset_length.log"; then
    echo "run: reset length test FAILED (see $out/reset_length.log)" >&2; exit 1
fi
if ! grep -q "FAIL core reset held for" "$out/length_plant.log" ||
        grep "FAIL" "$out/length_plant.log" | grep -qvE "FAIL (core|link) reset held for"; then
    echo "run: the reset length test did not fail only on the short core and link resets of the plant" >&2; exit 1
fi

# simulation
iverilog -g2005 -o "$out/tb_supervisor.vvp" -s tb_supervisor \
    "$here/tb_supervisor.v" "$here/sup_dut.v" "${rtl_files[@]}"
status=0
stop=()
[[ -n ${UNIT_STOP_AT_FAILURE:-} ]] && stop=(+stop_at_error)
timeout 1800 vvp -n "$out/tb_supervisor.vvp" "${stop[@]}" > "$out/sim.log" 2>&1 || status=$?
wait

# The plant must fail, and only where a report sat at the pipe's input.
for ppm in "${report_ppms[@]}"; do
    log=$out/report_reset_$ppm.log
    grep -E "RESULT|^report at|^oscillator|FAIL|ERROR" "$log" || true
    if ! grep -qE "^oscillator $ppm ppm" "$log" \
            || ! grep -qE "^RESULT: report reset, [1-9][0-9]* trials, 0 errors$" "$log"; then
        echo "run: report at a forced sys reset FAILED at $ppm ppm (see $log)" >&2
        exit 1
    fi
done
plant_fails=$(grep -c "FAIL trial" "$out/report_plant.log" || true)
grep -E "^RESULT|^report at" "$out/report_plant.log" | sed 's/^/plant: /' || true
if ! grep -qE "^RESULT: report reset, [1-9][0-9]* trials, [1-9][0-9]* errors$" "$out/report_plant.log" \
        || (( plant_fails == 0 )) || grep "FAIL trial" "$out/report_plant.log" | grep -qv "in the input at"; then
    echo "run: the report test did not fail only at the pipe's input without the stage 2 gate (see $out/report_plant.log)" >&2
    exit 1
fi
echo "run: report test failed $plant_fails trials without the stage 2 gate, as expected"
grep -E "PASS|FAIL|ERROR|RESULT" "$out/sim.log" || true
if (( status != 0 )); then
    echo "run: simulation ended with status $status" >&2
    exit 1
fi
if ! grep -qE "^RESULT: [0-9]+ cases, 0 missed, 0 errors$" "$out/sim.log"; then
    echo "run: FAILED (see $out/sim.log)" >&2
    exit 1
fi
echo "run: passed"
