#!/usr/bin/env bash
# ============================================================================
# txe_check_selftest.sh : TXE# timing check on a good and two bad routes
# ============================================================================
set -euo pipefail

cd "$(dirname "$0")/.."
out=${1:-build/txe_check_selftest}
rm -rf "$out"
mkdir -p "$out"/good "$out"/far "$out"/no_delay
export TMPDIR=/tmp
case=tests/cases/txe_check
lpf=constraints/pet_proto.lpf
start=$SECONDS

# ---- synthesis, with and without the TXE# input delay ------------------------
sources="$case/txe_check_top.v rtl/proto/usb_io.v rtl/proto/usb_port.v"

yosys -q -l "$out/synth.log" -p "
    read_verilog -sv $sources
    synth_ecp5 -top txe_check_top -json $out/top.json"

yosys -q -l "$out/synth_no_delay.log" -p "
    read_verilog -sv $sources
    chparam -set TXE_DELAY 0 usb_io
    synth_ecp5 -top txe_check_top -json $out/top_no_delay.json"

# ---- place and route with the check ------------------------------------------
route() {
    local json=$1 dir=$2; shift 2
    TXE_CHECK_OUT=$dir nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
        --json "$json" --lpf "$lpf" --placer static --seed 1 --threads 1 "$@" \
        --post-route flow/txe_check.py \
        -l "$dir/pnr.log" -q > "$dir/stdout.txt" 2>&1
}

status=0
route "$out/top.json" "$out/good" & good=$!
route "$out/top.json" "$out/far" --pre-place $case/far_luts.py & far=$!
route "$out/top_no_delay.json" "$out/no_delay" & no_delay=$!

wait $good     || status=1
wait $far      && { echo "FAIL  planted long route: nextpnr run passed"; status=2; }
wait $no_delay && { echo "FAIL  no input delay: nextpnr run passed"; status=2; }

# ---- verdicts ----------------------------------------------------------------
if [[ $status == 1 ]]; then
    echo "FAIL  good route: nextpnr run failed, see $out/good"
    status=2
fi

expect() {
    local dir=$1 pattern=$2 what=$3
    if [[ ! -f $dir/txe_check.txt ]]; then
        echo "FAIL  $what: no report in $dir"
        status=2
    elif ! grep -Eq "$pattern" "$dir/txe_check.txt"; then
        echo "FAIL  $what: report lacks /$pattern/"
        status=2
    else
        echo "ok    $what"
    fi
}

expect "$out/good"     "^txe_check: PASS, 0 failures"       "good route passes"
expect "$out/far"      "^FAIL  usb_[a-z_]+(\[[0-7]\])?: setup slack" "planted long route fails setup"
expect "$out/far"      "^txe_check: FAIL"                    "planted long route verdict"
expect "$out/no_delay" "^input delay +DEL_VALUE 0,"          "no input delay is seen"
expect "$out/no_delay" "^FAIL  .*: hold slack"               "no input delay fails hold"
expect "$out/no_delay" "^txe_check: FAIL"                    "no input delay verdict"

echo "txe_check_selftest: $(( SECONDS - start )) s, $([[ $status == 0 ]] && echo PASS || echo FAIL)"
exit $status
