#!/usr/bin/env bash
# ============================================================================
# fourstate.sh : unknown control values after reset, Icarus
# ============================================================================
# usage: flow/fourstate.sh run [OUTDIR]        (build/fourstate)
#        flow/fourstate.sh selftest [OUTDIR]   the run must fail on a flop
#                                              planted without its reset
# FOURSTATE_US sets the length of the run in microseconds (60).
set -uo pipefail

# The body is a function, so an edit of this file cannot change a run in
# progress.
main() {
    cd "$(dirname "$0")/.."
    mode=${1:-}
    out=${2:-build/fourstate}
    export TMPDIR=/tmp
    case $mode in
        run)      rm -rf "$out" && mkdir -p "$out" && fourstate "$out/run" . ;;
        selftest) rm -rf "$out/planted" && mkdir -p "$out" && selftest ;;
        *) echo "usage: flow/fourstate.sh run|selftest [OUTDIR]" >&2; exit 1 ;;
    esac
}

# ============================================================================
# build and run on the sources under ROOT
# ============================================================================
fourstate() {
    local work=$1 root=$2
    mkdir -p "$work"
    design=$(flow/filelist.sh chip shell fpga_lib | sed "s|^|$root/|")

    # probes of every crossing and reset cell
    yosys -q -p "read_verilog -sv $(echo $design); hierarchy -top pet_proto_top; proc;
                 write_json -noscopeinfo $work/hierarchy.json" > "$work/yosys.log" 2>&1 \
        || { tail -n 20 "$work/yosys.log"; echo "fourstate: elaboration failed"; return 1; }
    flow/fourstate_probes.py "$work/hierarchy.json" pet_proto_top "$work/fourstate_probes.vh" || return 1

    iverilog -g2012 -I "$work" -s tb_top -s tb_fourstate -o "$work/tb.vvp" \
        $design $(flow/filelist.sh ecp5_sim tb) tb/tb_fourstate.v > "$work/iverilog.log" 2>&1 \
        || { tail -n 20 "$work/iverilog.log"; echo "fourstate: build failed"; return 1; }

    # the smoke scenario's stimulus, host script and settings
    scenario=tests/cases/top/smoke/scenario
    stimulus=$(sed -n 's/^stimulus *//p' "$scenario")
    tb_args=$(sed -n 's/^tb *//p' "$scenario")
    [[ -n $stimulus && -n $tb_args ]] || { echo "fourstate: $scenario lacks stimulus or tb"; return 1; }
    [[ -x build/model/petmodel ]] || make -s -C model || { echo "fourstate: model build failed"; return 1; }
    # shellcheck disable=SC2086
    build/model/petmodel stimulus $stimulus --out "$work/stim.hex" --truth "$work/truth.txt" > /dev/null \
        || { echo "fourstate: stimulus failed"; return 1; }
    ln -sfn "$(pwd)/tests" "$work/tests"

    # Icarus starts every variable at X, and nothing is randomized.
    # shellcheck disable=SC2086
    (cd "$work" && vvp -n tb.vvp +usb_script=tests/cases/top/smoke/host.cmd +link_bits=link.bits $tb_args \
        +fourstate_us="${FOURSTATE_US:-60}") > "$work/sim.log" 2>&1
    grep '^fourstate: ' "$work/sim.log"
    grep -q '^fourstate: pass$' "$work/sim.log"
}

# ============================================================================
# self-test
# ============================================================================
# The copy of the RTL loses every clear of reg_port's failure flag, so the
# tag drop is X from the first request on and rbus_valid with it.  The run
# must name rbus_valid and fail.
selftest() {
    local planted=$out/planted
    mkdir -p "$planted/rtl"
    cp -r rtl/chip rtl/proto rtl/common "$planted/rtl/"
    cp -r lib "$planted/"
    target=$planted/rtl/chip/reg_port.v
    sed -i 's/^\( *\)failed *<= 1.b0;$/\1failed <= failed;  \/\/ planted: no clear of failed/' "$target"
    grep -q 'planted: no clear of failed' "$target" || { echo "fourstate: the plant did not apply"; return 1; }

    if fourstate "$planted/work" "$planted" > "$planted/result.log" 2>&1; then
        cat "$planted/result.log"
        echo "fourstate: self-test FAILED, the planted X passed"
        return 1
    fi
    cat "$planted/result.log"
    if ! grep -q '^fourstate: .* us rbus_valid is x$' "$planted/result.log"; then
        echo "fourstate: self-test FAILED, the run failed without naming the planted flop"
        return 1
    fi
    echo "fourstate: self-test passed, the planted X was found"
}

main "$@"; exit $?
