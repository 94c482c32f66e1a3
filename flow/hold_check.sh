#!/usr/bin/env bash
# ============================================================================
# hold_check.sh : hold result of routed nextpnr runs
# ============================================================================
# usage: flow/hold_check.sh log PNR_LOG...
#        flow/hold_check.sh selftest WORKDIR
#
# nextpnr-ecp5 checks hold after routing and lists each violation under
# "N Hold/min time violations"; it prints nothing when there are none, so a
# log is taken as clean only when its final timing report is present.
set -uo pipefail

cd "$(dirname "$0")/.."
mode=${1:-}; shift || true

check_log() {
    local log=$1
    [[ -f $log ]] || { echo "hold: $log is missing"; return 1; }
    local routed
    routed=$(grep -n 'Info: Routing complete\.' "$log" | tail -n 1 | cut -d: -f1)
    [[ -n $routed ]] || { echo "hold: $log has no completed routing"; return 1; }
    # grep reads to the end here, because with pipefail an early exit of
    # grep -q breaks the pipe to tail and reads as a missing report
    tail -n +"$routed" "$log" | grep "Info: Max frequency for clock" > /dev/null \
        || { echo "hold: $log has no timing report after routing"; return 1; }
    grep -q 'Info: Program finished normally\.' "$log" \
        || { echo "hold: $log did not finish normally"; return 1; }
    local count
    count=$(tail -n +"$routed" "$log" | grep -o '^Info: [0-9]* Hold/min time violations' | grep -o '[0-9]*' | head -n 1)
    if [[ -n $count ]]; then
        echo "hold: $log: $count hold violations after routing"
        tail -n +"$routed" "$log" | grep -A 14 'Hold/min time violation for' | head -n 30
        return 1
    fi
    echo "hold: $log: no hold violation after routing"
}

case $mode in
log)
    (( $# )) || { echo "hold: no log given" >&2; exit 1; }
    status=0
    for log in "$@"; do check_log "$log" || status=1; done
    exit $status
    ;;

selftest)
    work=${1:?work folder}
    rm -rf "$work" && mkdir -p "$work"
    export TMPDIR=/tmp
    # the probe's ports take board pin names, so the board LPF places them
    yosys -q -p "read_verilog tests/cases/hold/hold_probe.v; synth_ecp5 -top hold_probe -json $work/probe.json" \
        || { echo "hold: probe synthesis failed"; exit 1; }

    # global clock: no violation
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$work/probe.json" \
        --lpf constraints/pet_proto.lpf --freq 100 --seed 1 -q -l "$work/global.log" > /dev/null 2>&1
    check_log "$work/global.log" || { echo "hold: probe on a global clock was not clean"; exit 1; }

    # fabric clock: the check must see the planted skew
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$work/probe.json" \
        --lpf constraints/pet_proto.lpf --freq 100 --seed 1 --no-promote-globals -q -l "$work/fabric.log" > /dev/null 2>&1
    if check_log "$work/fabric.log" > "$work/fabric.check"; then
        echo "hold: probe on a fabric clock passed; the check does not see hold violations"
        exit 1
    fi
    grep -q 'hold violations after routing' "$work/fabric.check" \
        || { echo "hold: probe on a fabric clock failed for another reason"; cat "$work/fabric.check"; exit 1; }
    echo "hold: self-test passed, $(head -n 1 "$work/fabric.check" | sed 's/.*: //') on the fabric-clock probe"
    ;;

*)
    echo "usage: flow/hold_check.sh log PNR_LOG... | selftest WORKDIR" >&2
    exit 1
    ;;
esac
