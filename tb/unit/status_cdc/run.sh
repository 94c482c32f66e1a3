#!/usr/bin/env bash
# ============================================================================
# run.sh : capture status crossing with randomly resolving synchronizers
# ============================================================================
# usage: tb/unit/status_cdc/run.sh [stopped]
# stopped keeps the 0.5 us bound of bits 7:0 while the cap clock is stopped
# and runs no plants.
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
mode=${1:-ci}
case $mode in
    ci|stopped) ;;
    *) echo "run: unknown mode $mode" >&2; exit 1 ;;
esac
out=$repo/build/status_cdc/$mode
rm -rf "$out"
mkdir -p "$out"
started=$SECONDS
jobs_max=3

pool() {
    while (( $(jobs -rp | wc -l) >= jobs_max )); do wait -n || true; done
}

rtl=$repo/rtl/proto/capture_status_cdc.v
bus=$repo/rtl/common/cdc_handshake_bus.v
model=$here/cdc_sync2_skew.v
for file in "$rtl" "$bus" "$model" "$here/tb_status_cdc.v" "$here/capture_status_per_bit.v"; do
    [[ -f $file ]] || { echo "run: missing $file" >&2; exit 1; }
done

# ---- builds ----------------------------------------------------------------
# The model takes the place of rtl/common/cdc_sync2.v in every build.
build() {
    local name=$1; shift
    iverilog -g2012 -Wall -Wno-timescale -o "$out/$name.vvp" -s tb_status_cdc -s sync_model_stats \
        "$here/tb_status_cdc.v" "$model" "$@" > "$out/build_$name.log" 2>&1 \
        || { cat "$out/build_$name.log"; echo "run: $name does not build" >&2; exit 1; }
}

build design "$rtl" "$bus"

# plant: the reset view no longer clears bits 7:0
sed 's/else if (!side_running)$/else if (1'"'"'b0)/' "$rtl" > "$out/plant_reset_view.v"
if cmp -s "$rtl" "$out/plant_reset_view.v"; then
    echo "run: the reset view of capture_status_cdc was not found, so its plant cannot be placed" >&2
    exit 1
fi
if [[ $mode == ci ]]; then
    build per_bit "$here/capture_status_per_bit.v"
    build reset_view "$out/plant_reset_view.v" "$bus"
fi

# ---- runs ------------------------------------------------------------------
# name, build, expected result and plusargs.  +sync_route is the largest
# route delay of a synchronizer input as a share of its clock period,
# +keep the share of capture resets in which the source keeps bits 7:0.
if [[ $mode == ci ]]; then
    runs=(
        "drift_a            design      pass   +seed=1 +cap_ppm=150 +core_ppm=-150 +sync_route=0.75 +run_us=2000"
        "drift_b            design      pass   +seed=2 +cap_ppm=-200 +core_ppm=100 +sync_route=0.75 +run_us=2000"
        "window_only        design      pass   +seed=3 +cap_ppm=100 +core_ppm=-100 +sync_route=0 +run_us=1000"
        "cap_112mhz         design      pass   +seed=4 +cap_mhz=112 +sync_route=0.75 +run_us=1000"
        "cap_128mhz         design      pass   +seed=5 +cap_mhz=128 +sync_route=0.75 +run_us=1000"
        "plant_per_bit      per_bit     torn   +seed=1 +sync_route=0.75 +run_us=300"
        "plant_per_bit_2ns  per_bit     torn   +seed=2 +sync_route=0 +run_us=1000"
        "plant_reset_view   reset_view  reset  +seed=1 +keep=100 +sync_route=0.75 +run_us=300 +show=100000"
    )
else
    runs=(
        "stopped_a          design      pass   +seed=1 +stopped_bound=1 +cap_ppm=150 +core_ppm=-150 +sync_route=0.75 +run_us=2000"
        "stopped_b          design      pass   +seed=2 +stopped_bound=1 +cap_ppm=-200 +core_ppm=100 +sync_route=0.75 +run_us=2000"
    )
fi

for entry in "${runs[@]}"; do
    read -r name bench _ args <<< "$entry"
    pool
    # shellcheck disable=SC2086
    (cd "$out" && timeout 600 vvp -n "$bench.vvp" $args > "$name.log" 2>&1) &
done
wait

# ---- verdicts --------------------------------------------------------------
# A passing run must also show that it exercised the crossing: multi-bit
# changes near core edges, resets with the clock stopped, the count at 0xFF.
# A plant run passes when the checker reports the fault that was planted.
status=0
for entry in "${runs[@]}"; do
    read -r name _ expected _ <<< "$entry"
    log=$out/$name.log
    echo "=== $name"
    grep -E "^(count 0x|model:|reads:|allowances:|oldest|RESULT)" "$log" || true
    grep -m 5 "ERROR" "$log" || true
    result=$(grep '^RESULT: ' "$log" || true)
    errors=$(sed -n 's/^RESULT: .* \([0-9][0-9]*\) errors$/\1/p' "$log")
    if [[ -z $result || -z $errors ]]; then
        echo "run: $name gave no result (see $log)"
        status=1
        continue
    fi
    case $expected in
        pass)
            opportunities=$(sed -n 's/^RESULT: .*: [0-9]* reads, \([0-9]*\) multi-bit changes.*/\1/p' "$log")
            stopped=$(sed -n 's/^count 0x.*(\([0-9]*\) with the clock stopped.*/\1/p' "$log")
            if (( errors != 0 )); then
                echo "run: $name FAILED with $errors errors (see $log)"
                status=1
            elif [[ -z $opportunities || $opportunities == 0 || -z $stopped || $stopped == 0 ]] \
                    || ! grep -q '^count 0xff' "$log"; then
                echo "run: $name did not exercise the crossing (multi-bit changes, stopped clocks, full count)"
                status=1
            fi
            ;;
        torn)
            torn=$(sed -n 's/^RESULT: .* \([0-9][0-9]*\) not held, .*/\1/p' "$log")
            if (( errors == 0 )) || [[ -z $torn || $torn == 0 ]] || ! grep -q "ERROR torn" "$log"; then
                echo "run: $name FAILED, the checker reported no torn word on the per-bit crossing"
                status=1
            else
                echo "run: $name reported $torn reads not held, torn words among them, as expected"
            fi
            ;;
        reset)
            cleared=$(grep -c "not 0 in the capture reset" "$log" || true)
            if (( errors == 0 || cleared == 0 )); then
                echo "run: $name FAILED, the checker passed bits 7:0 kept through a capture reset"
                status=1
            else
                echo "run: $name reported bits 7:0 kept in the capture reset, as expected"
            fi
            ;;
    esac
done

echo "run: $((SECONDS - started)) s"
(( status == 0 )) && echo "run: passed" || echo "run: FAILED"
exit $status
