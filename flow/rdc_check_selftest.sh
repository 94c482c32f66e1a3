#!/usr/bin/env bash
# ============================================================================
# rdc_check_selftest.sh : crossing check against planted faults
# ============================================================================
# usage: flow/rdc_check_selftest.sh WORKDIR
set -euo pipefail

cd "$(dirname "$0")/.."
out=${1:-build/rdc_check_selftest}
rm -rf "$out"
mkdir -p "$out"
export TMPDIR=/tmp
case=tests/cases/rdc
listing=$case/rdc_case.rst
start=$SECONDS

# ---- synthesis of the case and its plants -------------------------------------
for plant in none unqualified binary push commit copy double; do
    yosys -q -l "$out/$plant.log" -p "
        read_verilog -sv $case/rdc_reset_cell.v $case/rdc_ack.v $case/rdc_case.v
        chparam -set PLANT \"$plant\" rdc_case
        synth_ecp5 -top rdc_case -json $out/$plant.json" \
        || { echo "FAIL  synthesis of $plant, see $out/$plant.log"; exit 2; }
done

# ---- listings with a planted fault -----------------------------------------------
sed 's/^``level_sync\[0\]``  /``level_sync[7]``  /' "$listing" > "$out/unmatched.rst"
grep -v '^``code\*``' "$listing" > "$out/unlisted.rst"
sed 's/^``pipe``            none     core/``pipe``            none     core    both   unused/' \
    "$listing" > "$out/unparsed.rst"
sed 's/^core   both         /core   async        /' "$listing" > "$out/class.rst"
sed 's/Section 10 allows either/The handshake allows either/' "$listing" > "$out/uncited.rst"

# ---- verdicts --------------------------------------------------------------------
status=0

run() {
    local name=$1 netlist=$2 table=$3
    python3 flow/rdc_check.py "$netlist" "$table" > "$out/$name.txt" 2>&1 && echo pass > "$out/$name.rc" \
        || echo fail > "$out/$name.rc"
}

expect() {
    local name=$1 verdict=$2 pattern=$3 what=$4
    if [[ $(cat "$out/$name.rc") != "$verdict" ]]; then
        echo "FAIL  $what: the check gave $(cat "$out/$name.rc"), $verdict expected"
        status=2
    elif ! grep -Eq "$pattern" "$out/$name.txt"; then
        echo "FAIL  $what: report lacks /$pattern/"
        status=2
    else
        echo "ok    $what"
    fi
}

run good        "$out/none.json"        "$listing"
run unqualified "$out/unqualified.json" "$listing"
run binary      "$out/binary.json"      "$listing"
run push        "$out/push.json"        "$listing"
run commit      "$out/commit.json"      "$listing"
run copy        "$out/copy.json"        "$listing"
run double      "$out/double.json"      "$listing"
run unmatched   "$out/none.json"        "$out/unmatched.rst"
run unlisted    "$out/none.json"        "$out/unlisted.rst"
run unparsed    "$out/none.json"        "$out/unparsed.rst"
run class       "$out/none.json"        "$out/class.rst"
run uncited     "$out/none.json"        "$out/uncited.rst"

expect good        pass "^rdc_check: PASS, 0 findings"                              "every protection of the case is found"
expect unqualified fail "^FAIL  line [0-9]+: setting.*qualifier not found"          "planted unqualified enable fails"
expect binary      fail "^FAIL  line [0-9]+: wr_pointer.*gray not found, one change" "planted binary pointer update fails"
expect push        fail "^FAIL  line [0-9]+: wr_pointer.*gray not found, push of .* not qualified" \
                                                                                     "planted push without rst_n fails"
expect commit      fail "^FAIL  line [0-9]+: .*two-step not found"                  "planted commit without rst_n fails"
expect copy        fail "^FAIL  line [0-9]+: staged_data.*two-step not found, through staged_copy" \
                                                                                     "planted write from a copy without commit fails"
expect double      fail "^FAIL  line [0-9]+: u_ack_[ab]\.ack.*single-flop not found, the row matches 2 flops" \
                                                                                     "planted second acknowledge flop fails"
expect unmatched   fail "^FAIL  line [0-9]+: level_sync\[7\] \(core\) matches no crossing" "row that matches nothing fails"
expect unlisted    fail "^FAIL  unlisted crossing: code"                            "unlisted crossing fails"
expect unparsed    fail "^FAIL  line [0-9]+: text outside the columns"              "listing line that cannot be parsed fails"
expect class       fail "^FAIL  line [0-9]+: reset core is asserted both by its cells, listed async" \
                                                                                     "reset listed with a wrong class fails"
expect uncited     fail "^FAIL  line [0-9]+: .*single-flop reason cites no section" "single-flop reason without its rule fails"

echo "rdc_check_selftest: $(( SECONDS - start )) s, $([[ $status == 0 ]] && echo PASS || echo FAIL)"
exit $status
