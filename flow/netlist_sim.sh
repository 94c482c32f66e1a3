#!/usr/bin/env bash
# ============================================================================
# netlist_sim.sh : top-level scenario on the synthesized netlist
# ============================================================================
# usage: flow/netlist_sim.sh [CASE] [OUTDIR]     (netlist_smoke, build/netlist)
# NETLIST_REUSE=1 keeps the netlist and its build already in OUTDIR.
set -euo pipefail

# The body is a function, so an edit of this file cannot change a run in
# progress.
main() {
    cd "$(dirname "$0")/.."
    case=${1:-netlist_smoke}
    out=${2:-build/netlist}
    export TMPDIR=/tmp
    cells=$(yosys-config --datdir)/ecp5
    mkdir -p "$out"

    # ========================================================================
    # block RAM and multiplier models
    # ========================================================================
    # The models are checked against references, once with a planted error
    # that the check must report, and once with a write at an unknown
    # address that the block RAM model must report.
    iverilog -g2012 -s tb_cell_models -o "$out/cell_models.vvp" tb/tb_cell_models.v \
        sim/ecp5/DP16KD.v sim/ecp5/MULT18X18D.v
    vvp -n "$out/cell_models.vvp" > "$out/cell_models.log" 2>&1 || true
    vvp -n "$out/cell_models.vvp" +plant=1 > "$out/cell_models_planted.log" 2>&1 || true
    vvp -n "$out/cell_models.vvp" +plant=2 > "$out/cell_models_address.log" 2>&1 || true
    grep '^cell_models: [0-9]' "$out/cell_models.log" || true
    if ! grep -q '^cell_models: pass$' "$out/cell_models.log" || grep -q '^[A-Z][A-Z0-9]* model ' "$out/cell_models.log"; then
        echo "netlist: the cell models disagree with their references" >&2; exit 1
    fi
    if ! grep -q '^cell_models: FAIL$' "$out/cell_models_planted.log"; then
        echo "netlist: the cell model check missed its planted error" >&2; exit 1
    fi
    if ! grep -q '^DP16KD model .*: write at an unknown address' "$out/cell_models_address.log"; then
        echo "netlist: the block RAM model missed a write at an unknown address" >&2; exit 1
    fi

    # ========================================================================
    # synthesis and netlist
    # ========================================================================
    # The netlist has no parameters, so it is synthesized with the values
    # that the testbench gives the RTL.
    params=$(sed -n 's/^ *\.\(POWER_UP_CYCLES\|SPI_WAIT\) *(\([0-9]\+\)),\?$/-set \1 \2/p' tb/tb_top.v | tr '\n' ' ')
    params+=$(sed -n 's/^ *parameter *\(COMMAND_TIMEOUT\) *= *\([0-9]\+\),\?$/-set \1 \2/p' tb/tb_top.v)
    [[ $(wc -w <<< "$params") == 9 ]] || { echo "netlist: parameter values not found in tb/tb_top.v" >&2; exit 1; }
    netlist=$out/pet_proto_top_netlist.v
    if [[ -z ${NETLIST_REUSE:-} || ! -f $netlist ]]; then
        echo "netlist: synthesis with $params"
        SYNTH_PARAMS=$params flow/synth.sh "$out/synth"
        yosys -q -p "read_json $out/synth/pet_proto_top.json; write_verilog -noattr $netlist"
    fi

    # ========================================================================
    # simulation copy of the netlist
    # ========================================================================
    # Yosys's TRELLIS_IO model derives its enable in an always @(*) block,
    # which Icarus never runs for an input that never changes, so an output
    # buffer with T left open drives X for ever.  The copy ties T to 0, which
    # is what an open T means in the device.
    simnet=$out/pet_proto_top_sim.v
    python3 - "$netlist" "$simnet" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head = re.compile(r'  TRELLIS_IO #\(\n    \.DIR\("OUTPUT"\)\n  \) \S+  \(\n')
tied = 0
def tie(match):
    global tied
    body = text[match.end():text.index(");", match.end())]
    if ".T(" in body:
        return match.group(0)
    tied += 1
    return match.group(0) + "    .T(1'h0),\n"
result = head.sub(tie, text)
outputs = text.count('.DIR("OUTPUT")')
if tied == 0 or len(head.findall(text)) != outputs:
    sys.exit(f"netlist: {outputs} output buffers, {len(head.findall(text))} recognised, {tied} tied")
open(sys.argv[2], "w").write(result)
print(f"netlist: T tied to 0 on {tied} of {outputs} output buffers")
PY

    # ========================================================================
    # build
    # ========================================================================
    # Yosys's models of the logic cells come from its installation.  Its
    # cells_sim.v is not read, because it declares DP16KD as an empty box.
    # The block RAM, multiplier, I/O logic and PLL models come from sim/ecp5.
    builddir=$out/sim/icarus-fpga
    mkdir -p "$builddir"
    models="DP16KD MULT18X18D DELAYF DELAYG IDDRX2F ODDRX2F CLKDIVF ECLKSYNCB ECLKBRIDGECS DCCA EHXPLLL"
    used=$(grep -o '^  [A-Z][A-Z0-9_]* ' "$netlist" | sort -u | tr -d ' ')
    for cell in $used; do
        [[ " $models LUT4 TRELLIS_FF TRELLIS_IO TRELLIS_DPR16X4 CCU2C PFUMX L6MUX21 " == *" $cell "* ]] \
            || { echo "netlist: no simulation model for $cell" >&2; exit 1; }
    done
    echo "netlist: cells $(echo $used)"
    if [[ -z ${NETLIST_REUSE:-} || ! $builddir/tb_top.vvp -nt $simnet ]]; then
        start=$SECONDS
        iverilog -g2012 -DNETLIST -s tb_top -o "$builddir/tb_top.vvp" -I "$cells" \
            "$cells/common_sim.vh" "$cells/ccu2c_sim.vh" $(for model in $models; do echo "sim/ecp5/$model.v"; done) \
            "$simnet" $(flow/filelist.sh tb) > "$builddir/iverilog.log" 2>&1 \
            || { tail -n 30 "$builddir/iverilog.log"; echo "netlist: build failed" >&2; exit 1; }
        echo "netlist: build took $((SECONDS - start)) s"
    fi

    # ========================================================================
    # run
    # ========================================================================
    start=$SECONDS
    status=0
    TOP_SIM_OUT=$out TOP_SIM_NETLIST=1 flow/top_sim.sh run icarus fpga "$case" || status=1
    echo "netlist: $case took $((SECONDS - start)) s"

    log=$out/run/icarus-fpga-$case/sim.log
    if grep -q '^[A-Z][A-Z0-9]* model ' "$log"; then
        grep '^[A-Z][A-Z0-9]* model ' "$log" | head -n 10
        echo "netlist: a cell model reported a fault" >&2
        status=1
    fi
    echo "netlist: $case on the netlist: $([[ $status == 0 ]] && echo pass || echo FAIL)"
    exit $status
}

main "$@"; exit $?
