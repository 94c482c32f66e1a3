#!/usr/bin/env bash
# ============================================================================
# run.sh : host bridge, register port and trace capture unit tests
# ============================================================================
# usage: tb/unit/host/run.sh
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/host/unit
mkdir -p "$out"
cd "$root"

# host bridge behind the pin registers, without and with USB flow control
usb_cells="sim/ecp5/BB.v sim/ecp5/IB.v sim/ecp5/OB.v sim/ecp5/DELAYG.v sim/ecp5/IFS1P3BX.v sim/ecp5/IFS1P3DX.v
           sim/ecp5/OFS1P3BX.v sim/ecp5/OFS1P3DX.v"
iverilog -g2005 -Wall -Wno-timescale -o "$out/tb_host.vvp" -s tb_host \
    tb/unit/host/tb_host.v tb/usb_host_model.v rtl/proto/usb_io.v rtl/proto/host_bridge.v rtl/chip/reg_port.v \
    rtl/common/cdc_sync2.v $usb_cells
for holdoff in 0 40; do
    vvp -n "$out/tb_host.vvp" +usb_holdoff=$holdoff +usb_seed=$((holdoff + 3)) > "$out/host_$holdoff.log"
    grep -E "FAIL|tb_host|usb_host_model: script" "$out/host_$holdoff.log" | head -40
    grep -q "^tb_host: passed" "$out/host_$holdoff.log" \
        || { echo "run.sh: host bridge test failed, hold-off $holdoff %" >&2; exit 1; }
done

# pin rates without refusals, then refusals at every phase of the streams
vvp -n "$out/tb_host.vvp" +usb_script=tests/cases/host/host_phases.txt +sweep > "$out/host_phases.log"
grep -E "FAIL|tb_host|usb_host_model: (rate|script)" "$out/host_phases.log" | head -40
grep -q "^tb_host: passed" "$out/host_phases.log" \
    || { echo "run.sh: host bridge rate and refusal sweep failed" >&2; exit 1; }

# the same test under Verilator, as the top-level testbench may use it
verilator --binary --timing -O1 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --top-module tb_host \
    -Mdir "$out/verilator" tb/unit/host/tb_host.v tb/usb_host_model.v rtl/proto/usb_io.v rtl/proto/host_bridge.v \
    rtl/chip/reg_port.v rtl/common/cdc_sync2.v $usb_cells > "$out/verilator_build.log" 2>&1 \
    || { tail -20 "$out/verilator_build.log"; echo "run.sh: Verilator build failed" >&2; exit 1; }
for holdoff in 0 25; do
    "$out/verilator/Vtb_host" +usb_holdoff=$holdoff +usb_seed=9 > "$out/host_verilator_$holdoff.log"
    grep -E "FAIL|tb_host|usb_host_model: script" "$out/host_verilator_$holdoff.log" | head -40
    grep -q "^tb_host: passed" "$out/host_verilator_$holdoff.log" \
        || { echo "run.sh: host bridge test failed under Verilator, hold-off $holdoff %" >&2; exit 1; }
done
"$out/verilator/Vtb_host" +usb_script=tests/cases/host/host_phases.txt +sweep > "$out/host_verilator_phases.log"
grep -E "FAIL|tb_host|usb_host_model: (rate|script)" "$out/host_verilator_phases.log" | head -40
grep -q "^tb_host: passed" "$out/host_verilator_phases.log" \
    || { echo "run.sh: host bridge rate and refusal sweep failed under Verilator" >&2; exit 1; }

# trace capture against its cycle model
iverilog -g2005 -Wall -Wno-timescale -o "$out/tb_trace.vvp" -s tb_trace \
    tb/unit/host/tb_trace.v rtl/chip/trace_capture.v lib/behav/cell_sram_2p.v
vvp -n "$out/tb_trace.vvp" +log="$out/trace_log.txt" > "$out/trace.log"
grep -E "FAIL|tb_trace" "$out/trace.log" | head -20
grep -q "tb_trace: testbench checks passed" "$out/trace.log" \
    || { echo "run.sh: trace testbench failed" >&2; exit 1; }
python3 tb/unit/host/trace_check.py "$out/trace_log.txt" \
    || { echo "run.sh: trace check failed" >&2; exit 1; }

# Command time-out, with COMMAND_TIMEOUT at the script's value, then at the
# bridge's own value (2^24 cycles, 280 ms of host clock) in Verilator.  It
# runs last because the second part takes about five minutes.
timeout_counts() {
    sed -n 's/^# timed_out \([0-9]*\) near_gaps \([0-9]*\)$/+timed_out=\1 +near_gaps=\2/p' "$1"
}
short_counts=$(timeout_counts tests/cases/host/host_timeout.txt)
bitstream_counts=$(timeout_counts tests/cases/host/host_timeout_bitstream.txt)
command_timeout=$(sed -n '1s/.*time-out, \([0-9]*\) cycles,.*/\1/p' tests/cases/host/host_timeout.txt)
[[ -n $short_counts && -n $bitstream_counts && -n $command_timeout ]] \
    || { echo "run.sh: no time-out figures in the time-out scripts" >&2; exit 1; }

iverilog -g2005 -Wall -Wno-timescale -DTB_COMMAND_TIMEOUT=$command_timeout -o "$out/tb_host_timeout.vvp" \
    -s tb_host tb/unit/host/tb_host.v tb/usb_host_model.v rtl/proto/usb_io.v rtl/proto/host_bridge.v \
    rtl/chip/reg_port.v rtl/common/cdc_sync2.v $usb_cells \
    || { echo "run.sh: time-out testbench build failed" >&2; exit 1; }
vvp -n "$out/tb_host_timeout.vvp" +usb_script=tests/cases/host/host_timeout.txt $short_counts \
    > "$out/host_timeout.log"
grep -E "FAIL|tb_host|usb_host_model: script" "$out/host_timeout.log" | head -40
grep -q "^tb_host: passed" "$out/host_timeout.log" \
    || { echo "run.sh: command time-out test failed" >&2; exit 1; }

"$out/verilator/Vtb_host" +usb_script=tests/cases/host/host_timeout_bitstream.txt $bitstream_counts \
    > "$out/host_timeout_bitstream.log"
grep -E "FAIL|tb_host|usb_host_model: script" "$out/host_timeout_bitstream.log" | head -40
grep -q "^tb_host: passed" "$out/host_timeout_bitstream.log" \
    || { echo "run.sh: command time-out test at 2^24 cycles failed" >&2; exit 1; }

echo "run.sh: host unit tests passed"
