#!/usr/bin/env bash
# ============================================================================
# run.sh : handshake bus transfers caught by a reset
# ============================================================================
# usage: tb/unit/handshake/run.sh [--stub]
# --stub runs the transfer end testbench on handshake_stub.v instead of the
# RTL cell; the arrival sweep needs RESET_DROPS, and it and the source reset
# sweep run on the RTL cell only.
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
out=$repo/build/handshake/unit
mkdir -p "$out"

cell=$repo/rtl/common/cdc_handshake_bus.v
stub=${1:-}
[[ $stub == --stub ]] && cell=$here/handshake_stub.v
for file in "$cell" "$repo/rtl/common/cdc_sync2.v" "$repo/tb/reset_sync.v" "$here/tb_handshake_done.v" \
        "$here/tb_handshake_arrival.v" "$here/tb_handshake_source.v"; do
    [[ -f $file ]] || { echo "run: missing $file" >&2; exit 1; }
done

# The testbench needs the transfer end report of the cell.
for port in src_done src_reset; do
    if ! grep -qE "output +(wire|reg)? *$port\b" "$cell"; then
        echo "run: FAILED, $(basename "$cell") has no output $port, so the end of a transfer cannot be checked" >&2
        exit 1
    fi
done

# ============================================================================
# clock pairs, periods in ns, both directions
# ============================================================================
pairs=(
    "40.0 8.333"   "8.333 40.0"
    "40.0 18.75"   "18.75 40.0"
    "18.75 16.667" "16.667 18.75"
    "16.667 12.5"  "12.5 16.667"
    "12.5 8.333"   "8.333 12.5"
    "18.75 8.333"  "8.333 18.75"
)

