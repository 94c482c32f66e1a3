#!/usr/bin/env bash
# ============================================================================
# selftest.sh : petmodel round trip and failure cases
# ============================================================================
set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${BUILD_DIR:-$here/../build/model}
make -s -C "$here" BUILD_DIR="$build" || { echo "selftest: FAIL build"; exit 1; }
petmodel=$build/petmodel
work=$build/selftest
rm -rf "$work"
mkdir -p "$work"
cd "$work" || exit 1

failures=0
pass() { echo "selftest: pass $1"; }
fail() { echo "selftest: FAIL $1"; failures=$((failures + 1)); }

# must_fail NAME PATTERN COMMAND... : the command has to exit non-zero with
# PATTERN in its output, so a case cannot pass by failing for another reason
must_fail() {
    local name=$1 pattern=$2; shift 2
    if "$@" > "$name.log" 2>&1; then
        fail "$name (passed on a bad input)"
    elif grep -q -E -e "$pattern" "$name.log"; then
        pass "$name (rejected: $(grep -m1 -E -e "$pattern" "$name.log"))"
    else
        fail "$name (failed without '$pattern')"; cat "$name.log"
    fi
}

# flip FILE MARKER RECORD : bit 14 of record RECORD after marker MARKER of
# an expected list, both counted from 0
flip() {
    local tag value markers=-1 records=0
    while read -r tag value; do
        [ "$tag" = M ] && markers=$((markers + 1)) && records=0
        if [ "$tag" = R ]; then
            [ "$markers" -eq "$2" ] && [ "$records" -eq "$3" ] && value=$(printf '%016x' $((0x$value ^ 0x4000)))
            records=$((records + 1))
        fi
        echo "$tag $value"
    done < "$1"
}

# ----------------------------------------------------------------------------
# Tables and library
# ----------------------------------------------------------------------------
if "$build/link_tables" > link_tables.log; then pass "8b/10b tables and CRC"; else fail "8b/10b tables and CRC"; fi
cat link_tables.log

# every link reset must show in the stream: two words of 0101 after the
# release, while one word leaves a K28.5 cut after six bits whole
if "$build/reset_break" 2 > reset_break.log; then
    pass "link reset cuts all seen: $(tail -1 reset_break.log)"
else
    fail "link reset cuts"; cat reset_break.log
fi
must_fail reset_break_one_word "1 words of 0101, [0-9]+ cuts, [1-9][0-9]* without a break" "$build/reset_break" 1

"$petmodel" library --out library.hex > /dev/null || fail "library generation"
if cmp -s library.hex "$here/../tests/cases/library_slot.hex"; then
    pass "library matches tests/cases/library_slot.hex"
else
    fail "library differs from tests/cases/library_slot.hex"
fi

# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------
# T0 puts a 2^24 wrap of the coarse time inside the second segment
start=$((0x3FFFFFF000 - 4096 + 1024))
"$petmodel" stimulus --seed 11 --start "$start" --count 20480 --out stim.hex --truth truth.txt \
    --coincident 4 --edge-pulses 2048 --pileup 20 --burst > /dev/null || fail "stimulus generation"
"$petmodel" stimulus --seed 11 --start "$start" --count 20480 --out stim_again.hex \
    --coincident 4 --edge-pulses 2048 --pileup 20 --burst > /dev/null
if cmp -s stim.hex stim_again.hex; then pass "stimulus repeats for one seed"; else fail "stimulus not repeatable"; fi

"$petmodel" stimulus --seed 3 --count 256 --out small.hex > /dev/null
digest=$(sha256sum small.hex | cut -c1-16)
if [ "$digest" = "e341b7bafc0639e1" ]; then
    pass "stimulus of seed 3 matches its pinned digest"
else
    fail "stimulus of seed 3 has digest $digest"
fi

# ----------------------------------------------------------------------------
# Round trip: process, encode, check
# ----------------------------------------------------------------------------
segment() { echo "segment $((start + 2048 * $1)) 2048 $2 $3"; }
{
    echo "library 0 library.hex"
    echo "library 1 library.hex"
    echo "library 2 library.hex"
    echo "config 5 slot_a 1 slot_b 0 layer 00ff thr $(printf '120 %.0s' {1..8})$(printf '90 %.0s' {1..8}) rearm $(printf '40 %.0s' {1..16})"
    echo "config 7 slot_a 1 slot_b 2 layer aaaa"
    echo "seglen 2048"
    segment 0 0 00
    segment 1 5 00
    segment 3 5 10
    segment 4 7 00
    segment 5 0 00
    echo "core_reset"
    segment 7 0 11
    segment 8 5 00
    segment 9 7 00
} > config.txt

"$petmodel" process --stim stim.hex --config config.txt --out expected.txt --counters counters.txt > process.log \
    || fail "process"
"$petmodel" encode --expected expected.txt --out bits.txt > /dev/null || fail "encode"
if "$petmodel" check --stim stim.hex --config config.txt --link bits.txt > check.log 2>&1 &&
    grep -q "^check: 8 segments, [0-9]* records, 0 mismatches$" check.log; then
    pass "round trip: $(tail -1 check.log)"
else
    fail "round trip"; cat check.log
fi
if python3 "$here/test/crosscheck.py" stim.hex config.txt expected.txt > crosscheck.log 2>&1; then
    pass "second reading of the core rules: $(cat crosscheck.log)"
else
    fail "second reading of the core rules"; cat crosscheck.log
fi
if grep -q "backlog_high_water 48" counters.txt; then pass "burst reaches the backlog limit"; else fail "burst below the backlog limit"; fi

# ----------------------------------------------------------------------------
# Bad inputs, each of which the checker must reject
# ----------------------------------------------------------------------------
# one record bit flipped before encoding
count=0
while read -r tag value; do
    [ "$tag" = R ] && count=$((count + 1))
    [ "$tag" = R ] && [ "$count" -eq 40 ] && value=$(printf '%016x' $((0x$value ^ 0x4000)))
    echo "$tag $value"
