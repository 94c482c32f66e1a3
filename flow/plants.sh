#!/usr/bin/env bash
# ============================================================================
# plants.sh : port and bit clock monitor plants of make full
# ============================================================================
# usage: flow/plants.sh icarus|verilator fpga|behav OUTDIR
# The testbench must be built in TOP_SIM_OUT (flow/top_sim.sh build).
# PLANT_JOBS sets how many runs go side by side, 8 by default.
# PLANT_SET=queue runs only the register queue plants, which start from
# power-up and take a few seconds each.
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
            flow/top_sim.sh run "$simulator" "$lib" "$(case_dir "$scenario")" > /dev/null 2>&1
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
        TOP_SIM_OUT=$work/$name flow/top_sim.sh run "$simulator" "$lib" "$(case_dir "$scenario")"
    }

    # A scenario is a folder of tests/cases/plants or tests/cases/top, or a
    # link reset of another length that link_variant wrote into the work
    # folder.  The simulation runs in its own folder, where only tests/ is
    # linked, so the latter is given by its absolute path.
    case_dir() {
        if [[ -d $work/cases/$1 ]]; then
            realpath "$work/cases/$1"
        elif [[ -d tests/cases/plants/$1 ]]; then
            echo "tests/cases/plants/$1"
        else
            echo "tests/cases/top/$1"
        fi
    }

    # link_reset_301 with the link reset held for $1 cycles, written into the
    # work folder with its host script and configuration
    link_variant() {
        local cycles=$1 dir=$work/cases/link_reset_$1 root
        root=$(pwd)
        mkdir -p "$dir"
        cp tests/cases/plants/link_reset/host.cmd "$dir/host.cmd"
        sed "s|\.\./\.\./library_slot\.hex|$root/tests/cases/library_slot.hex|" \
            tests/cases/plants/link_reset/config > "$dir/config"
        sed -e 's|^host .*|host         host.cmd|' -e 's|^config .*|config       config|' \
            tests/cases/plants/link_reset_301/scenario > "$dir/scenario"
        printf '# written by flow/plants.sh: link reset of %s cycles\n1       0         reset_link  %s\n' \
            "$cycles" "$cycles" > "$dir/events"
        grep -q "reset_link  $cycles\$" "$dir/events" && grep -q "^host         host.cmd\$" "$dir/scenario" \
            && grep -q "^config       config\$" "$dir/scenario" && grep -q "^library .*$root/" "$dir/config"
    }

    # every run shares the one build
    [[ -e $TOP_SIM_OUT/sim/$simulator-$lib ]] || { echo "plants: no $simulator $lib build in $TOP_SIM_OUT" >&2; exit 1; }
    names=(good_long good_301 good_short hold_5000 early_side late_side after_33 overdue before_23
           clock_reset clock_flags clock_time clock_markers)
    # further link reset lengths, run (and judged) only if neither link_reset
    # nor link_reset_301 places core's first write at edge 13 to 15
    variants=(296 297 298 299 302 303 304 305 306 307)
    for name in "${names[@]}"; do
        mkdir -p "$work/$name/sim"
        ln -sfn "$(realpath "$TOP_SIM_OUT/sim/$simulator-$lib")" "$work/$name/sim/$simulator-$lib"
    done
    [[ ${PLANT_SET:-all} == queue ]] && names=()

    # ============================================================================
    # register queue plants from power-up
    # ============================================================================
    # Short runs judged as flow/tb_selftest.sh judges its runs from power-up.
    # The core reset script resets core for 20 cycles between two reads.
    queue=$work/queue
    mkdir -p "$queue"
    case $simulator in
        icarus)    runner=(vvp -n "$(realpath "$TOP_SIM_OUT/sim/$simulator-$lib/tb_top.vvp")") ;;
        verilator) runner=("$(realpath "$TOP_SIM_OUT/sim/$simulator-$lib/obj/tb_top")") ;;
        *) echo "plants: unknown simulator '$simulator'" >&2; exit 1 ;;
    esac
    build/model/petmodel stimulus --count 4000 --seed 1 --rate 0 --out "$queue/stim.hex" --truth "$queue/truth.txt" \
        > /dev/null
    printf 'read 0000 50455431\nread 0001 00010003\nread_burst 0000 50455431 00010003\nwait_cycles 2400\n' \
        > "$queue/reads.cmd"
    printf 'read 0000 50455431\nevent 1\nwait_mark 3\nwait_cycles 50\nread 0001 00010003\nwait_cycles 2400\n' \
        > "$queue/core_reset.cmd"
    printf '1 0 reset_core 20\n' > "$queue/core_reset.events"

    queue_run() {
        local name=$1 script=$2; shift 2
        mkdir -p "$queue/$name"
        ln -sfn ../stim.hex "$queue/$name/stim.hex"
        (cd "$queue/$name" && "${runner[@]}" +usb_script="../$script" +link_bits=link.bits +drain_us=1 "$@") \
            > "$queue/$name/sim.log" 2>&1
        grep -E '^tb: (.*planted|register queues|host script failures)' "$queue/$name/sim.log"
        grep -q '^tb: run complete' "$queue/$name/sim.log" &&
            grep -q '^tb: host script failures 0$' "$queue/$name/sim.log"
    }

    queue_plant() {
        local name=$1 message=$2 failures fired; shift 2
        queue_run "$name" "$@" > /dev/null
        grep -E -- "planted|$message" "$queue/$name/sim.log"
        grep -q '^tb: run complete' "$queue/$name/sim.log" || { echo "the testbench did not complete"; return 0; }
        failures=$(sed -n 's/^tb: host script failures \([0-9]*\)$/\1/p' "$queue/$name/sim.log")
        fired=$(grep -c -- "$message" "$queue/$name/sim.log")
        echo "failures ${failures:-none}, of them the planted check $fired"
        [[ $failures != "$fired" ]]
    }

    queue_cases=(
        "q_req_host_reset|request queue took a word in a host reset|reads.cmd +plant_req_in_host_reset=3"
        "q_ans_host_reset|answer queue gave a word in a host reset|reads.cmd +plant_ans_in_host_reset=3"
        "q_req_core_reset|request queue gave a word in a core reset|reads.cmd +plant_req_in_core_reset=3"
        "q_ans_core_reset|answer queue took a word in a core reset|reads.cmd +plant_ans_in_core_reset=3"
        "q_bus_core_reset|reg_port strobed the register bus in a core reset|reads.cmd +plant_bus_in_core_reset=3"
        "q_request_pushed|reg_port took a request that the host side did not push next|reads.cmd +plant_request_pushed=2"
        "q_answer_word|host side took an answer that reg_port did not give|reads.cmd +plant_answer_word=2"
        "q_answer_lost|answer queue lost or reordered an answer|reads.cmd +plant_answer_unseen=1"
        "q_answer_core|an answer given before a core reset was not delivered|core_reset.cmd +events=../core_reset.events +plant_answer_unseen=1"
        "q_answer_hidden|reg_port took a request before answering the one it holds|reads.cmd +plant_answer_hidden=1"
        "q_answer_extra|reg_port gave an answer without a request|reads.cmd +plant_answer_extra=1"
        "q_answer_given|host side took an answer that reg_port did not give|reads.cmd +plant_answer_given=1"
        "q_request_word|reg_port took a request that the host side did not push next|reads.cmd +plant_request_word=1"
        "q_request_dead|reg_port took a request queued before its core reset started|reads.cmd +plant_request_dead=1"
    )
    names+=(q_good q_good_core)
    for entry in "${queue_cases[@]}"; do names+=("${entry%%|*}"); done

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

    slot; run_case q_good pass q_good '' queue_run q_good reads.cmd &
    slot; run_case q_good_core pass q_good_core '' queue_run q_good_core core_reset.cmd +events=../core_reset.events &
    for entry in "${queue_cases[@]}"; do
        IFS='|' read -r name message arguments <<< "$entry"
        slot; run_case "$name" fail "$name" "$message" queue_plant "$name" "$message" $arguments &
    done
    [[ ${PLANT_SET:-all} == queue ]] || { bitclock_plants; link_plants; }
    wait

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

