#!/usr/bin/env bash
# ============================================================================
# run.sh : host bridge, register port and trace capture unit tests
# ============================================================================
# usage: tb/unit/host/run.sh
# HOST_UNIT_RTL replaces the host port sources and HOST_UNIT_OUT the output
# folder, so the checks can be run against a modified copy of the RTL.
# UNIT_STOP_AT_FAILURE=1 runs the checks in three groups, the trace and flush
# testbenches, then the Icarus cases and plants, then the Verilator builds and
# cases, and stops after the first group with a failure; a planted fault
# needs one failure.  Without it every check runs.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${HOST_UNIT_OUT:-$root/build/host/unit}
mkdir -p "$out"
cd "$root"
started=$SECONDS
jobs_max=3

usb_cells="sim/ecp5/BB.v sim/ecp5/IB.v sim/ecp5/OB.v sim/ecp5/DELAYG.v sim/ecp5/IFS1P3BX.v sim/ecp5/IFS1P3DX.v
           sim/ecp5/OFS1P3BX.v sim/ecp5/OFS1P3DX.v"
rtl=${HOST_UNIT_RTL:-"rtl/proto/usb_io.v rtl/proto/usb_port.v rtl/proto/host_bridge.v rtl/chip/reg_port.v
                      rtl/common/cdc_gray_fifo.v rtl/common/cdc_sync2.v"}
sources="tb/unit/host/tb_host.v tb/usb_host_model.v $rtl $usb_cells"

# time-out counts and COMMAND_TIMEOUT from the script headers
timeout_counts() {
    sed -n 's/^# timed_out \([0-9]*\) near_gaps \([0-9]*\)$/+timed_out=\1 +near_gaps=\2/p' "$1"
}
short_counts=$(timeout_counts tests/cases/host/host_timeout.txt)
refused_counts=$(timeout_counts tests/cases/host/host_timeout_refused.txt)
bitstream_counts=$(timeout_counts tests/cases/host/host_timeout_bitstream.txt)
command_timeout=$(sed -n '1s/.*time-out, \([0-9]*\) cycles,.*/\1/p' tests/cases/host/host_timeout.txt)
[[ -n $short_counts && -n $refused_counts && -n $bitstream_counts && -n $command_timeout ]] \
    || { echo "run.sh: no time-out figures in the time-out scripts" >&2; exit 1; }

pool() {
    while (( $(jobs -rp | wc -l) >= jobs_max )); do wait -n || true; done
}

# ---- builds ----------------------------------------------------------------
# The bridge's own time-out (2^24 cycles) and the scripts' (256 cycles), in
# both simulators.
build_icarus() {
    iverilog -g2005 -Wall -Wno-timescale $2 -o "$out/$1.vvp" -s tb_host $sources > "$out/$1_build.log" 2>&1
}

build_verilator() {
    verilator --binary --timing -O1 -j 1 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --top-module tb_host \
        $2 -Mdir "$out/$1" $sources > "$out/$1_build.log" 2>&1
}

build_icarus icarus ""                                           || build_failed=icarus
build_icarus icarus_short "-DTB_COMMAND_TIMEOUT=$command_timeout" || build_failed=icarus_short
build_icarus icarus_plants "-s tb_host_plants tb/unit/host/tb_host_plants.v" || build_failed=icarus_plants
[[ -z ${build_failed:-} ]] || { cat "$out/${build_failed}_build.log"; echo "run.sh: $build_failed build failed" >&2; exit 1; }

build_verilators() {
    build_verilator verilator ""                                           & first=$!
    build_verilator verilator_short "-DTB_COMMAND_TIMEOUT=$command_timeout" & second=$!
    wait $first  || { tail -20 "$out/verilator_build.log"; echo "run.sh: Verilator build failed" >&2; exit 1; }
    wait $second || { tail -20 "$out/verilator_short_build.log"; echo "run.sh: Verilator build failed" >&2; exit 1; }
}
stop=${UNIT_STOP_AT_FAILURE:-}
[[ -n $stop ]] || build_verilators

# ---- cases -----------------------------------------------------------------
# name, build, script and plusargs; the bridge model checks every byte of
# every response against its script, tb_host the register bus against the
# commands.
cases=(
    "unit_0             icarus          host_unit.txt             +usb_holdoff=0 +usb_seed=3"
    "unit_40            icarus          host_unit.txt             +usb_holdoff=40 +usb_seed=43"
    "phases             icarus          host_phases.txt           +sweep"
    "rates              icarus          host_rates.txt"
    "refusals           icarus          host_refusals.txt         +usb_seed=11"
    "resets             icarus          host_resets.txt"
    "review             icarus          host_review.txt"
    "faults             icarus          host_faults.txt"
    "push_reset         icarus          host_push_reset.txt"
    "timeout            icarus_short    host_timeout.txt          $short_counts"
    "timeout_refused    icarus_short    host_timeout_refused.txt  $refused_counts +usb_seed=5"
    "v_unit_0           verilator       host_unit.txt             +usb_holdoff=0 +usb_seed=9"
    "v_unit_25          verilator       host_unit.txt             +usb_holdoff=25 +usb_seed=9"
    "v_phases           verilator       host_phases.txt           +sweep"
    "v_rates            verilator       host_rates.txt"
    "v_refusals         verilator       host_refusals.txt         +usb_seed=12"
    "v_resets           verilator       host_resets.txt"
    "v_review           verilator       host_review.txt"
    "v_faults           verilator       host_faults.txt"
    "v_push_reset       verilator       host_push_reset.txt"
    "v_timeout          verilator_short host_timeout.txt          $short_counts"
    "v_timeout_refused  verilator_short host_timeout_refused.txt  $refused_counts +usb_seed=6"
    "v_timeout_24       verilator       host_timeout_bitstream.txt $bitstream_counts"
)

# ---- planted faults --------------------------------------------------------
# Four checks of tb_host, each failed by its own plant (tb_host_plants.v) on
# sections of the case scripts.  A plant run counts as failed only when every
# failure in it is that check's.
plants=$out/plants
rm -rf "$plants"
mkdir -p "$plants"

# the header line and the sections whose log line starts with a title
section() {
    local file=$1; shift
    awk -v titles="$(printf '%s\n' "$@")" '
        BEGIN { count = split(titles, title, "\n") }
        NR == 1 { print; next }
        /^log / { keep = 0; for (i = 1; i <= count; i++) if (title[i] != "" && index($0, "log " title[i]) == 1) keep = 1 }
        keep' "$file"
}

section tests/cases/host/host_resets.txt "memory filled" "core reset after a number of bus strobes of a read" \
    > "$plants/reads.txt"
section tests/cases/host/host_resets.txt "host reset inside the data of a fixed-address write" > "$plants/cut.txt"
section tests/cases/host/host_review.txt "H5," > "$plants/h5.txt"
for script in reads cut h5; do
    grep -qvE '^(#|log )' "$plants/$script.txt" \
        || { echo "run.sh: no section for the $script plant in the case scripts" >&2; exit 1; }
done

plant_cases=(
    "plant_bus_gap      icarus_plants   $plants/reads.txt   +plant_bus_gap=5"
    "plant_bus_reset    icarus_plants   $plants/reads.txt   +plant_bus_in_reset=3"
    "plant_cut_order    icarus_plants   $plants/cut.txt     +plant_cut_order"
    "plant_h5_stale     icarus_plants   $plants/h5.txt      +plant_h5_stale"
)
plant_messages=(
    "core cycles apart"
    "while core is in reset"
    "word 3 written after 2 words"
    "received byte differs"
)

run_case() {
    local name=$1 build=$2 script=$3
    shift 3
    [[ $script == */* ]] || script=tests/cases/host/$script
    if [[ $build == icarus* ]]; then
        vvp -n "$out/$build.vvp" +usb_script="$script" "$@" > "$out/$name.log" 2>&1 || true
    else
        "$out/$build/Vtb_host" +usb_script="$script" "$@" > "$out/$name.log" 2>&1 || true
    fi
}

failed=0

# ---- checks ----------------------------------------------------------------
check_cases() {
    local entry name build script
    for entry in "$@"; do
        read -r name build script _ <<< "$entry"
        echo "=== $name ($build, $script)"
        grep -E "FAIL|^tb_host|usb_host_model: (rate|script)" "$out/$name.log" | head -40 || true
        grep -q "^tb_host: passed" "$out/$name.log" || { echo "run.sh: case $name failed"; failed=$((failed + 1)); }
    done
}

check_plants() {
    local index name message log planted fired
    for index in "${!plant_cases[@]}"; do
        read -r name _ <<< "${plant_cases[$index]}"
        message=${plant_messages[$index]}
        log=$out/$name.log
        grep -E "^tb_host_plants|^FAIL|usb_host_model: FAIL" "$log" | head -8 || true
        planted=$(grep -cE "^FAIL|usb_host_model: FAIL" "$log" || true)
        fired=$(grep -E "^FAIL|usb_host_model: FAIL" "$log" | grep -c -- "$message" || true)
        if grep -q "^tb_host: passed" "$log" || (( fired == 0 || fired != planted )); then
            echo "run.sh: plant $name gave $planted failures, $fired of them '$message'"
            failed=$((failed + 1))
        else
            echo "run.sh: plant $name gave $fired failures, all of its check, as expected"
        fi
    done
}

# In the stop mode, a group with a failure ends the run.
group_done() {
    if [[ -n $stop ]] && (( failed > 0 )); then
        echo "run.sh: stopped after the $1, $failed checks failed; $((SECONDS - started)) s" >&2
        exit 1
    fi
}

# ---- trace capture against its cycle model ---------------------------------
iverilog -g2005 -Wall -Wno-timescale -o "$out/tb_trace.vvp" -s tb_trace \
    tb/unit/host/tb_trace.v rtl/chip/trace_capture.v lib/behav/cell_sram_2p.v
vvp -n "$out/tb_trace.vvp" +log="$out/trace_log.txt" > "$out/trace.log" || true
grep -E "FAIL|tb_trace" "$out/trace.log" | head -20 || true
grep -q "tb_trace: testbench checks passed" "$out/trace.log" \
    || { echo "run.sh: trace testbench failed"; failed=$((failed + 1)); }
python3 tb/unit/host/trace_check.py "$out/trace_log.txt" \
    || { echo "run.sh: trace check failed"; failed=$((failed + 1)); }

# ---- two close host resets at the register port ---------------------------
iverilog -g2005 -Wall -Wno-timescale -o "$out/tb_flush.vvp" -s tb_flush tb/unit/host/tb_flush.v $rtl \
    > "$out/flush_build.log" 2>&1 || { cat "$out/flush_build.log"; echo "run.sh: flush testbench build failed" >&2; exit 1; }
vvp -n "$out/tb_flush.vvp" > "$out/flush.log" 2>&1 || true
grep -E "FAIL|^tb_flush" "$out/flush.log" | head -20 || true
grep -q "^tb_flush: passed" "$out/flush.log" \
    || { echo "run.sh: flush testbench failed"; failed=$((failed + 1)); }
group_done "trace and flush testbenches"

# ---- cases and plants ------------------------------------------------------
icarus_cases=(); verilator_cases=()
for entry in "${cases[@]}"; do
    read -r _ build _ <<< "$entry"
    if [[ $build == icarus* ]]; then icarus_cases+=("$entry"); else verilator_cases+=("$entry"); fi
done

if [[ -n $stop ]]; then
    for entry in "${icarus_cases[@]}" "${plant_cases[@]}"; do
        pool
        run_case $entry &
    done
    wait
    check_cases "${icarus_cases[@]}"
    check_plants
    group_done "Icarus cases and plants"
    build_verilators
    for (( index = ${#verilator_cases[@]} - 1; index >= 0; index-- )); do
        pool
        run_case ${verilator_cases[$index]} &
    done
    wait
    check_cases "${verilator_cases[@]}"
else
    # The 2^24-cycle time-out takes about five minutes, so it starts first.
    for (( index = ${#cases[@]} - 1; index >= 0; index-- )); do
        pool
        run_case ${cases[$index]} &
    done
    for entry in "${plant_cases[@]}"; do
        pool
        run_case $entry &
    done
    wait
    check_cases "${cases[@]}"
    check_plants
fi

echo "run.sh: $((SECONDS - started)) s"
if (( failed > 0 )); then
    echo "run.sh: $failed host unit cases failed" >&2
    exit 1
fi
echo "run.sh: host unit tests passed"
