#!/usr/bin/env bash
# ============================================================================
# run.sh : sample window unit testbenches, both wrapper-cell sets
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../../.."
out=build/window/unit
mkdir -p "$out"
window="rtl/proto/sample_window.v"
bridge="rtl/proto/speed_bridge.v rtl/proto/bridge_recorder.v rtl/proto/bridge_replayer.v"
bridge+=" rtl/proto/bridge_registers.v rtl/common/cdc_sync2.v rtl/common/cdc_handshake_bus.v"
stop=""
[[ ${UNIT_STOP_AT_FAILURE:-0} == 1 ]] && stop="+stop_at_failure"

passed=0
failed=0

echo "=== lint"
if verilator --lint-only -Wall -Wno-DECLFILENAME tb/unit/window/lint.vlt \
        --top-module sample_window $window lib/fpga/cell_sram_2p.v > "$out/lint.log" 2>&1; then
    echo "lint passed"
    passed=$((passed + 1))
else
    cat "$out/lint.log"; echo "lint failed"
    failed=$((failed + 1))
fi

# bench, top module, sources
benches=("window tb_window tb/unit/window/tb_window.v tb/unit/window/window_model.v $window"
         "bridge tb_window_bridge tb/unit/window/tb_window_bridge.v tb/unit/window/window_model.v $window $bridge")

for cells in behav fpga; do
    for bench in "${benches[@]}"; do
        read -r name top sources <<< "$bench"
        run=${name}_$cells
        [[ -n $stop && $failed -gt 0 ]] && break 2
        echo "=== $top, lib/$cells"
        if ! iverilog -g2012 -o "$out/$run.vvp" -s "$top" $sources lib/$cells/cell_sram_2p.v \
                > "$out/compile_$run.log" 2>&1; then
            cat "$out/compile_$run.log"; echo "compile failed"
            failed=$((failed + 1)); continue
        fi
        (cd "$out" && timeout 1200 vvp -n "$run.vvp" $stop "$@") > "$out/sim_$run.log" 2>&1
        grep -E "PASS|FAIL|ERROR|errors above|    |checks," "$out/sim_$run.log" | head -150
        last=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/sim_$run.log" | tail -1)
        if [[ -z $last ]]; then
            echo "no summary line in $out/sim_$run.log"
            failed=$((failed + 1))
        else
            passed=$((passed + ${last%% passed*}))
            failed=$((failed + $(sed 's/.* passed, \([0-9]*\) failed/\1/' <<< "$last")))
            [[ ${last%% passed*} == 0 ]] && failed=$((failed + 1))
        fi
    done
done

echo "$passed passed, $failed failed"
(( failed == 0 ))