# ============================================================================
# bit clock monitor plants on the whole bitclock_stop scenario
# ============================================================================
# Each plant changes only the monitor's view, so the design and every other
# check run as in the scenario's own run.
bitclock_plants() {
    local entry name message plusarg
    for entry in \
        "clock_reset|no capture reset within 3 us of the last bit clock edge|+plant_bitclock_reset_unseen" \
        "clock_flags|first marker after the outage without FRAME_LOSS and DROPPED|+plant_bitclock_flags" \
        "clock_time|segment recorded in the outage|+plant_bitclock_marker_time" \
        "clock_markers|no marker after the outage|+plant_bitclock_markers_unseen"; do
        IFS='|' read -r name message plusarg <<< "$entry"
        slot; run_case "$name" fail "$name" "$message" plant_run "$name" bitclock_stop "$message" "$plusarg" &
    done
}

# ============================================================================
# link plants in runs of about 390 us
# ============================================================================
link_plants() {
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
    # between the simulators and moves with any change of the register
    # accesses before the reset, so the plant takes whichever reset length
    # gives such a write, and reads at edge 22.  The lengths of link_reset and
    # link_reset_301 are tried first; if neither fits, the plant-free run is
    # made for each length of 296 to 307 cycles, side by side.
    write_edge() {
        sed -n "s/^tb: .* core wrote first at link edge \([0-9]*\),.*/\1/p" \
            "$work/$1/run/$simulator-$lib-$2/sim.log" 2>/dev/null | head -n 1
    }
    choice=""
    pick() {
        local pair name scenario edge
        for pair in "$@"; do
            read -r name scenario <<< "$pair"
            edge=$(write_edge "$name" "$scenario")
            echo "plants: core wrote first at link edge ${edge:-none} in $scenario"
            if [[ -z $choice && -n $edge ]] && (( edge <= 15 && edge >= 13 )); then
                choice=$scenario
                after_write=$((22 - edge))
            fi
        done
    }
    pick "good_long link_reset" "good_301 link_reset_301"
    if [[ -z $choice ]]; then
        pairs=()
        for cycles in "${variants[@]}"; do
            names+=("good_$cycles")
            mkdir -p "$work/good_$cycles/sim"
            ln -sfn "$(realpath "$TOP_SIM_OUT/sim/$simulator-$lib")" "$work/good_$cycles/sim/$simulator-$lib"
            if link_variant "$cycles"; then
                slot; run_case "good_$cycles" pass "good_$cycles" '' good_run "good_$cycles" "link_reset_$cycles" &
            else
                echo "WRONG good_$cycles (the link reset of $cycles cycles could not be written)" > "$work/good_$cycles.verdict"
            fi
            pairs+=("good_$cycles link_reset_$cycles")
        done
        wait
        pick "${pairs[@]}"
    fi
    if [[ -n $choice ]]; then
        run_case before_23 fail before_23 'link port read its first symbol before edge 23 after the release' \
            plant_run before_23 "$choice" 'link port read its first symbol before edge 23 after the release' \
            "+plant_link_after_write=$after_write"
    else
        echo "WRONG before_23 (no reset length of 296 to 307 cycles puts core's first write at edge 13 to 15)" \
            > "$work/before_23.verdict"
    fi
}

main "$@"; exit $?