done < expected.txt > flipped.txt
[ "$(diff expected.txt flipped.txt | grep -c '^>')" -eq 1 ] || fail "record flip did not change one line"
"$petmodel" encode --expected flipped.txt --out bits_flipped.txt > /dev/null
must_fail record_bit_flipped "record 3?[0-9]: link .*, model" "$petmodel" check --stim stim.hex --config config.txt --link bits_flipped.txt

must_fail crosscheck_flipped "[1-9][0-9]* differences" python3 "$here/test/crosscheck.py" stim.hex config.txt flipped.txt

# one line bit flipped inside the 30th frame's payload
frame_bit=$(awk '{ printf "%s", $0 }' bits.txt | grep -bo 1101101000 | sed -n 30p | cut -d: -f1)
awk -v position=$((frame_bit + 200)) '{
        line = $0; first = (NR - 1) * 64;
        if (position >= first && position < first + 64) {
            i = position - first + 1; bit = substr(line, i, 1) == "0" ? "1" : "0";
            line = substr(line, 1, i - 1) bit substr(line, i + 1) }
        print line }' bits.txt > bits_line_flip.txt
must_fail link_bit_flipped "discarded" "$petmodel" check --stim stim.hex --config config.txt --link bits_line_flip.txt

# a neutral data symbol swapped for another (D21.5 for D10.2) passes the
# 8b/10b checks and has to be caught by the CRC
awk '{ s = s $0 } END {
        for (i = 100; i * 10 < length(s); i++)
            if (substr(s, i * 10 + 1, 10) == "1010101010") {
                print substr(s, 1, i * 10) "0101010101" substr(s, i * 10 + 11); exit } }' bits.txt |
    fold -w 64 > bits_swapped.txt
must_fail crc_error "discarded: bad CRC" "$petmodel" check --stim stim.hex --config config.txt --link bits_swapped.txt

# one record missing, one record added
awk '/^R / && ++n == 100 { next } { print }' expected.txt > missing.txt
"$petmodel" encode --expected missing.txt --out bits_missing.txt > /dev/null
must_fail record_missing "missing, model" "$petmodel" check --stim stim.hex --config config.txt --link bits_missing.txt
awk '{ print } /^R / && ++n == 100 { print }' expected.txt > extra.txt
"$petmodel" encode --expected extra.txt --out bits_extra.txt > /dev/null
must_fail record_extra ": extra " "$petmodel" check --stim stim.hex --config config.txt --link bits_extra.txt

# a segment whose records went under another segment's marker
awk '/^M / && ++m == 3 { held = $0; next } /^M / && held != "" { print held; held = "" } { print }' \
    expected.txt > moved.txt
"$petmodel" encode --expected moved.txt --out bits_moved.txt > /dev/null
must_fail marker_moved "^check: 8 segments, [0-9]+ records, [1-9][0-9]* mismatches" "$petmodel" check --stim stim.hex --config config.txt --link bits_moved.txt

# empty stream, idle-only stream, stream cut inside a frame
: > empty.txt
must_fail empty_stream "empty link stream" "$petmodel" check --stim stim.hex --config config.txt --link empty.txt
: > nothing.txt
"$petmodel" encode --expected nothing.txt --out bits_idle.txt > /dev/null
must_fail idle_stream "empty link stream" "$petmodel" check --stim stim.hex --config config.txt --link bits_idle.txt
head -n 300 bits.txt > bits_cut.txt
must_fail cut_stream "not ended by /T/" "$petmodel" check --stim stim.hex --config config.txt --link bits_cut.txt

# a character other than 0 or 1
sed '5s/^./x/' bits.txt > bits_text.txt
must_fail unparsed_line "other than 0 or 1" "$petmodel" check --stim stim.hex --config config.txt --link bits_text.txt

# configuration 7 unknown to the checker
grep -v "^config 7" config.txt | grep -v " 7 00$" > config_no7.txt
must_fail unknown_config "unknown configuration 7" "$petmodel" check --stim stim.hex --config config_no7.txt --link bits.txt

# marker time outside the stimulus
"$petmodel" stimulus --seed 11 --start "$start" --count 16384 --out stim_short.hex > /dev/null
must_fail marker_outside "outside the stimulus" "$petmodel" check --stim stim_short.hex --config config.txt --link bits.txt

# segments replayed out of time order
{ grep -v "^segment" config.txt; segment 4 0 00; segment 1 0 00; } > config_order.txt
"$petmodel" process --stim stim.hex --config config_order.txt --out order.txt > /dev/null
"$petmodel" encode --expected order.txt --out bits_order.txt > /dev/null
must_fail marker_order "marker out of order" "$petmodel" check --stim stim.hex --config config_order.txt --link bits_order.txt

# the model itself refuses a segment outside its stimulus
echo "segment $((start + 20000)) 2048 0 00" > config_outside.txt
must_fail process_outside "outside the stimulus" "$petmodel" process --stim stim.hex --config config_outside.txt --out outside.txt

# ----------------------------------------------------------------------------
# Continuous source: one restart, then updates alone
# ----------------------------------------------------------------------------
{
    grep -v "^segment\|^core_reset" config.txt
    segment 0 0 00
    echo "stream $((start + 2048)) 6144"
    echo "update 0 5 00"
    echo "update 2048 7 04"
    echo "update 2600 0 00"
    echo "update 4096 5 08"
    echo "core_reset"
    echo "stream $((start + 10240)) 4096"
    echo "update 0 0 01"
    echo "update 2048 5 00"
    segment 7 7 00
} > stream.txt

"$petmodel" process --stim stim.hex --config stream.txt --out stream_expected.txt > stream_process.log \
    || { fail "process of a stream"; cat stream_process.log; }
"$petmodel" encode --expected stream_expected.txt --out stream_bits.txt > /dev/null || fail "encode of a stream"
if "$petmodel" check --stim stim.hex --config stream.txt --link stream_bits.txt > stream_check.log 2>&1 &&
    grep -q "^check: 8 segments, [0-9]* records, 0 mismatches$" stream_check.log; then
    pass "stream round trip: $(tail -1 stream_check.log)"
