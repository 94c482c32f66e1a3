#!/usr/bin/env bash
# ============================================================================
# run.sh : handshake bus transfers caught by a destination reset
# ============================================================================
# usage: tb/unit/handshake/run.sh [--stub]
# --stub runs the testbench on handshake_stub.v instead of the RTL cell.
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
out=$repo/build/handshake/unit
mkdir -p "$out"

cell=$repo/rtl/common/cdc_handshake_bus.v
[[ ${1:-} == --stub ]] && cell=$here/handshake_stub.v
for file in "$cell" "$repo/rtl/common/cdc_sync2.v" "$here/tb_handshake_done.v"; do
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

(( status == 0 )) && echo "run: passed"
exit $status
