#!/usr/bin/env bash
# ============================================================================
# full.sh : every full-size run of the design
# ============================================================================
# usage: flow/full.sh OUTDIR SEED...
# FULL_JOBS sets how many runs go side by side (one per core by default).
# PNR_REGIONS names the region table of every seed; empty places without.
set -uo pipefail

# The body is a function, so bash has read all of it before it starts and an
# edit of this file cannot change a run in progress.  The call and its exit
# share one line for the same reason.
main() {
    cd "$(dirname "$0")/.."
    outdir=$1; shift
    seeds=("$@")
    (( ${#seeds[@]} )) || { echo "full: no seed given" >&2; exit 1; }
    rm -rf "$outdir" && mkdir -p "$outdir"
    export TMPDIR=/tmp
    logs=$outdir/steps
    jobs_max=${FULL_JOBS:-$(nproc)}

    clocks=clk_sys,clk_core,clk_link,clk_host,clk_sup,clk_cap_l,clk_cap_r
    simulations=("verilator behav" "icarus fpga")
    full_cases=$(cd tests/cases/top && ls -d full_* 2>/dev/null | tr '\n' ' ')
    [[ -n $full_cases ]] || echo "full: no full_* scenario in tests/cases/top" >&2

    # make test runs most short scenarios in one pair only, so every one runs
    # here in both pairs that make test draws from
    short_pairs=("icarus behav" "verilator fpga")
    short_cases=$(cd tests/cases/top && for dir in */; do
        dir=${dir%/}
        [[ -f $dir/scenario && $dir != full_* && $dir != netlist_* ]] && echo "$dir"
    done | tr '\n' ' ')
    [[ -n $short_cases ]] || echo "full: no short scenario in tests/cases/top" >&2

    # FULL_SCOPE=implementation runs the synthesis, the seeds and their
    # reports alone
    scope=${FULL_SCOPE:-all}
    [[ $scope == all || $scope == implementation ]] || { echo "full: unknown FULL_SCOPE $scope" >&2; exit 1; }
    if [[ $scope == implementation ]]; then
        simulations=(); short_pairs=(); full_cases=-; short_cases=-
    fi

    export TOP_SIM_OUT=$outdir/top
    export PNR_REGIONS=${PNR_REGIONS-constraints/pet_proto_regions.tsv}

    # ============================================================================
    # step list
    # ============================================================================
    steps=(full-model-build full-synth full-units-synth full-units)
    for build in "${simulations[@]}"; do
        read -r simulator lib <<< "$build"
        steps+=("full-build-$simulator-$lib")
        for case in $full_cases; do
            steps+=("full-$simulator-$lib-$case")
            [[ $case == full_rated ]] && steps+=("full-rated-$simulator-$lib")
        done
        steps+=("full-plants-$simulator-$lib")
    done
    for build in "${short_pairs[@]}"; do
        read -r simulator lib <<< "$build"
        steps+=("full-build-$simulator-$lib")
        for case in $short_cases; do
            steps+=("full-$simulator-$lib-$case")
        done
    done
    [[ $scope == all ]] && steps+=(full-capture-eye full-protocol full-fourstate full-fourstate-selftest)
    for seed in "${seeds[@]}"; do
        steps+=("full-pnr-seed$seed" "full-timing-seed$seed" "full-cdc-seed$seed" "full-hold-seed$seed"
                "full-iocells-seed$seed" "full-txe-seed$seed"
                "full-paths-seed$seed"
                "full-placement-seed$seed")
        [[ -n $PNR_REGIONS ]] && steps+=("full-regions-seed$seed")
    done
    [[ -n $full_cases ]] || steps+=(full-scenarios-present)
    [[ -n $short_cases ]] || steps+=(full-short-scenarios-present)

    slot() {
        while (( $(jobs -rp | wc -l) >= jobs_max )); do wait -n; done
    }

    {
        echo "commit $(git rev-parse --short HEAD)$([[ -n $(git status --porcelain) ]] && echo ' with uncommitted changes')"
        yosys -V
        verilator --version
        iverilog -V 2>&1 | head -n 1
    } > "$outdir/tools.txt" 2>&1

    # ============================================================================
    # model, then synthesis beside the full-length runs
    # ============================================================================
    echo "=== model"
    flow/step.sh "$logs" full-model-build 600 make -C model

    echo "=== full-length runs: ${full_cases:-none}"
    for build in "${simulations[@]}" "${short_pairs[@]}"; do
        read -r simulator lib <<< "$build"
        flow/step.sh "$logs" "full-build-$simulator-$lib" 1800 flow/top_sim.sh build "$simulator" "$lib" &
    done
    wait
    for build in "${simulations[@]}"; do
        read -r simulator lib <<< "$build"
        [[ -x $TOP_SIM_OUT/sim/$simulator-$lib/obj/tb_top || -f $TOP_SIM_OUT/sim/$simulator-$lib/tb_top.vvp ]] || continue
        for case in $full_cases; do
            slot
            (
                flow/step.sh "$logs" "full-$simulator-$lib-$case" 14400 flow/top_sim.sh run "$simulator" "$lib" "$case"
                if [[ $case == full_rated ]]; then
                    flow/step.sh "$logs" "full-rated-$simulator-$lib" 300 \
                        flow/rated_report.py "$TOP_SIM_OUT/run/$simulator-$lib-$case"
                fi
            ) &
        done
    done

    echo "=== short scenarios in both pairs: ${short_cases:-none}"
    for build in "${short_pairs[@]}"; do
        read -r simulator lib <<< "$build"
        [[ -x $TOP_SIM_OUT/sim/$simulator-$lib/obj/tb_top || -f $TOP_SIM_OUT/sim/$simulator-$lib/tb_top.vvp ]] || continue
        for case in $short_cases; do
            slot
            flow/step.sh "$logs" "full-$simulator-$lib-$case" 2700 flow/top_sim.sh run "$simulator" "$lib" "$case" &
        done
    done

    # port monitor plants that need frames waiting in core, eight runs each
    for build in "${simulations[@]}"; do
        read -r simulator lib <<< "$build"
        slot
        flow/step.sh "$logs" "full-plants-$simulator-$lib" 14400 \
            flow/plants.sh "$simulator" "$lib" "$outdir/plants/$simulator-$lib" &
    done

    if [[ $scope == all ]]; then
        # capture training over every clock-to-data offset, three jobs
        slot
        flow/step.sh "$logs" full-capture-eye 10800 tb/unit/capture/run.sh eye &

        # every model run with its mutants, four threads
        slot
        flow/step.sh "$logs" full-protocol 3600 protocol/run_models.sh "$outdir/protocol" &

        # four-state run of the release, with its planted X
        slot
        (
            flow/step.sh "$logs" full-fourstate 600 flow/fourstate.sh run "$outdir/fourstate"
            flow/step.sh "$logs" full-fourstate-selftest 600 flow/fourstate.sh selftest "$outdir/fourstate-selftest"
        ) &
    fi

    echo "=== synthesis"
    slot
    flow/step.sh "$logs" full-synth 3600 flow/synth.sh "$outdir/synth"
    json=$outdir/synth/pet_proto_top.json

    # The units are counted in a second synthesis that keeps the hierarchy,
    # because cells of the flattened netlist are named after any net they touch.
    slot
    (
        mkdir -p "$outdir/units"
        files=$(flow/filelist.sh chip shell fpga_lib | tr '\n' ' ')
        flow/step.sh "$logs" full-units-synth 3600 yosys -q -l "$outdir/units/synth.log" -p "
            read_verilog -sv $files
            synth_ecp5 -noflatten -top pet_proto_top -json $outdir/units/pet_proto_top.json
        " || exit 1
        flow/step.sh "$logs" full-units 600 \
            flow/unit_util.py --json-out "$outdir/units.json" "$outdir/units/pet_proto_top.json"
    ) &

    # ============================================================================
    # place and route, one core per seed
    # ============================================================================
    echo "=== place and route, seeds ${seeds[*]}"
    if [[ -f $json ]]; then
        # every seed starts at once, beside the simulations, so the seeds
        # finish together
        for seed in "${seeds[@]}"; do
            flow/step.sh "$logs" "full-pnr-seed$seed" 14400 flow/pnr.sh "$json" "$outdir/seed$seed" "$seed" &
        done
    fi
    wait

    # ============================================================================
    # reports of each seed
    # ============================================================================
    echo "=== reports"
    for seed in "${seeds[@]}"; do
        dir=$outdir/seed$seed
        [[ -f $dir/report.json ]] || continue
        flow/step.sh "$logs" "full-timing-seed$seed" 300 \
            flow/report.py --require "$clocks" --json-out "$dir/timing.json" "$dir/report.json"
        flow/step.sh "$logs" "full-cdc-seed$seed" 300 flow/cdc_report.py "$dir/pnr.log"
        flow/step.sh "$logs" "full-hold-seed$seed" 300 flow/hold_check.sh log "$dir/pnr.log"
        flow/step.sh "$logs" "full-iocells-seed$seed" 300 flow/io_cells_check.py "$dir/routed.json" "$dir/pnr.log"
        flow/step.sh "$logs" "full-txe-seed$seed" 60 \
            bash -c "cat '$dir/txe_check.txt' && grep -q '^txe_check: PASS, 0 failures' '$dir/txe_check.txt'"
        flow/step.sh "$logs" "full-paths-seed$seed" 300 \
            flow/worst_paths.py --clocks core,cap_l,cap_r --json-out "$dir/paths.json" "$dir/report.json"
        flow/step.sh "$logs" "full-placement-seed$seed" 600 \
            flow/placement_units.py --json-out "$dir/placement.json" "$dir/routed.json" "$dir/units.png"
        if [[ -n $PNR_REGIONS ]]; then
            flow/step.sh "$logs" "full-regions-seed$seed" 300 \
                flow/regions_check.py --moves "$dir/stdout.txt" "$dir/routed.json" "$PNR_REGIONS" "$dir/regions.txt"
        fi
    done

    python3 flow/full_summary.py "$outdir" "${seeds[@]}" | tee "$outdir/summary.txt"
    flow/summary.sh "$logs" "${steps[@]}" | tee -a "$outdir/summary.txt"
}

main "$@"; exit $?