else
    fail "stream round trip"; cat stream_check.log
fi
restarts=$(awk '/^M / { print substr($2, 15, 1) }' stream_expected.txt | grep -c "[89a-f]")
if [ "$restarts" -eq 4 ]; then pass "stream markers: 4 of 8 with restart"; else fail "stream markers: $restarts with restart"; fi

# windows that straddle an update without restart are kept, not suppressed
if python3 "$here/test/crosscheck.py" stim.hex stream.txt stream_expected.txt > stream_crosscheck.log 2>&1 &&
    grep -q " 0 differences, [1-9][0-9]* windows across an update$" stream_crosscheck.log; then
    pass "second reading of a stream: $(cat stream_crosscheck.log)"
else
    fail "second reading of a stream"; cat stream_crosscheck.log
fi

# a wrong record whose window straddles the update at offset 2048
flip stream_expected.txt 2 1 > stream_flipped.txt
[ "$(diff stream_expected.txt stream_flipped.txt | grep -c '^>')" -eq 1 ] || fail "stream record flip did not change one line"
"$petmodel" encode --expected stream_flipped.txt --out stream_bits_flipped.txt > /dev/null
must_fail stream_record_flipped "segment 2 .* record 1: link .*, model" \
    "$petmodel" check --stim stim.hex --config stream.txt --link stream_bits_flipped.txt
must_fail crosscheck_stream_flipped "[1-9][0-9]* differences" \
    python3 "$here/test/crosscheck.py" stim.hex stream.txt stream_flipped.txt

# markers without restart need a stream directive to continue
grep -v "^stream\|^update" stream.txt > stream_missing.txt
must_fail stream_not_logged "segment 2 .*: marker 0*[0-9a-f]*04, model 0*[0-9a-f]*84" \
    "$petmodel" check --stim stim.hex --config stream_missing.txt --link stream_bits.txt

# updates closer than 64 samples
sed 's/^update 2600 /update 2050 /' stream.txt > stream_close.txt
must_fail process_update_spacing "at least 64 apart" \
    "$petmodel" process --stim stim.hex --config stream_close.txt --out close.txt

# ----------------------------------------------------------------------------
# Records cut by a core reset, frames cut short
# ----------------------------------------------------------------------------
# trim FILE MARKER KEEP [DROP] : keep the first KEEP records after marker
# MARKER and drop record DROP among them, all counted from 0
trim() {
    awk -v marker="$2" -v keep="$3" -v drop="${4:--1}" '
        /^M / { m++; n = 0 }
        /^R / && m - 1 == marker { i = n++; if (i >= keep || i == drop) next }
        { print }' "$1"
}

# the stream's last span before the core reset loses its tail
trim stream_expected.txt 4 20 > stream_reset.txt
"$petmodel" encode --expected stream_reset.txt --out stream_bits_reset.txt > /dev/null
if "$petmodel" check --stim stim.hex --config stream.txt --link stream_bits_reset.txt > reset_check.log 2>&1 &&
    grep -q "^check: 8 segments, [0-9]* records, 0 mismatches, [1-9][0-9]* cut, 0 aborted, 0 skipped$" reset_check.log; then
    pass "records cut by a core reset: $(tail -1 reset_check.log)"
else
    fail "records cut by a core reset"; cat reset_check.log
fi

# a frame cut short by the core reset, 2 of its records complete
trim expected.txt 4 20 > reset_cut.txt
"$build/cut_stream" reset_cut.txt bits_reset_cut.txt 4 16 20 > /dev/null || fail "cut_stream"
if "$petmodel" check --stim stim.hex --config config.txt --link bits_reset_cut.txt > reset_cut.log 2>&1 &&
    grep -q "^check: 8 segments, [0-9]* records, 0 mismatches, [1-9][0-9]* cut, 2 aborted, 2 skipped$" reset_cut.log; then
    pass "frame cut by a core reset: $(tail -1 reset_cut.log)"
else
    fail "frame cut by a core reset"; cat reset_cut.log
fi

# a frame cut short by a link reset: 2 records complete, 8 lost
"$build/cut_stream" expected.txt bits_link_cut.txt 1 8 20 > /dev/null || fail "cut_stream"
if "$petmodel" check --stim stim.hex --config config.txt --link bits_link_cut.txt --cut-frames > link_cut.log 2>&1 &&
    grep -q "^check: 8 segments, [0-9]* records, 0 mismatches, 0 cut, 2 aborted, 8 skipped$" link_cut.log; then
    pass "frame cut by a link reset: $(tail -1 link_cut.log)"
else
    fail "frame cut by a link reset"; cat link_cut.log
fi

# bad inputs: a gap before the reset, a cut frame without a reset or the
# option, a record lost outside the cut frame, nine records lost at it, a
# wrong aborted record, and a tail lost without a reset
trim stream_expected.txt 4 20 7 > stream_gap.txt
"$petmodel" encode --expected stream_gap.txt --out stream_bits_gap.txt > /dev/null
must_fail reset_not_prefix "segment 4 .* record 7: link .*, model" \
    "$petmodel" check --stim stim.hex --config stream.txt --link stream_bits_gap.txt

must_fail cut_frame_without_reset "discarded: frame cut short by a control symbol" \
    "$petmodel" check --stim stim.hex --config config.txt --link bits_link_cut.txt

trim expected.txt 1 1000 20 > skip_outside.txt
"$build/cut_stream" skip_outside.txt bits_skip_outside.txt 1 8 20 > /dev/null
must_fail skip_outside_cut "segment 1 .* record 20: link .*, model" \
    "$petmodel" check --stim stim.hex --config config.txt --link bits_skip_outside.txt --cut-frames

