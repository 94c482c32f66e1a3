#!/usr/bin/env bash
# ============================================================================
# regions_selftest.sh : region script and check against planted faults
# ============================================================================
# usage: flow/regions_selftest.sh WORKDIR
set -uo pipefail

cd "$(dirname "$0")/.."
work=${1:?work folder}
rm -rf "$work" && mkdir -p "$work"
export TMPDIR=/tmp
cases=tests/cases/regions
passed=0 failed=0
source flow/expect.sh

# probe placed with its two regions
yosys -q -p "read_verilog $cases/region_probe.v; synth_ecp5 -top region_probe -json $work/probe.json" \
    || { echo "regions: probe synthesis failed"; exit 1; }
# three runs side by side: as placed, with a cell planted outside its region
# and moved back before routing, and planted with the repair turned off
pnr_probe() {  # pnr_probe NAME [VARIABLE=VALUE...]
    local name=$1; shift
    env PNR_REGIONS=$cases/probe_regions.tsv PNR_TXE_CHECK=0 "$@" flow/pnr.sh "$work/probe.json" "$work/$name" 1 \
        > "$work/$name.log" 2>&1 && echo ok > "$work/$name.rc"
}
pnr_probe placed &
pnr_probe planted PNR_REGIONS_PLANT=left &
pnr_probe unrepaired PNR_REGIONS_PLANT=left PNR_REGIONS_FIX=0 &
wait
for name in placed planted unrepaired; do
    [[ -f $work/$name.rc ]] || { echo "regions: probe place and route '$name' failed, see $work/$name.log"; exit 1; }
done
expect pass placed_inside 'regions_check' \
    flow/regions_check.py "$work/placed/routed.json" "$cases/probe_regions.tsv" "$work/placed/regions.txt"

# a cell listed in the other region lies outside it
awk -F'\t' 'NR == 1 { $1 = ($1 == "left") ? "right" : "left" } { print $1 "\t" $2 }' \
    "$work/placed/regions.txt" > "$work/swapped.txt"
expect fail cell_outside 'cells outside' \
    flow/regions_check.py "$work/placed/routed.json" "$cases/probe_regions.tsv" "$work/swapped.txt"

# a region that constrains nothing
grep -v '^right' "$work/placed/regions.txt" > "$work/no_right.txt"
expect fail region_empty 'constrains no cell' \
    flow/regions_check.py "$work/placed/routed.json" "$cases/probe_regions.tsv" "$work/no_right.txt"

# a cell planted outside its region before routing is moved back in
expect pass planted_moved 'regions_check' \
    bash -c "flow/regions_check.py --moves '$work/planted/stdout.txt' '$work/planted/routed.json' \
        '$cases/probe_regions.tsv' '$work/planted/regions.txt' | tee /dev/stderr | grep -q 'regions_fix: moved u_left'"

# a run whose output has no summary of the repair fails the check
expect fail moves_missing 'no summary line' \
    flow/regions_check.py --moves "$work/placed.log" "$work/placed/routed.json" "$cases/probe_regions.tsv" "$work/placed/regions.txt"

# the same cell left outside (no repair) fails the check
expect fail planted_left 'cells outside' \
    flow/regions_check.py "$work/unrepaired/routed.json" "$cases/probe_regions.tsv" "$work/unrepaired/regions.txt"

# a prefix that selects no cell stops place and route
sed 's/u_right\./u_missing./' "$cases/probe_regions.tsv" > "$work/missing.tsv"
expect fail prefix_unmatched 'selects no fabric cell' \
    env PNR_REGIONS="$work/missing.tsv" PNR_TXE_CHECK=0 flow/pnr.sh "$work/probe.json" "$work/missing" 1

# a table that names no file stops place and route
expect fail table_missing 'is missing' \
    env PNR_REGIONS="$work/none.tsv" PNR_TXE_CHECK=0 flow/pnr.sh "$work/probe.json" "$work/none" 1

echo "regions selftest: $passed passed, $failed failed"
(( failed == 0 ))
