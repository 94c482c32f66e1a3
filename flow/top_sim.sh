#!/usr/bin/env bash
# ============================================================================
# top_sim.sh : build and run the top-level testbench on one scenario
# ============================================================================
# usage: flow/top_sim.sh build icarus|verilator fpga|behav
#        flow/top_sim.sh run   icarus|verilator fpga|behav CASE
# CASE names a folder of tests/cases/top, or is a path to a scenario folder.
# TOP_SIM_OUT sets the folder of builds and runs, build/top by default.
# TOP_SIM_VERILATOR adds options to the Verilator build (--coverage-line).
# TOP_SIM_NETLIST=1 accepts a run without capture stamps (the netlist run).
# TOP_SIM_PLUSARGS adds plusargs to a run, ahead of the scenario's own.
# UNIT_STOP_AT_FAILURE=1 ends a run at the host script's first failure.
# TOP_SIM_PROGRAM_LIMIT sets the time-out in seconds of a host program, else
# the scenario's program_limit key, else 1800.
# A scenario plays a segment file through the sample window with two keys:
#   segment NAME FIRST COUNT OPTIONS  samples FIRST to FIRST + COUNT - 1 of
#                                     petmodel stimulus OPTIONS, written to
#                                     the run folder as segment file NAME
#   played LIST                       played list of petmodel check --played,
#                                     copied to the run folder, whose played
#                                     segments the testbench must log exactly
set -euo pipefail