trim expected.txt 1 1000 16 > skip_nine.txt
"$build/cut_stream" skip_nine.txt bits_skip_nine.txt 1 8 20 > /dev/null
must_fail skip_over_eight "segment 1 .* record 10: link .*, model" \
    "$petmodel" check --stim stim.hex --config config.txt --link bits_skip_nine.txt --cut-frames

flip expected.txt 1 9 > aborted_flipped.txt
"$build/cut_stream" aborted_flipped.txt bits_aborted_flipped.txt 1 8 20 > /dev/null
must_fail aborted_record_wrong "aborted record 9: link .*, model" \
    "$petmodel" check --stim stim.hex --config config.txt --link bits_aborted_flipped.txt --cut-frames

trim expected.txt 3 60 > tail_lost.txt
"$petmodel" encode --expected tail_lost.txt --out bits_tail_lost.txt > /dev/null
must_fail tail_lost_without_reset "segment 3 .* record 60: missing, model" \
    "$petmodel" check --stim stim.hex --config config.txt --link bits_tail_lost.txt

# a link reset mid-frame moves the symbol grid by an odd number of bits:
# garbage bits, then the stream resumes at the next frame
realign() {
    python3 - "$1" "$2" "$3" <<'PY'
import sys
bits = ''.join(open(sys.argv[1]).read().split())
drop = int(sys.argv[3])
start_codes = ('1101101000', '0010010111')
comma_codes = ('0011111010', '1100000101')
first = min(bits.find(code) for code in comma_codes if bits.find(code) >= 0)
starts = [p for p in range(first, len(bits) - 10, 10) if bits[p:p + 10] in start_codes]
middle = len(starts) // 2
cut = starts[middle] + 10 * 30
resume = starts[middle + 1 + drop] - 50
spliced = bits[:cut] + '01' * 18 + '1' + bits[resume:]
open(sys.argv[2], 'w').write('\n'.join(spliced[i:i + 64] for i in range(0, len(spliced), 64)) + '\n')
PY
}
realign bits.txt bits_realign.txt 0
if "$petmodel" check --stim stim.hex --config config.txt --link bits_realign.txt --cut-frames > realign.log 2>&1 &&
    grep -q "symbol alignment moved 1 times" realign.log; then
    pass "link reset moves the symbol grid: $(tail -1 realign.log)"
else
    fail "link reset moves the symbol grid"; cat realign.log
fi
must_fail realign_without_option "comma off the symbol grid" \
    "$petmodel" check --stim stim.hex --config config.txt --link bits_realign.txt
realign bits.txt bits_realign_lost.txt 1
must_fail realign_frame_lost "mismatch|missing" \
    "$petmodel" check --stim stim.hex --config config.txt --link bits_realign_lost.txt --cut-frames

