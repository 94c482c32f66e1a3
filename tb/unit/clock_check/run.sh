#!/usr/bin/env bash
# ============================================================================
# run.sh : bit clock check, stops, restarts and wrong rates
# ============================================================================
# usage: tb/unit/clock_check/run.sh
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
out=$repo/build/clock_check/unit
rm -rf "$out"
mkdir -p "$out"
started=$SECONDS
jobs_max=3

pool() {
    while (( $(jobs -rp | wc -l) >= jobs_max )); do wait -n || true; done
}

rtl=$repo/rtl/proto/capture_clock_check.v
model=$repo/tb/unit/status_cdc/cdc_sync2_skew.v
for file in "$rtl" "$model" "$here/tb_clock_check.v"; do
    [[ -f $file ]] || { echo "run: missing $file" >&2; exit 1; }
done

# ---- builds ----------------------------------------------------------------
# The synchronizer model of the status crossing unit takes the place of
# rtl/common/cdc_sync2.v.
build() {
    local name=$1 source=$2
    iverilog -g2012 -Wall -Wno-timescale -o "$out/$name.vvp" -s tb_clock_check -s sync_model_stats \
        "$here/tb_clock_check.v" "$model" "$source" > "$out/build_$name.log" 2>&1 \
        || { cat "$out/build_$name.log"; echo "run: $name does not build" >&2; exit 1; }
}

# plant NAME SED: a copy of the check with one edit, which must change it
plant() {
    local name=$1 edit=$2
    sed "$edit" "$rtl" > "$out/plant_$name.v"
    if cmp -s "$rtl" "$out/plant_$name.v"; then
        echo "run: plant $name changed nothing in $(basename "$rtl")" >&2
        exit 1
    fi
    build "plant_$name" "$out/plant_$name.v"
}

build design "$rtl"
plant lock_ignores_range 's/lock_a <= frame_lock_a_s && clock_ok_a;/lock_a <= frame_lock_a_s;/; s/lock_b <= frame_lock_b_s && clock_ok_b;/lock_b <= frame_lock_b_s;/'
plant endless_window "s/wire      window_end = (window_count == 5'd24);/wire      window_end = 1'b0;/"
plant no_upper_limit "s/EDGES_HIGH = 5'd16;/EDGES_HIGH = 5'd31;/"

# ---- runs ------------------------------------------------------------------
# name, build, message a plant must give (- for a run that must pass) and
# plusargs.  +sync_route is the largest route delay of a synchronizer input
# as a share of the sup period.
runs=(
    "drift_a                   design                    -  +seed=1 +sup_ppm=100 +cap_a_ppm=200 +cap_b_ppm=-200 +sync_route=0.75 +stops=200"
    "drift_b                   design                    -  +seed=2 +sup_ppm=-100 +cap_a_ppm=-200 +cap_b_ppm=200 +sync_route=0.5 +stops=200"
    "window_only               design                    -  +seed=3 +sup_ppm=50 +cap_a_ppm=150 +cap_b_ppm=-50 +sync_route=0 +stops=100"
    "sweep                     design                    -  +seed=4 +sync_route=0.75 +stops=4 +sweep=1"
    "plant_lock_ignores_range  plant_lock_ignores_range  lock_in_range_loss  +seed=1 +sync_route=0.75 +stops=20"
    "plant_endless_window      plant_endless_window      nominal_rate_out_of_range  +seed=1 +sync_route=0.75 +stops=20"
    "plant_no_upper_limit      plant_no_upper_limit      off_rate_in_range  +seed=1 +sync_route=0.75 +stops=20"
)

declare -A message=(
    [lock_in_range_loss]="(lock high while out of range|stopped clock in range after 2.5 us)"
    [nominal_rate_out_of_range]="clock at nominal rate out of range"
    [off_rate_in_range]="off rate in range"
)

for entry in "${runs[@]}"; do
    read -r name bench _ args <<< "$entry"
    pool
    # shellcheck disable=SC2086
    (cd "$out" && timeout 600 vvp -n "$bench.vvp" $args > "$name.log" 2>&1) &
done
wait

# ---- verdicts --------------------------------------------------------------
status=0
for entry in "${runs[@]}"; do
    read -r name _ expected _ <<< "$entry"
    log=$out/$name.log
    echo "=== $name"
    grep -E "^(side [AB]:|slowest|sweep:|RESULT)" "$log" || true
    grep -m 5 "ERROR" "$log" || true
    errors=$(sed -n 's/^RESULT: .* \([0-9][0-9]*\) errors$/\1/p' "$log")
    stops=$(sed -n 's/^RESULT: .*: \([0-9]*\) stops, .*/\1/p' "$log")
    if [[ -z $errors || -z $stops ]]; then
        echo "run: $name gave no result (see $log)"
        status=1
    elif [[ $expected == - ]]; then
        if (( errors != 0 )); then
            echo "run: $name FAILED with $errors errors (see $log)"
            status=1
        elif (( stops == 0 )); then
            echo "run: $name stopped no clock"
            status=1
        elif (( stops >= 100 )) && grep -qE "^side [AB]: .* at least 0 in each sup cycle" "$log"; then
            echo "run: $name left a sup cycle of the window without a stop"
            status=1
        fi
    else
        text=${message[$expected]}
        if (( errors == 0 )) || ! grep -qE "ERROR .*$text" "$log"; then
            echo "run: $name FAILED, the checker did not report '$text' on the plant"
            status=1
        else
            echo "run: $name reported '$text', as expected"
        fi
    fi
done

echo "run: $((SECONDS - started)) s"
(( status == 0 )) && echo "run: passed" || echo "run: FAILED"
exit $status