# The body is a function, so bash has read all of it before it starts and an
# edit of this file cannot change a run in progress.  The call and its exit
# share one line for the same reason.
main() {
    cd "$(dirname "$0")/.."
    action=$1; simulator=$2; lib=$3
    out=${TOP_SIM_OUT:-build/top}
    builddir=$out/sim/$simulator-$lib
    petmodel=build/model/petmodel

    case $lib in
        fpga|behav) ;;
        *) echo "top_sim: unknown wrapper-cell set '$lib'" >&2; exit 1 ;;
    esac

    # ============================================================================
    # build
    # ============================================================================
    if [[ $action == build ]]; then
        rm -rf "$builddir" && mkdir -p "$builddir"
        files=$(flow/filelist.sh chip shell "${lib}_lib" ecp5_sim tb)
        case $simulator in
            icarus)
                iverilog -g2012 -s tb_top -o "$builddir/tb_top.vvp" $files
                ;;
            verilator)
                # -O3 and C++ at -O2 instead of the default -Os make the
                # testbench about 1.5 times faster for the same build time.
                verilator --binary --timing -O3 -CFLAGS -O2 -j 4 -Wno-fatal -Wno-lint -Wno-style \
                    ${TOP_SIM_VERILATOR:-} --timescale 1ns/1ps --top-module tb_top -Mdir "$builddir/obj" \
                    -o tb_top $files > "$builddir/verilate.log" 2>&1 \
                    || { tail -n 40 "$builddir/verilate.log" >&2; exit 1; }
                ;;
            *)
                echo "top_sim: unknown simulator '$simulator'" >&2; exit 1 ;;
        esac
        echo "top_sim: $simulator build with the $lib set in $builddir"
        return 0
    fi

    [[ $action == run ]] || { echo "top_sim: unknown action '$action'" >&2; exit 1; }

    # ============================================================================
    # run
    # ============================================================================
    case=${4:?top_sim: no scenario given}
    casedir=tests/cases/top/$case
    [[ $case == */* ]] && casedir=${case%/}
    scenario=$casedir/scenario
    rundir=$out/run/$simulator-$lib-${casedir##*/}
    [[ -f $scenario ]] || { echo "top_sim: no scenario $scenario" >&2; exit 1; }
    [[ -x $petmodel ]] || { echo "top_sim: $petmodel is missing (make -C model)" >&2; exit 1; }

    stimulus=""; host=""; generator=""; config=""; events=""; tb_args=""; check_args=""; counts=""; aborted=""
    trace_dumps=""; min_segments=1; min_records=1; min_lost=0; counters=""; min_sync_loads=0; seg_lengths=""
    program=""; program_fails=""; program_limit=1800
    layers=""; rated=""; snapshots=""
    segment=""; played=""
    while read -r key value; do
        [[ -z $key || $key == \#* ]] && continue
        case $key in
            stimulus)     stimulus=$value ;;
            host)         host=$casedir/$value ;;
            generator)    generator=$value ;;
            config)       config=$casedir/$value ;;
            events)       events=$casedir/$value ;;
            tb)           tb_args=$value ;;
            check)        check_args=$value ;;
            min_segments) min_segments=$value ;;
            min_records)  min_records=$value ;;
            counts)       counts=$value ;;
            aborted)      aborted=$value ;;
            min_lost)     min_lost=$value ;;
            trace)        trace_dumps=$value ;;
            counters)     counters=$value ;;
            min_sync_loads) min_sync_loads=$value ;;
            seg_lengths)  seg_lengths=$value ;;
            program)      program=$value ;;
            program_fails) program_fails=$value ;;
            program_limit) program_limit=$value ;;
            layers)       layers=$value ;;
            rated)        rated=$value ;;
            segment)      segment=$value ;;
            played)       played=$casedir/$value ;;
            snapshots)    snapshots=$value ;;
            *) echo "top_sim: unknown key '$key' in $scenario" >&2; exit 1 ;;
        esac
    done < "$scenario"

    rm -rf "$rundir" && mkdir -p "$rundir"
    root=$(pwd)

    # a generated host script is written into the run folder
    if [[ -n $generator ]]; then
        host=$root/$rundir/host.cmd
        "$generator" "$casedir" > "$host" || { echo "top_sim: $generator failed" >&2; exit 1; }
    fi

    for file in "$host" "$config" ${events:+"$events"}; do
        [[ -n $file && -f $file ]] || { echo "top_sim: $scenario names a missing file '$file'" >&2; exit 1; }
    done
    [[ -n $stimulus ]] || { echo "top_sim: $scenario has no stimulus line" >&2; exit 1; }
    [[ -z $program_fails || -n $program ]] || { echo "top_sim: program_fails needs the program key in $scenario" >&2; exit 1; }

    # A host program's writes are checked after the run from its transcript,
    # because the script only hands the port to it.
    [[ -n $program ]] || flow/scenario_check.py "$host" "$config" ${seg_lengths:+--lengths $seg_lengths}

    # stimulus, read by the ADC models as stim.hex in the run folder
    $petmodel stimulus $stimulus --out "$rundir/stim.hex" --truth "$rundir/truth.txt"
    count=$(sed -n 's|^// start [0-9]* count \([0-9]*\).*|\1|p' "$rundir/stim.hex" | head -n 1)
    if [[ -z $count ]] || (( count > 1048576 )); then
        echo "top_sim: stimulus of ${count:-no} samples, the ADC models hold 1,048,576" >&2
        exit 1
    fi

    # segment file of the sample window, cut from a stimulus of its own
    if [[ -n $segment ]]; then
        read -r segment_name segment_first segment_count segment_options <<< "$segment"
        if [[ -z $segment_options || $segment_name == */* ]] || (( segment_count % 16 || segment_count < 64 ||
                segment_count > 2048 )); then
            echo "top_sim: segment needs NAME FIRST COUNT OPTIONS, COUNT a multiple of 16 from 64 to 2048" >&2
            exit 1
        fi
        $petmodel stimulus $segment_options --out "$rundir/segment_source.hex" > /dev/null
        segment_start=$(sed -n 's|^// start \([0-9]*\) .*|\1|p' "$rundir/segment_source.hex" | head -n 1)
        {
            echo "// start $((segment_start + segment_first)) count $segment_count"
            echo "// flags 20"
            echo "// samples $segment_first to $((segment_first + segment_count - 1)) of petmodel stimulus $segment_options"
            grep -v '^//' "$rundir/segment_source.hex" | sed -n "$((segment_first + 1)),$((segment_first + segment_count))p"
        } > "$rundir/$segment_name"
        if (( $(grep -vc '^//' "$rundir/$segment_name") != segment_count )); then
            echo "top_sim: the segment stimulus holds fewer than $((segment_first + segment_count)) samples" >&2
            exit 1
        fi
    fi
    if [[ -n $played ]]; then
        [[ -f $played ]] || { echo "top_sim: $scenario names a missing played list '$played'" >&2; exit 1; }
        cp "$played" "$rundir/played.txt"
        check_args="$check_args --played $rundir/played.txt"
    fi

    # simulation, run in its folder; scenario files are reached through tests/
    ln -s "$root/tests" "$rundir/tests"
    # UNIT_STOP_AT_FAILURE (set by a planted-fault run) ends the run at the
    # host script's first failure
    stop_args=${UNIT_STOP_AT_FAILURE:+ +stop_at_failure}
    plusargs=(${TOP_SIM_PLUSARGS:-}$stop_args +usb_script="$host" +link_bits=link.bits +library_log=loads.txt $tb_args)
    [[ -n $events ]] && plusargs+=(+events="$events")
    [[ -n $seg_lengths ]] && plusargs+=(+segment_log=segments.txt)
    [[ -n $segment ]] && plusargs+=(+play_file="$segment_name")
    [[ -n $played ]] && plusargs+=(+played_log=played_seen.txt)
    case $simulator in
        icarus)    runner=(vvp -n "$root/$builddir/tb_top.vvp") ;;
        verilator) runner=("$root/$builddir/obj/tb_top") ;;
        *) echo "top_sim: unknown simulator '$simulator'" >&2; exit 1 ;;
    esac
    echo "top_sim: ${runner[*]} ${plusargs[*]}"
    start=$SECONDS
    sim_status=0
    if [[ -z $program ]]; then
        (cd "$rundir" && "${runner[@]}" "${plusargs[@]}") > "$rundir/sim.log" 2>&1 || sim_status=$?
    else
        run_with_program
    fi
    if (( sim_status != 0 )); then
        tail -n 30 "$rundir/sim.log"
        echo "top_sim: simulation failed" >&2
        exit 1
    fi
    echo "top_sim: simulation took $((SECONDS - start)) s"
    grep -E '^(tb|usb_host_model|link_receiver): ' "$rundir/sim.log" | tail -n 40

    # verdict of the testbench and the host script
    if ! grep -q '^tb: run complete' "$rundir/sim.log"; then
        tail -n 30 "$rundir/sim.log"
        echo "top_sim: the testbench did not complete" >&2
        exit 1
    fi
    host_failures=$(sed -n 's/^tb: host script failures \([0-9]\+\)$/\1/p' "$rundir/sim.log")
    undefined=$(sed -n 's/^tb: link bits [0-9]*, undefined \([0-9]\+\)$/\1/p' "$rundir/sim.log")
    stamps=$(sed -n 's/^tb: capture stamps checked \([0-9]\+\), wrong \([0-9]\+\),.*/\1 \2/p' "$rundir/sim.log")
    sync=$(sed -n 's/^tb: sync monitor pulses [0-9]*, checked [0-9]*, loads at E + [0-9]* \([0-9]\+\), late loads [0-9]*, errors \([0-9]\+\)$/\1 \2/p' "$rundir/sim.log")
    if [[ -n ${TOP_SIM_NETLIST:-} ]] && grep -q '^tb: capture stamps not checked in the netlist run$' "$rundir/sim.log"; then
        stamps="netlist 0"
        sync="0 0"
    fi
    if [[ -z $host_failures || -z $undefined || -z $stamps || -z $sync ]]; then
        echo "top_sim: a count of host failures, link bits, capture stamps or sync loads is missing from the log" >&2
        exit 1
    fi
    siwu=$(sed -n 's/^tb: USB SIWU# high at \([0-9]\+\) host edges, low or unknown at \([0-9]\+\)$/\1 \2/p' "$rundir/sim.log")
    ports=$(grep -c '^tb: port monitor \(sys\|link\|capture A\|capture B\) releases [0-9]' "$rundir/sim.log" || true)
    if [[ -z $siwu ]] || [[ -z ${TOP_SIM_NETLIST:-} && $ports != 4 ]]; then
        echo "top_sim: the SIWU# count or a port monitor summary is missing from the log" >&2
        exit 1
    fi
    read -r siwu_high siwu_low <<< "$siwu"
    read -r sync_loads sync_errors <<< "$sync"
    read -r stamps_checked stamps_wrong <<< "$stamps"

    # Counters the host script reported, for the checker's accounting.  Other
    # reports, such as SEGMENTS_DROPPED for tb/counter_check.py, stay out of
    # the counts file, which takes only the names of the identities.
    if [[ -n $counts ]]; then
        sed -n 's/^usb_host_model: report \([A-Z_]*\) \([0-9]*\)$/\1 \2/p' "$rundir/sim.log" \
            | grep -E '^(MARKERS_SENT|MARKERS_LOST|SEGMENTS_REPLAYED|UPDATE_IGNORED_COUNT|RECORDS_SENT|RECORDS_ABORTED|OVERRUN_COUNT|REQUEST_COUNT|BUSY_COUNT|SEGMENTS_PLAYED) ' \
            > "$rundir/counts.txt" || true
        check_args="$check_args --counts $rundir/counts.txt"
    fi

    # RECORDS_ABORTED as the host read it, the bound on records lost at link breaks
    if [[ -n $aborted ]]; then
        [[ $aborted == host ]] || { echo "top_sim: aborted must be 'host' in $scenario" >&2; exit 1; }
        aborted_count=$(sed -n 's/^usb_host_model: report RECORDS_ABORTED \([0-9]*\)$/\1/p' "$rundir/sim.log" | tail -n 1)
        if [[ -z $aborted_count ]]; then
            echo "top_sim: the host script reported no RECORDS_ABORTED" >&2
            exit 1
        fi
        check_args="$check_args --aborted $aborted_count"
    fi

    # lengths of the replayed segments, each confirmed by the testbench against SEG_LENGTH
    if [[ -n $seg_lengths ]]; then
        if [[ ! -f $rundir/segments.txt ]]; then
            echo "top_sim: the testbench wrote no segment log" >&2
            exit 1
        fi
        check_args="$check_args --lengths $rundir/segments.txt"
    fi

    # Library loads: those before the first marker must be exactly the library
    # lines of the configuration, and later ones go to the checker by marker.
    loads_line=$(grep -c '^tb: library loads [0-9]*, before the first marker [0-9]*, logged [0-9]*, after the last marker [0-9]*$' \
        "$rundir/sim.log" || true)
    if [[ -n ${TOP_SIM_NETLIST:-} ]] && grep -q '^tb: library loads not logged in the netlist run$' "$rundir/sim.log"; then
        echo "top_sim: library loads not checked against the configuration in the netlist run"
    elif [[ $loads_line != 1 || ! -f $rundir/loads.txt ]]; then
        echo "top_sim: the library load summary or the load log is missing" >&2
        exit 1
    elif [[ -n $program ]]; then
        echo "top_sim: the host program's library writes are checked on its transcript, not by the load log"
    else
        resolve_slots() {
            awk '{ slot[$1] = $2 } END { for (s in slot) print s, slot[s] }' | while read -r slot file; do
                [[ $file == /* ]] || file=$1/$file
                echo "$slot $(realpath -m "$file")"
            done | sort
        }
        loaded=$(sed -n 's/^tb: library before the first marker, slot \([0-9]*\) file \(.*\)$/\1 \2/p' "$rundir/sim.log" \
            | resolve_slots "$rundir")
        listed=$(awk '$1 == "library" { print $2, $3 }' "$config" | resolve_slots "$(dirname "$config")")
        if [[ $loaded != "$listed" ]]; then
            echo "top_sim: library loads before the first marker differ from the library lines of $config" >&2
            echo "top_sim:   loaded: ${loaded//$'\n'/; }" >&2
            echo "top_sim:   listed: ${listed//$'\n'/; }" >&2
            exit 1
        fi
        [[ -s $rundir/loads.txt ]] && check_args="$check_args --loads $rundir/loads.txt"
    fi

    # link stream against the model
    check_status=0
    $petmodel check --stim "$rundir/stim.hex" --config "$config" --link "$rundir/link.bits" $check_args \
        --received "$rundir/received.txt" --triggers "$rundir/triggers.txt" \
        > "$rundir/check.log" 2>&1 || check_status=$?
    cat "$rundir/check.log"
    # the summary may end with the counts of cut, aborted and skipped records
    summary=$(sed -n 's/^check: \([0-9]\+\) segments, \([0-9]\+\) records, \([0-9]\+\) mismatches\(, [0-9]\+ cut, [0-9]\+ aborted, [0-9]\+ skipped\)\?$/\1 \2 \3/p' "$rundir/check.log")
    read -r segments records mismatches <<< "${summary:-- - -}"

    verdict=0
    if [[ $host_failures != 0 ]]; then
        echo "top_sim: $host_failures host script failures" >&2; verdict=1
    fi
    if [[ $undefined != 0 ]]; then
        echo "top_sim: $undefined undefined link bits" >&2; verdict=1
    fi
    if (( siwu_high == 0 || siwu_low != 0 )); then
        echo "top_sim: USB SIWU# low or unknown at $siwu_low host edges, high at $siwu_high" >&2; verdict=1
    fi
    if [[ $stamps_checked == netlist ]]; then
        echo "top_sim: capture stamps not checked in the netlist run"
    elif (( stamps_checked == 0 || stamps_wrong != 0 )); then
        echo "top_sim: $stamps_wrong wrong capture stamps in $stamps_checked" >&2; verdict=1
    fi
    if (( sync_errors != 0 || sync_loads < min_sync_loads )); then
        echo "top_sim: $sync_errors sync latency errors, $sync_loads loads at the latency, expected at least $min_sync_loads" >&2
        verdict=1
    fi
    if (( check_status != 0 )); then
        echo "top_sim: petmodel check failed (exit $check_status)" >&2; verdict=1
    fi
    if [[ $segments == - ]]; then
        echo "top_sim: no summary line from petmodel check" >&2; verdict=1
    elif (( segments < min_segments || records < min_records )); then
        echo "top_sim: $segments segments and $records records, expected at least $min_segments and $min_records" >&2
        verdict=1
    fi
    if [[ -n $counts ]]; then
        lost=$(sed -n 's/^MARKERS_LOST \([0-9]*\)$/\1/p' "$rundir/counts.txt")
        if [[ -z $lost ]]; then
            echo "top_sim: the host script reported no MARKERS_LOST" >&2; verdict=1
        elif (( lost < min_lost )); then
            echo "top_sim: MARKERS_LOST $lost, expected at least $min_lost" >&2; verdict=1
        fi
    elif (( min_lost > 0 )); then
        echo "top_sim: min_lost needs the counts key" >&2; verdict=1
    fi

    # trace dumps of the host script against the link items, the model and the
    # trace capture inputs, which the netlist run cannot log
    if [[ -n $trace_dumps ]]; then
        activity=(--activity "$rundir/activity.txt")
        if [[ -n ${TOP_SIM_NETLIST:-} ]]; then
            activity=()
            echo "top_sim: trace entries not compared with the trace capture inputs in the netlist run"
        fi
        if ! flow/trace_check.py --dumps "$trace_dumps" "${activity[@]}" "$rundir/trace.txt" "$rundir/received.txt" \
                "$rundir/triggers.txt"; then
            echo "top_sim: trace check failed" >&2; verdict=1
        fi
    fi
    if [[ -n $snapshots ]] && ! flow/snapshot_check.py "$rundir/sim.log" "$rundir/stim.hex" "$snapshots"; then
        echo "top_sim: snapshot words differ from the stimulus" >&2; verdict=1
    fi
    if [[ -n $seg_lengths ]] && ! flow/length_check.py "$rundir/check.log" $seg_lengths; then
        echo "top_sim: too few segments of a logged length matched the model" >&2; verdict=1
    fi
    if [[ -n $counters ]] && ! tb/counter_check.py "$rundir/sim.log" "$rundir/check.log" $counters; then
        echo "top_sim: counters read over USB differ from the expected values" >&2; verdict=1
    fi
    if [[ -n $program ]]; then
        # A scenario that plants a bad input for the program's own check
        # passes only when the program stops on exactly that failure.
        if [[ -n $program_fails ]]; then
            failure=$(grep '^petctl: FAIL ' "$rundir/program.log" || true)
            if (( program_status != 1 )) || [[ $failure != *"$program_fails"* ]]; then
                echo "top_sim: the host program was to fail with '$program_fails' and exited $program_status" >&2
                echo "top_sim:   ${failure:-no failure line}" >&2
                verdict=1
            else
                echo "top_sim: the host program failed as the scenario requires"
            fi
        elif (( program_status != 0 )); then
            echo "top_sim: the host program failed (exit $program_status)" >&2; verdict=1
        fi
        if ! flow/scenario_check.py "$rundir/program.cmd" "$config" ${seg_lengths:+--lengths $seg_lengths}; then
            echo "top_sim: the host program's writes differ from $config" >&2; verdict=1
        fi
    fi

    # Played segments: every segment the testbench logged whole must be in the
    # played list, and every listed one must have been logged.  A segment cut
    # by a reset may be left out, because its marker can be lost with it, and
    # the checker then finds any listed segment without a marker and any
    # unlisted played marker.
    if [[ -n $played ]]; then
        monitor=$(grep -c '^tb: window monitor playbacks [0-9]*, segments [0-9]*, cut [0-9]*, samples compared [0-9]*, wrong 0,' \
            "$rundir/sim.log" || true)
        listed_times=$(awk '!/^[ \t]*(#|$)/ { print $1 }' "$rundir/played.txt" | sort -n)
        whole_times=$([[ -f $rundir/played_seen.txt ]] && awk '$3 == "whole" { print $1 }' "$rundir/played_seen.txt" | sort -n)
        seen_times=$([[ -f $rundir/played_seen.txt ]] && awk '{ print $1 }' "$rundir/played_seen.txt" | sort -n)
        unlisted=$(comm -23 <(echo "$whole_times") <(echo "$listed_times") | tr '\n' ' ')
        unseen=$(comm -23 <(echo "$listed_times") <(echo "$seen_times") | tr '\n' ' ')
        if [[ $monitor != 1 || ! -f $rundir/played_seen.txt ]]; then
            echo "top_sim: the window monitor summary or the played segment log is missing, or samples differ" >&2
            verdict=1
        elif [[ -n ${unlisted// } || -n ${unseen// } ]]; then
            echo "top_sim: played segments logged by the testbench differ from the played list" >&2
            echo "top_sim:   logged whole, not listed: ${unlisted:-none}" >&2
            echo "top_sim:   listed, not logged: ${unseen:-none}" >&2
            verdict=1
        else
            echo "top_sim: $(wc -l < "$rundir/played_seen.txt") played segments logged" \
                "($(grep -c ' cut$' "$rundir/played_seen.txt") cut), $(grep -vc '^[[:space:]]*\(#\|$\)' "$rundir/played.txt") listed"
        fi
        # The accounting may accept a span as a subset of the model's records,
        # which would pass a played segment whose samples the window did not
        # send.  A run with played segments takes every span exactly.
        subsets=$(sed -n 's/^check: accounting [A-Z]* *[a-z]*: \([0-9]*\) spans compared as subsets,.*/\1/p' \
            "$rundir/check.log")
        if [[ -n $counts && -n $subsets && $subsets != 0 ]]; then
            echo "top_sim: $subsets spans compared as subsets, where played segments need exact records" >&2
            verdict=1
        fi
    fi

    # layer bits, fine phases and amplitudes of the received records
    if [[ -n $layers ]]; then
        loads=()
        [[ -s $rundir/loads.txt ]] && loads=(--loads "$rundir/loads.txt")
        if ! flow/layer_check.py --config "$config" --received "$rundir/received.txt" --truth "$rundir/truth.txt" \
                --stimulus "$stimulus" "${loads[@]}" $layers; then
            echo "top_sim: layer check failed" >&2; verdict=1
        fi
    fi

    # figures of a rated-load run
    if [[ -n $rated ]]; then
        [[ $rated == yes ]] || { echo "top_sim: rated must be 'yes' in $scenario" >&2; exit 1; }
        if ! flow/rated_report.py "$rundir"; then
            echo "top_sim: rated-load figures fail" >&2; verdict=1
        fi
    fi
    echo "top_sim: $case on $simulator with the $lib set: $([[ $verdict == 0 ]] && echo pass || echo FAIL)"
    exit $verdict
}

# ============================================================================
# host program beside the simulator
# ============================================================================
# The program runs in the run folder and talks to the script's pipe command
# through two named pipes.  Either side that outlives the other by more than
# its grace time is stopped, because a simulator blocked on a pipe never
# reaches its own time-out.
run_with_program() {
    local limit=${TOP_SIM_PROGRAM_LIMIT:-$program_limit}
    mkfifo "$rundir/usb_to_fpga.fifo" "$rundir/usb_from_fpga.fifo"
    echo "top_sim: petctl --sim usb_to_fpga.fifo usb_from_fpga.fifo --transcript program.cmd $program"

    (cd "$rundir" && exec "${runner[@]}" "${plusargs[@]}") > "$rundir/sim.log" 2>&1 &
    local sim_pid=$!
    (cd "$rundir" && exec env PYTHONPATH="$root/host" PYTHONDONTWRITEBYTECODE=1 timeout -k 10 "$limit" \
        python3 -m petctl --sim usb_to_fpga.fifo usb_from_fpga.fifo --transcript program.cmd $program) \
        > "$rundir/program.log" 2>&1 &
    local program_pid=$!

    local sim_end="" program_end=""
    while [[ -z $sim_end || -z $program_end ]]; do
        sleep 1
        if [[ -z $sim_end ]] && ! kill -0 "$sim_pid" 2> /dev/null; then
            sim_end=$SECONDS
        fi
        if [[ -z $program_end ]] && ! kill -0 "$program_pid" 2> /dev/null; then
            program_end=$SECONDS
        fi
        if [[ -n $program_end && -z $sim_end ]] && (( SECONDS - program_end > 300 )); then
            echo "top_sim: the simulation still runs 300 s after the host program ended; stopped" >&2
            kill "$sim_pid" 2> /dev/null || true
            sim_end=$SECONDS
        fi
        if [[ -n $sim_end && -z $program_end ]] && (( SECONDS - sim_end > 60 )); then
            echo "top_sim: the host program still runs 60 s after the simulation ended; stopped" >&2
            kill "$program_pid" 2> /dev/null || true
            program_end=$SECONDS
        fi
    done
    wait "$sim_pid" || sim_status=$?
    program_status=0
    wait "$program_pid" || program_status=$?
    (( program_status != 124 )) || echo "top_sim: the host program timed out after $limit s" >&2
    grep -E '^petctl: ' "$rundir/program.log" || true
}

main "$@"; exit $?
