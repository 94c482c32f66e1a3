#!/usr/bin/env bash
# ============================================================================
# ooc.sh : out-of-context place and route of one unit
# ============================================================================
# usage: flow/ooc.sh UNIT OUTDIR
#        flow/ooc.sh all OUTDIR [JOBS [UNIT...]]
#        flow/ooc.sh TOP OUTDIR "CLOCK=MHZ ..." FILE...
# OOC_SEED sets the placer seed, 1 by default.
set -euo pipefail

cd "$(dirname "$0")/.."
export TMPDIR=/tmp

# ============================================================================
# units and their targets
# ============================================================================
units="chip_core link_tx capture_core capture_status_cdc capture_clock_check speed_bridge sample_window timebase
       host_bridge reg_port supervisor"

if [[ $1 == all ]]; then
    outdir=$2; jobs=${3:-4}
    if (( $# > 3 )); then units="${*:4}"; fi
    mkdir -p "$outdir"
    status=0
    printf '%s\n' $units | xargs -P "$jobs" -I{} sh -c "flow/ooc.sh {} $outdir/{} > $outdir/{}.log 2>&1" \
        || status=1
    for unit in $units; do
        echo "== $unit"
        cat "$outdir/$unit.log" || status=1
    done
    exit $status
fi

top=$1; outdir=$2
case $top in
    chip_core)
        clocks="clk=71"
        files="rtl/chip/chip_core.v rtl/chip/core_*.v lib/fpga/cell_sram_2p.v" ;;
    link_tx)
        clocks="core_clk=71 link_clk=160"
        files="rtl/chip/link_*.v rtl/common/cdc_sync2.v rtl/common/cdc_gray_fifo.v lib/fpga/cell_sram_2p.v" ;;
    capture_core)
        clocks="cap_clk=160 sys_clk=107 sys90_clk=107"
        files="rtl/common/cdc_sync2.v rtl/proto/capture_gearbox.v rtl/proto/capture_train.v
               rtl/proto/capture_fifo.v rtl/proto/capture_core.v" ;;
    capture_status_cdc)
        clocks="cap_clk=160 core_clk=71"
        files="rtl/proto/capture_status_cdc.v rtl/common/cdc_sync2.v rtl/common/cdc_handshake_bus.v" ;;
    capture_clock_check)
        clocks="clk=34"
        files="rtl/proto/capture_clock_check.v rtl/common/cdc_sync2.v" ;;
    speed_bridge)
        clocks="sys_clk=107 core_clk=71"
        files="rtl/proto/speed_bridge.v rtl/proto/bridge_*.v rtl/common/cdc_sync2.v
               rtl/common/cdc_handshake_bus.v lib/fpga/cell_sram_2p.v" ;;
    sample_window)
        # the window read answer ends in the register port's answer register
        top=window_answer
        clocks="clk=71 host_clk=80"
        files="flow/ooc/window_answer.v rtl/proto/sample_window.v rtl/chip/reg_port.v
               rtl/common/cdc_gray_fifo.v rtl/common/cdc_sync2.v lib/fpga/cell_sram_2p.v" ;;
    timebase)
        clocks="clk=107"
        files="rtl/chip/timebase.v" ;;
    host_bridge)
        clocks="clk=80"
        files="rtl/proto/host_bridge.v rtl/proto/usb_port.v rtl/common/cdc_sync2.v" ;;
    reg_port)
        clocks="clk=71 host_clk=80"
        files="rtl/chip/reg_port.v rtl/common/cdc_gray_fifo.v rtl/common/cdc_sync2.v" ;;
    supervisor)
        clocks="sup_clk=34 sys_clk=107 core_clk=71 link_clk=160 host_clk=80 cap_l_clk=160 cap_r_clk=160"
        files="rtl/chip/supervisor.v rtl/chip/sup_*.v rtl/common/cdc_sync2.v
               rtl/common/cdc_handshake_bus.v rtl/common/reset_cell.v" ;;
    *)
        [[ $# -ge 4 ]] || { echo "ooc: unknown unit $top" >&2; exit 1; }
        clocks=$3; shift 3
        files="$*" ;;
esac
mkdir -p "$outdir"

for file in $files; do
    [[ -f $file ]] || { echo "ooc: $file is missing" >&2; exit 1; }
done

# ============================================================================
# synthesis
# ============================================================================
yosys -q -l "$outdir/synth.log" -p "read_verilog -sv $(echo $files); synth_ecp5 -top $top -json $outdir/$top.json" \
    || { echo "ooc: synthesis failed for $top" >&2; exit 1; }

# ============================================================================
# block RAM read loops
# ============================================================================
# A block RAM output that reaches the same block's ports through logic alone
# puts its 4.26 ns clock-to-output into a loop, so such a loop fails the unit.
python3 - "$outdir/$top.json" "$top" <<'PY'
import collections, json, sys

try:
    cells = json.load(open(sys.argv[1]))["modules"][sys.argv[2]]["cells"]
except (OSError, ValueError, KeyError) as error:
    sys.exit(f"ooc: cannot read the netlist: {error}")
registers = {"TRELLIS_FF", "DP16KD", "PDPW16KD", "MULT18X18D", "TRELLIS_DPR16X4"}
blocks = {"DP16KD", "PDPW16KD"}

sinks = collections.defaultdict(list)
for name, cell in cells.items():
    for port, bits in cell["connections"].items():
        if cell["port_directions"].get(port) != "output":
            for bit in bits:
                if isinstance(bit, int):
                    sinks[bit].append((name, port))

def outputs(cell):
    return [bit for port, bits in cell["connections"].items()
            if cell["port_directions"].get(port) == "output" for bit in bits if isinstance(bit, int)]

loops = 0
checked = 0
for name, cell in cells.items():
    if cell["type"] not in blocks:
        continue
    checked += 1
    todo = [bit for port, bits in cell["connections"].items() if port.startswith("DO")
            for bit in bits if isinstance(bit, int)]
    seen = set(todo)
    reached = set()
    while todo:
        for sink, port in sinks[todo.pop()]:
            if sink == name and not port.startswith("CLK"):
                reached.add(port)
            if cells[sink]["type"] in registers:
                continue
            for bit in outputs(cells[sink]):
                if bit not in seen:
                    seen.add(bit)
                    todo.append(bit)
    if reached:
        loops += 1
        print(f"ooc: {name} output reaches its own ports {', '.join(sorted(reached))} through logic alone")
print(f"ooc: {checked} block RAM cells, {loops} with a read loop")
sys.exit(1 if loops else 0)
PY

: > "$outdir/$top.py"
for entry in $clocks; do
    echo "ctx.addClock(\"${entry%%=*}\", ${entry#*=})" >> "$outdir/$top.py"
done

# ============================================================================
# placement and routing
# ============================================================================
# A missed clock is judged from the report below, so nextpnr is told to
# finish and keep the figures of a unit that misses.
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
    --json "$outdir/$top.json" --pre-pack "$outdir/$top.py" \
    --placer static --seed "${OOC_SEED:-1}" --timing-allow-fail \
    --report "$outdir/report.json" -l "$outdir/pnr.log" -q \
    || { echo "ooc: nextpnr failed for $top" >&2; exit 1; }

# ============================================================================
# verdict per clock and critical paths
# ============================================================================
python3 - "$outdir/report.json" "$clocks" "$outdir/paths.txt" <<'PY'
import json, sys

path, clocks, paths_out = sys.argv[1], sys.argv[2].split(), sys.argv[3]
try:
    report = json.load(open(path))
except (OSError, ValueError) as error:
    sys.exit(f"ooc: cannot read {path}: {error}")
fmax = report.get("fmax")
if not isinstance(fmax, dict) or not fmax:
    sys.exit("ooc: no fmax section in the report")

bad = False
for entry in clocks:
    name = entry.split("=")[0]
    if name not in fmax:
        print(f"{name:24s} no path starts and ends on this clock")
for clock, entry in sorted(fmax.items()):
    try:
        achieved, constraint = float(entry["achieved"]), float(entry["constraint"])
    except (KeyError, TypeError, ValueError):
        sys.exit(f"ooc: unparsed fmax entry for {clock}: {entry!r}")
    met = achieved >= constraint
    bad |= not met
    print(f"{clock:24s} {achieved:8.2f} MHz  target {constraint:8.2f} MHz  {'met' if met else 'MISSED'}")

util = report.get("utilization")
if not isinstance(util, dict) or not util:
    sys.exit("ooc: no utilization section in the report")
for cell in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_RAMW"):
    if cell in util:
        print(f"{cell:16s} {util[cell]['used']:7d} / {util[cell]['available']}")

# same-clock critical paths, one line per step
with open(paths_out, "w") as out:
    for entry in report.get("critical_paths", []):
        if entry["from"] != entry["to"]:
            continue
        steps = entry["path"]
        total = sum(step["delay"] for step in steps)
        logic = sum(step["delay"] for step in steps if step["type"] in ("clk-to-q", "logic", "setup"))
        levels = sum(1 for step in steps if step["type"] == "logic")
        first, last = steps[0]["from"], steps[-1]["to"]
        print(f"{entry['from']}: {total:.2f} ns, {levels} logic levels, {logic:.2f} ns cell delay", file=out)
        print(f"  from {first['cell']}.{first['port']}", file=out)
        print(f"  to   {last['cell']}.{last['port']}", file=out)
        elapsed = 0.0
        for step in steps:
            elapsed += step["delay"]
            print(f"    {step['type']:9s} {step['delay']:6.2f} {elapsed:7.2f}  {step['to']['cell']}.{step['to']['port']}",
                  file=out)
sys.exit(1 if bad else 0)
PY
