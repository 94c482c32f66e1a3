#!/usr/bin/env bash
# ============================================================================
# coverage.sh : line coverage of the RTL by the testbenches
# ============================================================================
# usage: flow/coverage.sh run [OUTDIR]       build, simulate, report
#        flow/coverage.sh case NAME [OUTDIR] one more scenario on the build
#                                            in OUTDIR, then report
#        flow/coverage.sh report [OUTDIR]    merge the runs in OUTDIR again
#        flow/coverage.sh selftest [OUTDIR]
# OUTDIR is build/coverage by default.  COVERAGE_JOBS runs that many
# scenarios at once (4), COVERAGE_MIN sets the limit in percent (90).
set -uo pipefail

# The body is a function, so an edit of this file cannot change a run in
# progress.
main() {
    cd "$(dirname "$0")/.."
    mode=${1:-}
    [[ $mode == case ]] && { name=${2:?coverage: no scenario given}; shift; }
    out=${2:-build/coverage}
    limit=${COVERAGE_MIN:-90}

    case $mode in
        run)      simulate && report ;;
        case)     one_case && report ;;
        report)   report ;;
        selftest) selftest ;;
        *) echo "usage: flow/coverage.sh run|case NAME|report|selftest [OUTDIR]" >&2; exit 1 ;;
    esac
}

# ============================================================================
# simulation
# ============================================================================
simulate() {
    rm -rf "$out" && mkdir -p "$out"
    [[ -x build/model/petmodel ]] || make -s -C model || { echo "coverage: model build failed"; return 1; }

    # Verilator starts a reset net at 0 without an edge, so an asynchronous
    # reset that is low from the start acts only at the first clock edge.
    # --x-initial-edge gives that edge, as Icarus and the configured device
    # do.  Without it the USB write strobe pulses once before the host
    # bridge is reset.
    echo "=== top-level testbench, Verilator with the behavioral set"
    TOP_SIM_OUT=$out TOP_SIM_VERILATOR="--coverage-line --x-initial-edge" flow/top_sim.sh build verilator behav \
        > "$out/build.log" 2>&1 || { tail -n 20 "$out/build.log"; echo "coverage: build failed"; return 1; }

    cases=$(cd tests/cases/top && for dir in */; do
                [[ -f $dir/scenario && $dir != full_* ]] && echo "${dir%/}"
            done)
    [[ -n $cases ]] || { echo "coverage: no scenario in tests/cases/top"; return 1; }
    export out
    printf '%s\n' $cases | xargs -P "${COVERAGE_JOBS:-4}" -I{} bash -c \
        'TOP_SIM_OUT=$out flow/top_sim.sh run verilator behav {} > "$out/run-{}.log" 2>&1
         echo "scenario {}: $(tail -n 1 "$out/run-{}.log")"'

    # the unit testbench that runs in Verilator
    echo "=== host unit testbench, Verilator"
    unit=$out/unit-host
    mkdir -p "$unit"
    verilator --binary --timing -O1 --coverage-line -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
        --top-module tb_host -Mdir "$unit/obj" tb/unit/host/tb_host.v tb/usb_host_model.v rtl/proto/usb_io.v \
        rtl/proto/host_bridge.v rtl/proto/usb_port.v rtl/chip/reg_port.v rtl/common/cdc_gray_fifo.v \
        rtl/common/cdc_sync2.v sim/ecp5/BB.v sim/ecp5/IB.v \
        sim/ecp5/OB.v sim/ecp5/DELAYG.v sim/ecp5/IFS1P3BX.v sim/ecp5/IFS1P3DX.v sim/ecp5/OFS1P3BX.v \
        sim/ecp5/OFS1P3DX.v > "$unit/build.log" 2>&1 \
        || { tail -n 20 "$unit/build.log"; echo "coverage: host unit build failed"; return 1; }
    ln -sfn "$(pwd)/tests" "$unit/tests"
    (cd "$unit" && ./obj/Vtb_host +usb_holdoff=25 +usb_seed=9 > sim.log 2>&1)
    grep -q "^tb_host: passed" "$unit/sim.log" && echo "host unit: pass" || echo "host unit: FAIL, see $unit/sim.log"
}