# a link reset cuts a marker frame on the wire; the link sends the marker
# again, which must pass, while a marker never sent again must not
remark() {
    python3 - "$1" "$2" "$3" <<'PY'
import sys
bits = ''.join(open(sys.argv[1]).read().split())
again = sys.argv[3] == 'again'
start_codes = ('1101101000', '0010010111')
comma_codes = ('0011111010', '1100000101')
first = min(bits.find(code) for code in comma_codes if bits.find(code) >= 0)
starts = [p for p in range(first, len(bits) - 20, 10) if bits[p:p + 10] in start_codes]
markers = [p for p in starts if bits[p + 10:p + 20] == '1011000101']
marker = markers[len(markers) // 2]
following = [p for p in starts if p > marker][0]
cut = marker + 10 * 5
resume = marker - 50 if again else following - 50
spliced = bits[:cut] + '01' * 18 + '1' + bits[resume:]
open(sys.argv[2], 'w').write('\n'.join(spliced[i:i + 64] for i in range(0, len(spliced), 64)) + '\n')
PY
}
remark bits.txt bits_marker_again.txt again
if "$petmodel" check --stim stim.hex --config config.txt --link bits_marker_again.txt --cut-frames > marker_again.log 2>&1 &&
    grep -q "marker sent again" marker_again.log; then
    pass "marker cut by a link reset and sent again: $(tail -1 marker_again.log)"
else
    fail "marker cut by a link reset and sent again"; cat marker_again.log
fi
remark bits.txt bits_marker_lost.txt lost
must_fail marker_not_sent_again "mismatch|missing|discarded" \
    "$petmodel" check --stim stim.hex --config config.txt --link bits_marker_lost.txt --cut-frames

# A link reset can abort a record frame before its /S/ reaches the wire.
# The stream then shows only the break (0101 and a comma off the grid), and
# the records are passed over there within RECORDS_ABORTED (--aborted).
# Mode "tail" loses a middle record frame at a break in the idle gap before
# it, "lead" the first record frame after a marker that follows a break, and
# "silent" the same frame as "tail" with no break.
unsent() {
    python3 - "$1" "$2" "$3" <<'PY'
import sys
bits = ''.join(open(sys.argv[1]).read().split())
mode = sys.argv[3]
start_codes = ('1101101000', '0010010111')
comma_codes = ('0011111010', '1100000101')
first = min(bits.find(code) for code in comma_codes if bits.find(code) >= 0)
starts = [p for p in range(first, len(bits) - 20, 10) if bits[p:p + 10] in start_codes]
marker = lambda p: bits[p + 10:p + 20] == '1011000101'
middle = len(starts) // 2
if mode == 'lead':
    m = next(i for i in range(middle, len(starts) - 2) if marker(starts[i]) and not marker(starts[i + 1]))
    lost = m + 1
else:
    lost = next(i for i in range(middle, len(starts) - 1) if not marker(starts[i]) and not marker(starts[i + 1]))
begin, end = starts[lost], starts[lost + 1]
symbols = 0
while bits[begin + 10 * symbols:begin + 10 * symbols + 10] != '1011101000' and \
        bits[begin + 10 * symbols:begin + 10 * symbols + 10] != '0100010111':
    symbols += 1
records = (symbols - 6) // 8
# resume on the comma of the disparity that the symbol before the lost /S/ leaves
before = bits[begin - 10:begin]
resume = next(p for p in range(end - 50, end, 10) if bits[p:p + 10] in comma_codes and bits[p:p + 10] != before)
if mode == 'lead':
    cut = starts[m] - 20
    spliced = bits[:cut] + '0101' + bits[cut:begin] + bits[resume:]
elif mode == 'tail':
    spliced = bits[:begin - 20] + '0101' + bits[begin - 20:begin] + bits[resume:]
else:
    spliced = bits[:begin] + bits[resume:]
open(sys.argv[2], 'w').write('\n'.join(spliced[i:i + 64] for i in range(0, len(spliced), 64)) + '\n')
print(records)
PY
}
lost=$(unsent bits.txt bits_unsent.txt tail)
if "$petmodel" check --stim stim.hex --config config.txt --link bits_unsent.txt --cut-frames --aborted "$lost" \
        > unsent.log 2>&1 &&
    grep -q "^check: aborted records within RECORDS_ABORTED: $lost records passed over, $lost of them at link breaks" unsent.log; then
    pass "$lost records aborted off the wire at a link break: $(tail -1 unsent.log)"
else
    fail "records aborted off the wire at a link break"; cat unsent.log
fi
lead=$(unsent bits.txt bits_unsent_lead.txt lead)
if "$petmodel" check --stim stim.hex --config config.txt --link bits_unsent_lead.txt --cut-frames --aborted "$lead" \
        > unsent_lead.log 2>&1 &&
    grep -q "^check: aborted records within RECORDS_ABORTED: $lead records passed over, $lead of them" unsent_lead.log; then
    pass "$lead records aborted off the wire after a marker sent again: $(tail -1 unsent_lead.log)"
else
    fail "records aborted off the wire after a marker sent again"; cat unsent_lead.log
fi
must_fail unsent_without_aborted "record [0-9]+: (link .*, model|missing)" \
    "$petmodel" check --stim stim.hex --config config.txt --link bits_unsent.txt --cut-frames
must_fail unsent_over_aborted "aborted records exceed RECORDS_ABORTED: $lost records passed over" \
    "$petmodel" check --stim stim.hex --config config.txt --link bits_unsent.txt --cut-frames --aborted $((lost - 1))
unsent bits.txt bits_unsent_silent.txt silent > /dev/null
must_fail unsent_without_break "record [0-9]+: (link .*, model|missing)" \
    "$petmodel" check --stim stim.hex --config config.txt --link bits_unsent_silent.txt --cut-frames --aborted "$lost"
must_fail aborted_needs_cut_frames "aborted needs --cut-frames" \
    "$petmodel" check --stim stim.hex --config config.txt --link bits_unsent.txt --aborted "$lost"

# ----------------------------------------------------------------------------
# Accounting against the counters read at the end
# ----------------------------------------------------------------------------
# counts FILE EXPECTED [NAME=VALUE...]: counters that match the expected list
# since its last core reset, with the given ones changed
counts() {
    python3 - "$@" <<'PY'
import sys
out, expected, changes = sys.argv[1], sys.argv[2], sys.argv[3:]
items = [line.split() for line in open(expected) if line.strip() and not line.startswith('#')]
first = max(i for i, (tag, value) in enumerate(items) if tag == 'M' and int(value, 16) & 0x40)
markers = sum(1 for tag, _ in items[first:] if tag == 'M')
records = sum(1 for tag, _ in items[first:] if tag == 'R')
values = {'MARKERS_SENT': markers, 'MARKERS_LOST': 0, 'SEGMENTS_REPLAYED': markers,
          'UPDATE_IGNORED_COUNT': 0, 'RECORDS_SENT': records, 'RECORDS_ABORTED': 0,
          'OVERRUN_COUNT': 0, 'REQUEST_COUNT': records, 'BUSY_COUNT': 0}
for change in changes:
    name, value = change.split('=')
    if value:
        values[name] = int(value)
    else:
        del values[name]
with open(out, 'w') as handle:
    for name, value in values.items():
        handle.write(f"{name} {value}\n")
PY
}
counts counts_good.txt expected.txt
if "$petmodel" check --stim stim.hex --config config.txt --link bits.txt --counts counts_good.txt > counts_good.log 2>&1 &&
    [ "$(grep -c '^check: accounting holds' counts_good.log)" -eq 5 ]; then
    pass "accounting of the round trip holds"
else
    fail "accounting of the round trip"; cat counts_good.log
fi
replayed=$(sed -n 's/^SEGMENTS_REPLAYED //p' counts_good.txt)
counts counts_lost.txt expected.txt SEGMENTS_REPLAYED=$((replayed + 1)) MARKERS_LOST=1
if "$petmodel" check --stim stim.hex --config config.txt --link bits.txt --counts counts_lost.txt > counts_lost.log 2>&1; then
    pass "a segment counted in MARKERS_LOST is accounted for"
else
    fail "a segment counted in MARKERS_LOST"; cat counts_lost.log
fi
counts counts_missing_segment.txt expected.txt SEGMENTS_REPLAYED=$((replayed + 1))
must_fail segment_without_count "accounting FAILS: .* markers received \\+ MARKERS_LOST 0" \
    "$petmodel" check --stim stim.hex --config config.txt --link bits.txt --counts counts_missing_segment.txt
requests=$(sed -n 's/^REQUEST_COUNT //p' counts_good.txt)
counts counts_missing_record.txt expected.txt REQUEST_COUNT=$((requests + 1))
must_fail record_without_count "accounting FAILS: .* REQUEST_COUNT $((requests + 1))" \
    "$petmodel" check --stim stim.hex --config config.txt --link bits.txt --counts counts_missing_record.txt
counts counts_short.txt expected.txt BUSY_COUNT=
must_fail counts_without_busy "has no BUSY_COUNT" \
    "$petmodel" check --stim stim.hex --config config.txt --link bits.txt --counts counts_short.txt

# a record removed after the last core reset, as if admission had rejected
# it: a mismatch without counts, an ordered subset charged to BUSY_COUNT with
# them, and a failure when no counter covers it
items=$(wc -l < expected.txt)
awk -v skip=$((items - 3)) 'NR != skip' expected.txt > expected_rejected.txt
[ "$(sed -n "$((items - 3))p" expected.txt | cut -c1)" = R ] || fail "the removed item is not a record"
"$petmodel" encode --expected expected_rejected.txt --out bits_rejected.txt > /dev/null || fail "encode"
must_fail rejected_without_counts "missing, model" \
    "$petmodel" check --stim stim.hex --config config.txt --link bits_rejected.txt
counts counts_rejected.txt expected_rejected.txt BUSY_COUNT=1
if "$petmodel" check --stim stim.hex --config config.txt --link bits_rejected.txt --counts counts_rejected.txt \
        > counts_rejected.log 2>&1 && grep -q "1 spans compared as subsets, 1 model records not received" counts_rejected.log; then
    pass "a rejected record is charged to BUSY_COUNT"
else
    fail "a rejected record charged to BUSY_COUNT"; cat counts_rejected.log
fi
counts counts_rejected_uncounted.txt expected_rejected.txt
must_fail rejected_uncounted "accounting FAILS: 1 spans compared as subsets" \
    "$petmodel" check --stim stim.hex --config config.txt --link bits_rejected.txt --counts counts_rejected_uncounted.txt

# ----------------------------------------------------------------------------
# Sample window: segment files, one segment with listed rejects, played spans
# ----------------------------------------------------------------------------
# segment_file STIM FIRST COUNT TIME FLAGS : samples FIRST to FIRST + COUNT - 1
# of a stimulus as a segment file starting at TIME
segment_file() {
    echo "// start $4 count $3"
    echo "// flags $5"
    grep -v "^//" "$1" | sed -n "$(($2 + 1)),$(($2 + $3))p"
}

segment_file stim.hex 2048 2048 $((start + 2048)) 20 > seg1.hex
{ grep -v "^segment\|^core_reset" config.txt; echo "segment $((start + 2048)) 2048 5 20"; } > config_seg1.txt
"$petmodel" process --stim stim.hex --config config_seg1.txt --out seg1_reference.txt > /dev/null || fail "process of segment 1"
if "$petmodel" process --stim seg1.hex --config config.txt --segment 5 --out seg1_expected.txt \
        --triggers seg1_triggers.txt > seg1.log 2>&1 && cmp -s seg1_expected.txt seg1_reference.txt &&
    grep -q "^process: 8 segment and stream directives of the configuration file not used$" seg1.log; then
    pass "one segment of a segment file: $(grep -c '^R' seg1_expected.txt) records as from the stimulus"
else
    fail "one segment of a segment file"; cat seg1.log
fi
must_fail segment_needs_flags "has no '// flags HH' line" \
    "$petmodel" process --stim stim.hex --config config.txt --segment 5 --out bad.txt
must_fail segment_unknown_config "configuration 9 is not defined" \
    "$petmodel" process --stim seg1.hex --config config.txt --segment 9 --out bad.txt
sed '2s/.*/\/\/ flags 2g/' seg1.hex > seg1_bad_flags.hex
must_fail segment_flags_line "flags line must read" \
    "$petmodel" process --stim seg1_bad_flags.hex --config config.txt --segment 5 --out bad.txt

# the stimulus generator writes a segment file of a test case
"$petmodel" stimulus --seed 14 --start 3000000 --count 2048 --coincident 2 --flags 20 --out case.hex > /dev/null \
    || fail "stimulus as a segment file"
if "$petmodel" process --stim case.hex --config config.txt --segment 7 --out case_expected.txt > case.log 2>&1 &&
    [ "$(sed -n 2p case.hex)" = "// flags 20" ] && grep -q "^M $(printf "%012x07e0" 3000000)$" case_expected.txt; then
    pass "stimulus --flags writes a segment file: $(grep -c '^R' case_expected.txt) records"
else
    fail "stimulus --flags"; cat case.log
fi
must_fail stimulus_flags_range "--flags needs 1 or 2 hex digits" \
    "$petmodel" stimulus --count 256 --flags 100 --out bad.hex

# every request admitted except one, listed by its sample time
read -r _ reject_time reject_request _ < <(grep "^T" seg1_triggers.txt | sed -n 3p)
reject_mask=$(printf '%x' $((0x$reject_request & -0x$reject_request)))
echo "$((0x$reject_time)) $reject_mask" > seg1_rejects.txt
if "$petmodel" process --stim seg1.hex --config config.txt --segment 5 --rejects seg1_rejects.txt \
        --out seg1_rejected.txt --triggers seg1_rejected_triggers.txt > seg1_rejected.log 2>&1 &&
    [ "$(diff seg1_expected.txt seg1_rejected.txt | grep -c '^<')" -eq 1 ] &&
    [ "$(diff seg1_expected.txt seg1_rejected.txt | grep -c '^>')" -eq 0 ] &&
    grep -q "^T $reject_time $reject_request $(printf '%04x' $((0x$reject_mask))) " seg1_rejected_triggers.txt; then
    pass "a listed reject removes one record: time $((0x$reject_time)) mask $reject_mask"
else
    fail "a listed reject"; cat seg1_rejected.log
fi
echo "$((0x$reject_time + 1)) 1" > seg1_rejects_bad.txt
must_fail reject_without_request "meets no request on channels 0001" \
    "$petmodel" process --stim seg1.hex --config config.txt --segment 5 --rejects seg1_rejects_bad.txt --out bad.txt

# A segment of another stimulus is played between segments 7 and 8, at the
# time of the dropped segment 6, so it lies before the span replayed ahead of it.
played_time=$((start + 2048 * 6))
"$petmodel" stimulus --seed 12 --count 1024 --out stim_other.hex > /dev/null
segment_file stim_other.hex 0 1024 5000 20 > played.hex
"$petmodel" stimulus --seed 13 --count 1024 --out stim_third.hex > /dev/null
segment_file stim_third.hex 0 1024 5000 20 > played_wrong.hex
{
    grep "^//" stim.hex
    grep -v "^//" stim.hex | sed -n "1,$((2048 * 6))p"
    grep -v "^//" played.hex
    grep -v "^//" stim.hex | sed -n "$((2048 * 6 + 1025)),\$p"
} > stim_with_played.hex
sed "s/^segment $((start + 2048 * 8)) /segment $played_time 1024 7 20\n&/" config.txt > config_played.txt
[ "$(grep -c "^segment $played_time 1024" config_played.txt)" -eq 1 ] || fail "played segment not placed in the configuration"
"$petmodel" process --stim stim_with_played.hex --config config_played.txt --out played_expected.txt > /dev/null \
    || fail "process with a played segment"
"$petmodel" encode --expected played_expected.txt --out played_bits.txt > /dev/null
echo "$played_time played.hex" > played_list.txt
if "$petmodel" check --stim stim.hex --config config.txt --link played_bits.txt --played played_list.txt \
        > played_check.log 2>&1 && grep -q "^check: 9 segments, [0-9]* records, 0 mismatches$" played_check.log; then
    pass "played segment from its segment file: $(tail -1 played_check.log)"
else
    fail "played segment from its segment file"; cat played_check.log
fi
must_fail played_not_listed "^check: 9 segments, [0-9]+ records, [1-9][0-9]* mismatches" \
    "$petmodel" check --stim stim.hex --config config.txt --link played_bits.txt
echo "$played_time played_wrong.hex" > played_list_wrong.txt
must_fail played_other_samples "segment 6 .* record [0-9]+: link .*, model" \
    "$petmodel" check --stim stim.hex --config config.txt --link played_bits.txt --played played_list_wrong.txt
echo "$((played_time + 16)) played.hex" > played_list_late.txt
must_fail played_without_marker "played segment at time $((played_time + 16)) of 1024 samples has no marker" \
    "$petmodel" check --stim stim.hex --config config.txt --link played_bits.txt --played played_list_late.txt
printf '%s played.hex\n%s played.hex\n' $played_time $played_time > played_list_twice.txt
must_fail played_listed_twice "second played segment at time" \
    "$petmodel" check --stim stim.hex --config config.txt --link played_bits.txt --played played_list_twice.txt
segment_file stim_other.hex 0 1000 5000 20 > played_short.hex
echo "$played_time played_short.hex" > played_list_short.txt
must_fail played_length "holds 1000 samples; a played segment has a multiple of 16" \
    "$petmodel" check --stim stim.hex --config config.txt --link played_bits.txt --played played_list_short.txt

# the marker identity with SEGMENTS_PLAYED
markers_after=$(counts counts_tmp.txt played_expected.txt && sed -n 's/^SEGMENTS_REPLAYED //p' counts_tmp.txt)
counts counts_played.txt played_expected.txt SEGMENTS_REPLAYED=$((markers_after - 1)) SEGMENTS_PLAYED=1
if "$petmodel" check --stim stim.hex --config config.txt --link played_bits.txt --played played_list.txt \
        --counts counts_played.txt > counts_played.log 2>&1 &&
    grep -q "^check: accounting holds: .* segments replayed $((markers_after - 1)) + segments played 1 - updates ignored 0" \
        counts_played.log; then
    pass "accounting with a played segment holds"
else
    fail "accounting with a played segment"; cat counts_played.log
fi
counts counts_played_zero.txt played_expected.txt SEGMENTS_REPLAYED=$((markers_after - 1)) SEGMENTS_PLAYED=0
must_fail played_not_counted "accounting FAILS: .* segments played 0" \
    "$petmodel" check --stim stim.hex --config config.txt --link played_bits.txt --played played_list.txt \
    --counts counts_played_zero.txt
counts counts_played_none.txt played_expected.txt SEGMENTS_REPLAYED=$((markers_after - 1))
must_fail played_needs_count "--played needs SEGMENTS_PLAYED" \
    "$petmodel" check --stim stim.hex --config config.txt --link played_bits.txt --played played_list.txt \
    --counts counts_played_none.txt

# ----------------------------------------------------------------------------
# Two crystal layers
# ----------------------------------------------------------------------------
"$petmodel" library --peaking 5.25 --out library_b.hex > /dev/null || fail "layer B library generation"
if cmp -s library_b.hex "$here/../tests/cases/library_slot_b.hex"; then
    pass "layer B library matches tests/cases/library_slot_b.hex"
else
    fail "layer B library differs from tests/cases/library_slot_b.hex"
fi
must_fail peaking_below_range "peaking time 3.45 outside the supported range" "$petmodel" library --peaking 3.45 --out bad.hex
must_fail peaking_above_range "peaking time 5.55 outside the supported range" "$petmodel" library --peaking 5.55 --out bad.hex
must_fail library_offset_range "--offset must be -128 to 127" "$petmodel" library --peaking 5.25 --offset 128 --out bad.hex
must_fail stimulus_peaking_range "peaking time 5.6 outside the supported range" \
    "$petmodel" stimulus --count 256 --out bad.hex --peaking-b 5.6 --layer-b 00ff
must_fail stimulus_layer_mask "--layer-b needs 1 to 4 hex digits" \
    "$petmodel" stimulus --count 256 --out bad.hex --peaking-b 5.25 --layer-b 1ffff

# peak span and coefficients at both ends of the range, and a shape beyond each
for peaking in 3.5 5.5; do
    if "$build/layer_sweep" span $peaking > span_$peaking.log; then
        pass "peak span of peaking $peaking: $(grep -c 'threshold .* 0 rise after m, 0 without' span_$peaking.log) thresholds without a rise after m"
    else
        fail "peak span of peaking $peaking"; cat span_$peaking.log
    fi
done
must_fail span_beyond_range "threshold 1, [0-9]+ pulses, [1-9][0-9]* rise after m" "$build/layer_sweep" span 5.75
must_fail coefficient_beyond_range "FAIL coefficient 1337[0-9][0-9] above 131071" "$build/layer_sweep" span 3.0

# quality against the residual, and a 10 % pile-up above every clean pulse
for peaking in 4.5 5.25; do
    if "$build/layer_sweep" quality $peaking > quality_$peaking.log; then
        pass "quality of peaking $peaking: $(tail -1 quality_$peaking.log | sed 's/^layer_sweep: quality pass, //')"
    else
        fail "quality of peaking $peaking"; cat quality_$peaking.log
    fi
done
must_fail quality_old_formula "quality FAIL" "$build/layer_sweep" quality 4.5 --old-quality

# round trip with a library and an offset of its own on each layer
"$petmodel" library --offset 3 --out library_a3.hex > /dev/null || fail "layer A library with offset 3"
"$petmodel" stimulus --seed 5 --start 1000000 --count 12288 --out stim_layers.hex --peaking-b 5.25 --layer-b f0f0 \
    --coincident 8 --pileup 10 > /dev/null || fail "stimulus with two shapes"
layers() {
    echo "library 2 library_a3.hex"
    echo "library 3 library_b.hex"
    echo "config 5 slot_a 2 slot_b 3 layer f0f0 offset_a 3 offset_b $1"
    echo "config 6 slot_a 3 slot_b 2 layer 0f0f offset_a $1 offset_b 3"
    for i in 0 1 2 3 4 5; do echo "segment $((1000000 + 2048 * i)) 2048 $((5 + i % 2)) 00"; done
}
layers 48 > layers.txt
"$petmodel" process --stim stim_layers.hex --config layers.txt --out layers_expected.txt > /dev/null || fail "process of two layers"
"$petmodel" encode --expected layers_expected.txt --out layers_bits.txt > /dev/null
if "$petmodel" check --stim stim_layers.hex --config layers.txt --link layers_bits.txt > layers_check.log 2>&1 &&
    grep -q "^check: 6 segments, [1-9][0-9]* records, 0 mismatches$" layers_check.log; then
    pass "two-layer round trip: $(tail -1 layers_check.log)"
else
    fail "two-layer round trip"; cat layers_check.log
fi
if python3 "$here/test/crosscheck.py" stim_layers.hex layers.txt layers_expected.txt > layers_crosscheck.log 2>&1; then
    pass "second reading of two layers: $(cat layers_crosscheck.log)"
else
    fail "second reading of two layers"; cat layers_crosscheck.log
fi
layers 47 > layers_47.txt
must_fail layer_offset_wrong "record [0-9]+: link .*, model" \
    "$petmodel" check --stim stim_layers.hex --config layers_47.txt --link layers_bits.txt
layers 128 > layers_128.txt
must_fail config_offset_range "offset_b must be -128 to 127" \
    "$petmodel" check --stim stim_layers.hex --config layers_128.txt --link layers_bits.txt

# slot 3 reloaded between configurations 6 and 7, both of which use it
"$petmodel" library --peaking 4.75 --out library_c.hex > /dev/null || fail "library of peaking 4.75"
{
    echo "library 3 library_b.hex"
    echo "library 4 library_b.hex"
    echo "config 5 slot_a 2 slot_b 3 layer f0f0 offset_a 3 offset_b 48"
    echo "config 6 slot_a 2 slot_b 4 layer f0f0 offset_a 3 offset_b 48"
    echo "config 7 slot_a 2 slot_b 3 layer f0f0 offset_a 3 offset_b 48"
    echo "library 2 library_a3.hex"
    for i in 0 1 2 3 4 5; do echo "segment $((1000000 + 2048 * i)) 2048 $((5 + i / 2)) 00"; done
} > reload.txt
echo "$((1000000 + 2048 * 4)) 3 library_c.hex  # answered during segment 3" > reload_loads.txt
"$petmodel" process --stim stim_layers.hex --config reload.txt --loads reload_loads.txt --out reload_expected.txt \
    > /dev/null || fail "process with a slot reloaded"
"$petmodel" encode --expected reload_expected.txt --out reload_bits.txt > /dev/null
if "$petmodel" check --stim stim_layers.hex --config reload.txt --loads reload_loads.txt --link reload_bits.txt \
        > reload_check.log 2>&1 && grep -q "^check: 6 segments, [1-9][0-9]* records, 0 mismatches$" reload_check.log; then
    pass "slot reloaded between configurations: $(tail -1 reload_check.log)"
else
    fail "slot reloaded between configurations"; cat reload_check.log
fi
must_fail reload_without_loads "segment [45] .* record [0-9]+: link .*, model" \
    "$petmodel" check --stim stim_layers.hex --config reload.txt --link reload_bits.txt
echo "$((1000000 + 2048 * 1)) 3 library_c.hex" > reload_early.txt
must_fail reload_too_early "segment 1 .* record [0-9]+: link .*, model" \
    "$petmodel" check --stim stim_layers.hex --config reload.txt --loads reload_early.txt --link reload_bits.txt
load_line() { echo "$1" > bad_loads.txt; must_fail "$2" "$3" \
    "$petmodel" check --stim stim_layers.hex --config reload.txt --loads bad_loads.txt --link reload_bits.txt; }
load_line "1008192 8 library_c.hex" load_slot_range "library slot must be 0 to 7"
load_line "1008192 3" load_fields "expected: TIME SLOT FILE"
load_line "10o8192 3 library_c.hex" load_time_text "bad number '10o8192'"
load_line "1008192 3 no_such.hex" load_file_missing "cannot read library file"
printf '1008192 3 library_c.hex\n1004096 4 library_c.hex\n' > bad_loads.txt
must_fail load_order "load time before that of the previous load" \
    "$petmodel" check --stim stim_layers.hex --config reload.txt --loads bad_loads.txt --link reload_bits.txt

echo "selftest: $failures failures"
[ "$failures" -eq 0 ]