status=0
for run in $(seq 0 $((3 * ${#pairs[@]} - 1))); do
    set -- ${pairs[run % ${#pairs[@]}]}
    seed=$((run + 1))
    name=src$1_dst$2_seed$seed
    iverilog -g2005 -P tb_handshake_done.SRC_PERIOD=$1 -P tb_handshake_done.DST_PERIOD=$2 \
        -P tb_handshake_done.SEED=$seed -o "$out/$name.vvp" -s tb_handshake_done \
        "$here/tb_handshake_done.v" "$cell" "$repo/rtl/common/cdc_sync2.v"
    timeout 300 vvp -n "$out/$name.vvp" > "$out/$name.log" 2>&1 || true
    result=$(grep '^RESULT: ' "$out/$name.log" || true)
    echo "${result:-RESULT: none for $name}"
    if ! [[ $result =~ ,\ [1-9][0-9]*\ caught\ by\ a\ reset,\ 0\ errors$ ]]; then
        grep -m 5 ERROR "$out/$name.log" >&2 || true
        echo "run: $name FAILED (see $out/$name.log)" >&2
        status=1
    fi
done

# ============================================================================
# request arrival around a destination reset
# ============================================================================
# Every arrival edge from six before the reset to four after its release,
# for resets of 2, 3, 5 and 17 edges, in both reset modes.  The half periods
# are those of the RESET_DROPS buses (core and sup to sys), sys to core, and
# the fastest and slowest clocks in both directions.
arrival() {
    local bus=$1 name=$2 drops=$3 src_half=$4 dst_half=$5
    rm -f "$out/$name.vvp" "$out/$name.log"
    iverilog -g2005 -P tb_handshake_arrival.SRC_HALF=$src_half -P tb_handshake_arrival.DST_HALF=$dst_half \
        -P tb_handshake_arrival.RESET_DROPS=$drops -o "$out/$name.vvp" -s tb_handshake_arrival \
        "$here/tb_handshake_arrival.v" "$bus" "$repo/rtl/common/cdc_sync2.v" "$repo/tb/reset_sync.v" \
        || return 1
    timeout 300 vvp -n "$out/$name.vvp" > "$out/$name.log" 2>&1 || true
    grep '^RESULT: ' "$out/$name.log" || echo "RESULT: none for $name"
    grep -qE '^RESULT: handshake arrival, .*: [1-9][0-9]* trials, ([1-9][0-9]*) of \1 arrival edges, .*, 0 errors$' \
        "$out/$name.log"
}

if [[ $stub == --stub ]]; then
    echo "run: arrival sweep not run, the stub has no RESET_DROPS"
else
    for run in "1 9.375 6.25" "1 20.0 6.25" "1 4.167 20.0" "1 20.0 4.167" "1 6.25 9.375" \
               "0 9.375 6.25" "0 4.167 20.0" "0 20.0 4.167"; do
        set -- $run
        name=arrival_drops$1_src$2_dst$3
        if ! arrival "$cell" "$name" "$@"; then
            grep -m 5 ERROR "$out/$name.log" >&2 || true
            echo "run: $name FAILED (see $out/$name.log)" >&2
            status=1
        fi
    done

    # Planted faults, each of which the sweep must fail: a port that takes a
    # request in its reset, a RESET_DROPS bus that delivers a request caught
    # by the reset once the reset has ended, and one that forgets the reset
    # before it answers such a request.
    plant() {
        local name=$1 edit=$2 planted=$out/plant_$1.v
        sed "$edit" "$cell" > "$planted"
        if cmp -s "$cell" "$planted"; then
            echo "run: plant $name FAILED, the edit changed nothing in $(basename "$cell")" >&2
            status=1
        elif arrival "$planted" "plant_$name" 1 9.375 6.25 > "$out/plant_$name.result"; then
            cat "$out/plant_$name.result"
            echo "run: plant $name FAILED, the sweep passed a faulty bus" >&2
            status=1
        elif ! grep -qE '^RESULT: handshake arrival, .*, [1-9][0-9]* errors$' "$out/plant_$name.log"; then
            echo "run: plant $name FAILED, the sweep did not run to its result (see $out/plant_$name.log)" >&2
            status=1
        else
            echo "run: plant $name caught: $(grep -m 1 ERROR "$out/plant_$name.log" || echo 'no RESULT line')"
        fi
    }
    plant take_in_reset "s/reset_seen <= 1'b1;/reset_seen <= 1'b0;/; s/if (!dst_rst_n) begin/if (1'b0) begin/"
    plant deliver_caught "s/wire dropped = (RESET_DROPS != 0) \&\& reset_seen;/wire dropped = 1'b0;/"
    plant answer_zero "s/else if (!req_sync)\$/else/"
fi

# ============================================================================
# source reset at every edge around a transfer
# ============================================================================
# The reset starts just after the load edge, the req edge or one of the two
# edges after it.  A reset at the load edge leaves a mixed held word, which
# must never be delivered; one at the req edge may deliver the whole word.
# Destination edges fall just after source edges, so the short request that
# such a reset leaves is sampled.
source_sweep() {
    local bus=$1 name=$2 src_period=$3 dst_period=$4
    rm -f "$out/$name.vvp" "$out/$name.log"
    iverilog -g2005 -P tb_handshake_source.SRC_PERIOD=$src_period -P tb_handshake_source.DST_PERIOD=$dst_period \
        -o "$out/$name.vvp" -s tb_handshake_source "$here/tb_handshake_source.v" "$bus" \
        "$repo/rtl/common/cdc_sync2.v" || return 1
    timeout 300 vvp -n "$out/$name.vvp" > "$out/$name.log" 2>&1 || true
    grep '^RESULT: ' "$out/$name.log" || echo "RESULT: none for $name"
    grep -qE '^RESULT: handshake source resets, .*: [1-9][0-9]* trials, [1-9][0-9]* with a mixed held word, [1-9][0-9]* cut transfers delivered whole, [1-9][0-9]* clean transfers, 0 errors$' \
        "$out/$name.log"
}

if [[ $stub == --stub ]]; then
    echo "run: source reset sweep not run on the stub"
else
    for pair in "18.75 6.25" "6.25 12.5" "40.0 8.0" "12.5 12.5"; do
        set -- $pair
        name=source_src$1_dst$2
        if ! source_sweep "$cell" "$name" "$@"; then
            grep -m 5 ERROR "$out/$name.log" >&2 || true
            echo "run: $name FAILED (see $out/$name.log)" >&2
            status=1
        fi
    done

    # Planted fault: req rises at the load edge, so a reset there can offer
    # a mixed word.
    planted=$out/plant_req_with_load.v
    sed 's/^            if (load)$/            if (accept)/' "$cell" > "$planted"
    if cmp -s "$cell" "$planted"; then
        echo "run: plant req_with_load FAILED, the edit changed nothing in $(basename "$cell")" >&2
        status=1
    elif source_sweep "$planted" plant_req_with_load 18.75 6.25 > "$out/plant_req_with_load.result"; then
        cat "$out/plant_req_with_load.result"
        echo "run: plant req_with_load FAILED, the sweep passed a faulty bus" >&2
        status=1
    elif ! grep -qE '^RESULT: handshake source resets, .*, [1-9][0-9]* errors$' "$out/plant_req_with_load.log"; then
        echo "run: plant req_with_load FAILED, the sweep did not run to its result" >&2
        status=1
    else
        echo "run: plant req_with_load caught: $(grep -m 1 ERROR "$out/plant_req_with_load.log")"
    fi
fi

(( status == 0 )) && echo "run: passed"
exit $status
