#!/usr/bin/env bash
# ============================================================================
# plants.sh : port monitor plants that need frames waiting in core
# ============================================================================
# usage: flow/plants.sh icarus|verilator fpga|behav OUTDIR
# The testbench must be built in TOP_SIM_OUT (flow/top_sim.sh build).
# PLANT_JOBS sets how many runs go side by side, 8 by default.
set -uo pipefail

# The body is a function, so bash has read all of it before it starts and an
# edit of this file cannot change a run in progress.  The call and its exit
# share one line for the same reason.
main() {
    cd "$(dirname "$0")/.."
    simulator=$1; lib=$2; work=$3
    rm -rf "$work" && mkdir -p "$work"
    passed=0; failed=0
    export TOP_SIM_OUT=${TOP_SIM_OUT:-build/top}

    source flow/expect.sh

    # A plant run must fail in the testbench on its own check and no other,
    # while petmodel may also see the frames that the plant removed.
    plant_run() {
        local name=$1 scenario=$2 message=$3 failures fired; shift 3
        TOP_SIM_PLUSARGS="$*" TOP_SIM_OUT=$work/$name \
            flow/top_sim.sh run "$simulator" "$lib" "tests/cases/plants/$scenario" > /dev/null 2>&1
        local log=$work/$name/run/$simulator-$lib-$scenario/sim.log
        [[ -f $log ]] || { echo "no simulation log"; return 0; }
        grep -E -- "planted|$message" "$log"
        grep -q '^tb: run complete' "$log" || { echo "the testbench did not complete"; return 0; }
        failures=$(sed -n 's/^tb: host script failures \([0-9]*\)$/\1/p' "$log")
        fired=$(grep -c -- "$message" "$log")
        echo "failures ${failures:-none}, of them the planted check $fired"
        [[ $failures != "$fired" ]]
    }

    good_run() {
        local name=$1 scenario=$2
        TOP_SIM_OUT=$work/$name flow/top_sim.sh run "$simulator" "$lib" "tests/cases/plants/$scenario"
    }

    # every run shares the one build
    [[ -e $TOP_SIM_OUT/sim/$simulator-$lib ]] || { echo "plants: no $simulator $lib build in $TOP_SIM_OUT" >&2; exit 1; }
    names=(good_long good_301 good_short hold_5000 early_side late_side after_33 overdue before_23)
    for name in "${names[@]}"; do
        mkdir -p "$work/$name/sim"
        ln -sfn "$(realpath "$TOP_SIM_OUT/sim/$simulator-$lib")" "$work/$name/sim/$simulator-$lib"
    done

    # ============================================================================
    # cases, side by side
    # ============================================================================
    jobs_max=${PLANT_JOBS:-8}
    slot() {
        while (( $(jobs -rp | wc -l) >= jobs_max )); do wait -n; done
    }

    run_case() {
        local name=$1
        shift
        expect "$@" > "$work/$name.verdict"
    }

    slot; run_case good_long  pass good_long  '' good_run good_long  link_reset &
    slot; run_case good_301   pass good_301   '' good_run good_301   link_reset_301 &
    slot; run_case good_short pass good_short '' good_run good_short link_reset_short &
    slot; run_case hold_5000  fail hold_5000  'link port read nothing in 4096 cycles after a release, core wrote after the flush' \
        plant_run hold_5000 link_reset 'link port read nothing in 4096 cycles after a release, core wrote after the flush' \
        +plant_link_hold=5000 &
    slot; run_case early_side fail early_side "link port read its first symbol outside edges 7 to 9 after core's first write" \
        plant_run early_side link_reset_short "link port read its first symbol outside edges 7 to 9 after core's first write" \
        +plant_link_after_write=4 &
    slot; run_case late_side  fail late_side  "link port read its first symbol outside edges 7 to 9 after core's first write" \
        plant_run late_side link_reset "link port read its first symbol outside edges 7 to 9 after core's first write" \
        +plant_link_hold=20 &
    slot; run_case after_33   fail after_33   'link port read its first symbol after edge 33 with a frame waiting' \
        plant_run after_33 link_reset 'link port read its first symbol after edge 33 with a frame waiting' \
        +plant_link_write_hold=6 &
    slot; run_case overdue    fail overdue    "link port read nothing after core's first write by the end of the run" \
        plant_run overdue link_reset "link port read nothing after core's first write by the end of the run" \
        +plant_link_hold=4000 +drain_us=2 &
    wait

    # ============================================================================
    # lower bound
    # ============================================================================
    # A read before edge 23 stays inside the window of 7 to 9 edges after core's
    # first write only if that write came at edge 15 or earlier.  The write edge
    # depends on the phase of the release against the core clock, which differs
    # between the simulators, so the plant takes whichever of the two reset
    # lengths gives such a write, and reads at edge 22.
    write_edge() {
        sed -n "s/^tb: .* core wrote first at link edge \([0-9]*\),.*/\1/p" \
            "$work/$1/run/$simulator-$lib-$2/sim.log" 2>/dev/null | head -n 1
    }
    choice=""
    for pair in "good_long link_reset" "good_301 link_reset_301"; do
        read -r name scenario <<< "$pair"
        edge=$(write_edge "$name" "$scenario")
        echo "plants: core wrote first at link edge ${edge:-none} in $scenario"
        if [[ -z $choice && -n $edge ]] && (( edge <= 15 && edge >= 13 )); then
            choice=$scenario
            after_write=$((22 - edge))
        fi
    done
    if [[ -n $choice ]]; then
        run_case before_23 fail before_23 'link port read its first symbol before edge 23 after the release' \
            plant_run before_23 "$choice" 'link port read its first symbol before edge 23 after the release' \
            "+plant_link_after_write=$after_write"
    else
        echo "WRONG before_23 (no reset length puts core's first write at edge 13 to 15)" > "$work/before_23.verdict"
    fi

    # ============================================================================
    # verdicts
    # ============================================================================
    passed=0; failed=0
    for name in "${names[@]}"; do
        if [[ ! -s $work/$name.verdict ]]; then
            echo "WRONG $name (no verdict)"
            failed=$((failed + 1))
            continue
        fi
        cat "$work/$name.verdict"
        if grep -q '^ok ' "$work/$name.verdict"; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
    done

    echo "$passed passed, $failed failed"
    (( failed == 0 ))
}

main "$@"; exit $?