one_case() {
    [[ -x $out/sim/verilator-behav/obj/tb_top ]] || { echo "coverage: no coverage build in $out"; return 1; }
    TOP_SIM_OUT=$out flow/top_sim.sh run verilator behav "$name" > "$out/run-$name.log" 2>&1
    echo "scenario $name: $(tail -n 1 "$out/run-$name.log")"
}

# ============================================================================
# report
# ============================================================================
# Every scenario and the unit run must have passed and left its data.  A
# failed or missing run fails the check even when the figure is met.
report() {
    status=0
    runs=()
    for log in "$out"/run-*.log; do
        [[ -f $log ]] || { echo "coverage: no scenario run in $out"; return 1; }
        name=$(basename "$log" .log); name=${name#run-}
        data=$out/run/verilator-behav-$name/coverage.dat
        if ! grep -q "^top_sim: $name on verilator with the behav set: pass" "$log"; then
            echo "coverage: scenario $name failed, see $log"; status=1
        fi
        [[ -f $data ]] && runs+=("$data") || { echo "coverage: no data from $name"; status=1; }
    done
    if grep -q "^tb_host: passed" "$out/unit-host/sim.log" 2>/dev/null && [[ -f $out/unit-host/coverage.dat ]]; then
        runs+=("$out/unit-host/coverage.dat")
    else
        echo "coverage: the host unit run failed or left no data"; status=1
    fi
    (( ${#runs[@]} )) || return 1

    verilator_coverage --write "$out/merged.dat" "${runs[@]}" > "$out/merge.log" 2>&1 \
        && verilator_coverage --write-info "$out/merged.info" "$out/merged.dat" >> "$out/merge.log" 2>&1 \
        || { cat "$out/merge.log"; echo "coverage: merge failed"; return 1; }
    rm -rf "$out/annotated"
    verilator_coverage --annotate "$out/annotated" --annotate-min 1 "$out/merged.dat" >> "$out/merge.log" 2>&1 \
        || { cat "$out/merge.log"; echo "coverage: annotation failed"; return 1; }

    echo "=== line coverage of rtl/chip, rtl/proto and rtl/common"
    echo "runs: ${runs[*]}"
    design=$(flow/filelist.sh chip shell | grep '^rtl/')
    # shellcheck disable=SC2086
    flow/coverage_report.py "$out/merged.info" --require $design --min "$limit" --table "$out/table.txt" \
        || status=1
    echo "annotated sources in $out/annotated (lines below one hit start with %000000)"
    return $status
}

# ============================================================================
# self-test
# ============================================================================
selftest() {
    cases=tests/cases/coverage
    files=(rtl/common/cdc_sync2.v rtl/common/reset_cell.v)
    status=0
    check() {
        local want=$1 name=$2 message=$3 result
        flow/coverage_report.py "$cases/$name.info" --require "${files[@]}" > "$out/selftest_$name.log" 2>&1 \
            && result=pass || result=fail
        if [[ $result == "$want" ]] && { [[ $want == pass ]] || grep -q -- "$message" "$out/selftest_$name.log"; }; then
            echo "ok    $name ($result as expected)"
        else
            echo "WRONG $name ($result, expected $want with '$message')"
            sed 's/^/      /' "$out/selftest_$name.log" | tail -n 12
            status=1
        fi
    }
    mkdir -p "$out"
    check pass good     ''
    check fail low      'limit 90 %: FAIL'
    check fail unparsed 'unparsed line'
    check fail missing  'no line records for rtl/common/reset_cell.v'
    check fail outside  'outside the design'

    # a failed scenario fails the report whatever the figure
    rm -rf "$out/failed_run" && mkdir -p "$out/failed_run"
    echo "top_sim: smoke on verilator with the behav set: FAIL" > "$out/failed_run/run-smoke.log"
    if (out=$out/failed_run; report) > "$out/selftest_failed_run.log" 2>&1; then
        echo "WRONG failed_run (pass, expected fail)"; status=1
    elif grep -q 'scenario smoke failed' "$out/selftest_failed_run.log"; then
        echo "ok    failed_run (fail as expected)"
    else
        echo "WRONG failed_run (fail without 'scenario smoke failed')"; status=1
    fi
    (( status == 0 )) && echo "coverage: self-test passed" || echo "coverage: self-test FAILED"
    return $status
}

main "$@"; exit $?
