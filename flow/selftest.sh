#!/usr/bin/env bash
# ============================================================================
# selftest.sh : flow checks against good and bad inputs
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
cases=tests/cases
work=build/top/selftest
rm -rf "$work" && mkdir -p "$work"
passed=0; failed=0

source flow/expect.sh

# chip rules
expect pass rules_good          ''                                       flow/chip_rules.sh $cases/chip_rules/good
expect fail rules_ifdef         'ifdef in chip RTL'                      flow/chip_rules.sh $cases/chip_rules/bad_ifdef
expect fail rules_primitive     'ECP5 primitive DP16KD'                  flow/chip_rules.sh $cases/chip_rules/bad_primitive
expect fail rules_generate      'target-dependent name TARGET_FPGA'      flow/chip_rules.sh $cases/chip_rules/bad_generate
expect fail rules_common        'cdc_sync2.v:.*ifdef in chip RTL'        flow/chip_rules.sh $cases/chip_rules/good lib/fpga lib/behav $cases/chip_rules/bad_common
expect fail rules_ports         'cell_sram_2p: ports differ'             flow/chip_rules.sh $cases/chip_rules/good $cases/chip_rules/bad_ports/fpga lib/behav

# report parser, bad reports derived from the good one
good=$cases/report/good.json
derive() {
    python3 - "$good" "$work/$1.json" "$2" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
exec(sys.argv[3])
json.dump(report, open(sys.argv[2], "w"))
PY
}
derive no_fmax        'del report["fmax"]'
derive empty_fmax     'report["fmax"] = {}'
derive no_util        'del report["utilization"]'
derive missed_clock   'report["fmax"]["sys_clk"]["achieved"] = 78.2'
derive over_device    'report["utilization"]["DP16KD"]["used"] = 212'
derive missing_cell   'del report["utilization"]["MULT18X18D"]'
derive bad_entry      'report["fmax"]["sys_clk"] = {"achieved": "n/a"}'
printf '{"fmax": {' > "$work/truncated.json"

expect pass report_good         ''                                       flow/report.py $good
expect pass report_pack_good    ''                                       flow/report.py --pack-only $work/no_fmax.json
expect fail report_no_fmax      'no fmax section'                        flow/report.py $work/no_fmax.json
expect fail report_empty_fmax   'no fmax section'                        flow/report.py $work/empty_fmax.json
expect pass report_clocks       ''                                       flow/report.py --require core_clk,sys_clk $good
expect fail report_no_clock     'no clock clk_link'                      flow/report.py --require sys_clk,clk_link $good
expect fail report_no_util      'no utilization section'                 flow/report.py $work/no_util.json
expect fail report_missed       'MISSED'                                 flow/report.py $work/missed_clock.json
expect fail report_over         'OVER DEVICE'                            flow/report.py $work/over_device.json
expect fail report_missing_cell 'no MULT18X18D entry'                    flow/report.py $work/missing_cell.json
expect fail report_bad_entry    'unparsed fmax entry'                    flow/report.py $work/bad_entry.json
expect fail report_truncated    'cannot read'                            flow/report.py $work/truncated.json
expect fail report_no_file      'cannot read'                            flow/report.py $work/absent.json

# file lists
printf 'rtl/common/cdc_sync2.v\nrtl/common/absent.v\n' > "$work/files_missing.f"
expect fail filelist_missing    'absent.v of'                            flow/filelist.sh "$work/files_missing.f"
expect fail filelist_no_list    'no list'                                flow/filelist.sh no_such_list
expect pass filelist_libs       ''                                       flow/filelist.sh fpga_lib behav_lib

# shipped library, one coefficient changed
sed '100s/.*/00001/' tests/cases/library_slot.hex > "$work/library_bad.hex"
expect pass library_good        ''                                       flow/library_check.sh
expect fail library_changed     'differs from petmodel library'          flow/library_check.sh "$work/library_bad.hex"

# host script against its checker configuration; the script changes
# SEG_LENGTH while recording, so the lengths come from the testbench's log
top=$cases/top/config_change
seg_lengths=$(sed -n 's/^seg_lengths *//p' $top/scenario)
scenario() { flow/scenario_check.py "$1" $top/config --lengths $seg_lengths; }
sed 's/006400c8/00640078/g' $top/host.cmd > "$work/host_threshold.cmd"
sed 's/^write 0009 00000023$/write 0009 00000033/' $top/host.cmd > "$work/host_slot.cmd"
sed 's/^write 0007 00000003$/write 0007 00000007/' $top/host.cmd > "$work/host_commit.cmd"
sed 's/^write 0006 00000040$/write 0006 00000100/' $top/host.cmd > "$work/host_length.cmd"
expect pass scenario_good       ''                                       scenario $top/host.cmd
expect fail scenario_threshold  'configuration 2 thr'                    scenario "$work/host_threshold.cmd"
expect fail scenario_slot       'configuration 2 slot_b'                 scenario "$work/host_slot.cmd"
expect fail scenario_commit     'configuration 7 is committed'           scenario "$work/host_commit.cmd"
expect fail scenario_length     'SEG_LENGTH written as \[128, 256\]'     scenario "$work/host_length.cmd"
expect fail scenario_unlogged   'SEG_LENGTH written as \[64, 128\], seglen' flow/scenario_check.py $top/host.cmd $top/config
expect fail scenario_listed     'logged lengths listed \[64\]'            flow/scenario_check.py $top/host.cmd $top/config --lengths 64=1

# LAYER_OFFSET against the layer offsets of a configuration, O_A negative
thresholds="thr$(printf ' 90%.0s' {1..16}) rearm$(printf ' 40%.0s' {1..16})"
{ sed "s|^library \([0-7]\) \.\./\.\./|library \1 $PWD/$cases/|" $top/config
  echo "config 4 slot_a 2 slot_b 2 layer 0 offset_a -2 offset_b 48 $thresholds"; } > "$work/config_offset.txt"
{ cat $top/host.cmd; printf 'write 0110 000030fe\nwrite 0007 00000004\n'; } > "$work/host_offset.cmd"
sed 's/^write 0110 000030fe$/write 0110 000020fe/' "$work/host_offset.cmd" > "$work/host_offset_b.cmd"
offsets() { flow/scenario_check.py "$1" "$work/config_offset.txt" --lengths $seg_lengths; }
expect pass scenario_offset     ''                                       offsets "$work/host_offset.cmd"
expect fail scenario_offset_b   'configuration 4 offset_b is 32'         offsets "$work/host_offset_b.cmd"

# segment lengths from the testbench's log, a wrong length planted
petmodel=build/model/petmodel
lengths=$work/lengths
mkdir -p "$lengths"
library=$(pwd)/$cases/library_slot.hex
printf 'library 0 %s\nlibrary 1 %s\nseglen 64\n' "$library" "$library" > "$lengths/check.txt"
{ cat "$lengths/check.txt"; printf 'segment %s 0 00\n' '0 64' '64 128' '192 64' '256 128' '384 64'; } > "$lengths/process.txt"
printf '%s\n' '0 64' '64 128' '192 64' '256 128' '384 64' > "$lengths/segments.txt"
sed 's/^256 128$/256 64/' "$lengths/segments.txt" > "$lengths/planted.txt"
sed '/^192 64$/d' "$lengths/segments.txt" > "$lengths/missing.txt"
$petmodel stimulus --count 600 --seed 23 --rate 400000 --out "$lengths/stim.hex" > /dev/null \
    && $petmodel process --stim "$lengths/stim.hex" --config "$lengths/process.txt" --out "$lengths/expected.txt" > /dev/null \
    && $petmodel encode --expected "$lengths/expected.txt" --out "$lengths/link.bits" > /dev/null
check_lengths() {
    $petmodel check --stim "$lengths/stim.hex" --config "$lengths/check.txt" --link "$lengths/link.bits" "$@"
}
expect pass lengths_good        ''                                       check_lengths --lengths "$lengths/segments.txt"
expect fail lengths_planted     'record [0-9]*: extra'                   check_lengths --lengths "$lengths/planted.txt"
expect fail lengths_missing     'no length in'                           check_lengths --lengths "$lengths/missing.txt"
expect fail lengths_seglen      'record [0-9]*: extra'                   check_lengths
expect pass length_rules_good   ''                                       flow/length_check.py "$work/lengths_good.log" 64=3 128=2
expect fail length_rules_short  'checked too rarely'                     flow/length_check.py "$work/lengths_good.log" 64=3 128=3
expect fail length_rules_absent 'checked too rarely'                     flow/length_check.py "$work/lengths_good.log" 64=3 256=1
expect fail length_rules_none   'asks for no segment'                    flow/length_check.py "$work/lengths_good.log" 64=0
expect fail length_rules_no_log 'cannot read'                            flow/length_check.py "$work/absent.log" 64=1

# trace dumps against the link items and the model, wrong entries planted
trace=$cases/trace_check
plant() {
    python3 - "$trace/trace.txt" "$work/trace_$1.txt" "$2" <<'PY'
import sys
lines = open(sys.argv[1]).read().splitlines()
starts = [number for number, line in enumerate(lines) if line.startswith("dump ")]

def entry(dump, kind, nth, requests=True):
    """line of the nth entry of a dump with type kind (1 ACT with requests, or
    without them when requests is False, 2 RECORD)"""
    found = []
    for number in range(starts[dump], len(lines)):
        words = lines[number].split()
        if words[0] == "end":
            break
        if words[0] == "entry":
            value = int(words[2], 16) << 64 | int(words[3], 16) << 32 | int(words[4], 16)
            if value >> 70 == kind and (kind != 1 or bool((value >> 32) & 0xFFFF) == requests):
                found.append(number)
    return found[nth]

def flip(number, bit):
    words = lines[number].split()
    value = (int(words[2], 16) << 64 | int(words[3], 16) << 32 | int(words[4], 16)) ^ (1 << bit)
    lines[number] = "entry %s %08x %08x %08x" % (words[1], value >> 64, (value >> 32) & 0xFFFFFFFF,
                                                value & 0xFFFFFFFF)

def status(dump, change):
    number = starts[dump] + 2
    lines[number] = "status %08x" % change(int(lines[number].split()[1], 16))

exec(sys.argv[3])
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
PY
}
plant record     'flip(entry(2, 2, 3), 40)'
plant act        'flip(entry(1, 1, 2), 35)'
plant short      'status(0, lambda word: word - 0x10); del lines[starts[1] - 2]'
plant condition  'status(2, lambda word: word + 0x10000)'
plant wrapped    'status(0, lambda word: word | 0x8)'
plant no_end     'del lines[len(lines) - 1]'
check_trace() { flow/trace_check.py --dumps 5 "${@:2}" "$1" $trace/received.txt $trace/triggers.txt; }

expect pass trace_good          ''                                       check_trace $trace/trace.txt
expect fail trace_record        'matching records and markers'           check_trace $work/trace_record.txt
expect fail trace_act           'no model alignment passes it'           check_trace $work/trace_act.txt
expect fail trace_short         'entries follow the condition entry'     check_trace $work/trace_short.txt
expect fail trace_condition     'does not meet condition kind 3'         check_trace $work/trace_condition.txt
expect fail trace_wrapped       'wrapped is 1'                           check_trace $work/trace_wrapped.txt
expect fail trace_no_end        'has no end line'                        check_trace $work/trace_no_end.txt
expect fail trace_no_file       'cannot read'                            check_trace $work/absent.txt

# trace dumps against the logged trace capture inputs, wrong fields and inputs planted
plant busy       'flip(entry(1, 1, 1), 13)'
plant backlog    'flip(entry(1, 1, 1), 7)'
plant quiet      'flip(entry(0, 1, 2, False), 49)'
plant cycle      'flip(entry(2, 2, 1), 65)'
plant middle     'lines[starts[0]] = "dump middle"'
plant corner     'lines[starts[4]] = "dump middle"'
plant_inputs() {
    python3 - "$trace/activity.txt" "$work/activity_$1.txt" "$2" <<'PY'
import sys
lines = open(sys.argv[1]).read().splitlines()
arms = [number for number, line in enumerate(lines) if line.split()[:4:3] == ["C", "A"]]

def after(arm, test):
    """line of the first logged cycle after the nth arming that passes test"""
    return next(number for number in range(arms[arm] + 1, len(lines)) if test(lines[number].split()))

def field(number, position, text):
    words = lines[number].split()
    words[position] = text
    lines[number] = " ".join(words)

exec(sys.argv[3])
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
PY
}
plant_inputs first   'number = after(2, lambda words: words[8] == "01"); field(number, 9, "%016x" % (int(lines[number].split()[9], 16) & ~(0xFFFF << 14)))'
plant_inputs disarm  'field(after(0, lambda words: words[2] == "0"), 2, "1")'
plant_inputs armings 'field(arms[3], 3, "-")'
plant_inputs no_end  'del lines[len(lines) - 1]'
plant_inputs garbled 'field(after(1, lambda words: True), 7, "zz")'
inputs_trace() { check_trace "$1" --activity "${2:-$trace/activity.txt}"; }

expect pass inputs_rules_unit   ''                                       python3 -m pytest -q -p no:cacheprovider tests/flow

expect pass inputs_good         ''                                       inputs_trace $trace/trace.txt
expect fail inputs_busy         'engines busy'                           inputs_trace $work/trace_busy.txt
expect fail inputs_backlog      'BL '                                    inputs_trace $work/trace_backlog.txt
expect fail trace_backlog_model 'BL [0-9]*, the model gives'             check_trace $work/trace_backlog.txt
expect fail inputs_quiet        'where the engines-busy set does not'    inputs_trace $work/trace_quiet.txt
expect fail inputs_uncovered    'no ACT entry holds that cycle'          inputs_trace $work/trace_quiet.txt
expect fail inputs_rules        'the rules of trace capture give'        inputs_trace $work/trace_cycle.txt
expect fail inputs_middle_log   'proven first only against the probe'    check_trace $work/trace_middle.txt
expect fail inputs_middle_none  'none meets a neighbouring condition'    inputs_trace $work/trace_corner.txt
expect fail inputs_first        'is the first that meets condition kind 3' inputs_trace $trace/trace.txt $work/activity_first.txt
expect fail inputs_disarm       'the design disarms the trace in cycle'  inputs_trace $trace/trace.txt $work/activity_disarm.txt
expect fail inputs_armings      'armings ended by done or stop'          inputs_trace $trace/trace.txt $work/activity_armings.txt
expect fail inputs_no_end       'has no END line'                        inputs_trace $trace/trace.txt $work/activity_no_end.txt
expect fail inputs_garbled      'unparsed line'                          inputs_trace $trace/trace.txt $work/activity_garbled.txt
expect fail inputs_no_file      'cannot read'                            inputs_trace $trace/trace.txt $work/absent.txt

# writes under 'expect_status any', allowed only outside the configuration
{ cat $top/host.cmd; printf 'expect_status any\nwrite 0202 00000001\n'; } > "$work/host_any_free.cmd"
{ cat $top/host.cmd; printf 'expect_status any\nwrite 0101 00000001\n'; } > "$work/host_any_threshold.cmd"
expect pass scenario_any_free   ''                                       scenario "$work/host_any_free.cmd"
expect fail scenario_any_thr    'leaves the configuration unknown'       scenario "$work/host_any_threshold.cmd"

# written values against their ranges, out-of-range values allowed only on
# the word that the script expects to fail
{ cat $top/host.cmd; printf 'write 0101 00321000\n'; } > "$work/host_range_threshold.cmd"
{ cat $top/host.cmd; printf 'expect_status 01 0\nwrite 0101 00321000\n'; } > "$work/host_range_refused.cmd"
{ cat $top/host.cmd; printf 'write 0006 00000048\n'; } > "$work/host_range_length.cmd"
{ cat $top/host.cmd; printf 'expect_status 01 1\nwrite_burst 0013 0000000a 00000007\n'; } > "$work/host_range_burst.cmd"
{ cat $top/host.cmd; printf 'expect_status 01 1\nwrite_burst 0013 00000007 0000000a\n'; } > "$work/host_range_done.cmd"
{ cat $top/host.cmd; printf 'expect_status any\nwrite 000e 00000005\n'; } > "$work/host_range_any.cmd"
expect fail scenario_range_thr  'THRESHOLD value 00321000 is outside'    scenario "$work/host_range_threshold.cmd"
expect pass scenario_range_ref  ''                                       scenario "$work/host_range_refused.cmd"
expect fail scenario_range_len  'SEG_LENGTH value 00000048 is outside'   scenario "$work/host_range_length.cmd"
expect pass scenario_range_bur  ''                                       scenario "$work/host_range_burst.cmd"
expect fail scenario_range_done 'SYNC_LOG2P value 00000007 is outside'   scenario "$work/host_range_done.cmd"
expect fail scenario_range_any  'ADC_SPI_COMMAND value 00000005'         scenario "$work/host_range_any.cmd"

# register-map scripts, a wrong counter rule, a held write left unknown and
# events raised out of order
sed 's/cleared and the increment is lost/cleared and the increment counts/' doc/interface.rst > "$work/interface_counter.rst"
{ cat $top/host.cmd; printf 'expect_status any\nwrite_held 0100 003c0078 11 1\n'; } > "$work/host_held.cmd"
cp -r $cases/top/regmap_timed "$work/regmap_swapped"
printf '1 0 preload_counters 0\n2 0 frame_error_a 8\n3 0 counter_write 4\n' > "$work/regmap_swapped/events"
expect pass regmap_scripts      ''                                       python3 -m pytest -q -p no:cacheprovider tests/flow
expect fail regmap_counter_rule "is not 'the increment is lost'"         flow/regmap_script.py $cases/top/regmap_timed "$work/interface_counter.rst"
expect fail scenario_held       'never written again'                    scenario "$work/host_held.cmd"
expect fail regmap_event_order  'in this order'                          flow/regmap_script.py "$work/regmap_swapped"

# writes cut by a host reset, allowed only outside the configuration
{ cat $top/host.cmd; printf 'cut_write 0202 00000001\ncut_read 0000 2\n'; } > "$work/host_cut_free.cmd"
{ cat $top/host.cmd; printf 'cut_write 0101 00000001\n'; } > "$work/host_cut_threshold.cmd"
expect pass scenario_cut_free   ''                                       scenario "$work/host_cut_free.cmd"
expect fail scenario_cut_thr    'cut by a host reset'                    scenario "$work/host_cut_threshold.cmd"

# counters read over USB against the testbench and the checker
counters=$cases/counters
rules="SEGMENTS_DROPPED=tb SEGMENTS_REPLAYED=tb RECORDS_SENT=records MARKERS_SENT=segments RECORDS_ABORTED=skipped"
sed 's/^usb_host_model: report RECORDS_ABORTED 5$/usb_host_model: report RECORDS_ABORTED 4/' $counters/sim.log > "$work/aborted_sim.log"
sed '/report SEGMENTS_DROPPED/d' $counters/sim.log > "$work/unread_sim.log"
sed '/expect SEGMENTS_DROPPED/d' $counters/sim.log > "$work/no_expect_sim.log"
sed 's/^check:/summary:/' $counters/check.log > "$work/no_summary_check.log"
expect pass counters_good       ''                                       tb/counter_check.py $counters/sim.log $counters/check.log $rules
expect fail counters_aborted    'RECORDS_ABORTED read 4, expected 5'     tb/counter_check.py "$work/aborted_sim.log" $counters/check.log $rules
expect fail counters_unread     'was not read'                           tb/counter_check.py "$work/unread_sim.log" $counters/check.log $rules
expect fail counters_no_expect  'no expected value'                      tb/counter_check.py "$work/no_expect_sim.log" $counters/check.log $rules
expect fail counters_no_summary 'no summary line'                        tb/counter_check.py $counters/sim.log "$work/no_summary_check.log" $rules
expect fail counters_bad_rule   'unknown source'                         tb/counter_check.py $counters/sim.log $counters/check.log SEGMENTS_DROPPED=model

# layer bits, phases and amplitudes of received records, faults planted by the fixture script
layers=$work/layer_check
python3 $cases/layer_check/fixtures.py "$layers"
check_layers() {
    flow/layer_check.py --config "$layers/$1/config" --received "$layers/$1/received.txt" --truth "$layers/$1/truth.txt" \
        --stimulus "$(cat "$layers/$1/stimulus" 2>/dev/null)" --loads "$layers/$1/loads.txt" --after-reset 20 --both-layers
}
expect pass layers_good         ''                                       check_layers good
expect fail layers_swapped      'layer bit other than LAYER_SELECT'      check_layers swapped
expect fail layers_library      'mean time error'                        check_layers library
expect fail layers_zero         'records with amplitude 0 in'            check_layers zero
expect fail layers_offset       'was generated for 48'                   check_layers offset
expect fail layers_unlogged     'slot never loaded'                      check_layers unlogged
expect fail layers_garbled      'unparsed line'                          check_layers garbled
expect fail layers_no_file      'cannot read'                            check_layers absent

# full-size report scripts on small netlists, reports and logs
fixtures=$work/full_report
python3 $cases/full_report/fixtures.py "$fixtures"
sed 's/^Speed bridge  /Speed buffers /' doc/spec/01_overview.rst > "$work/overview_renamed.rst"
expect pass units_good          ''                                       flow/unit_util.py "$fixtures/hierarchy.json"
expect fail units_renamed       "unit 'Speed bridge' is not in"          flow/unit_util.py --estimates "$work/overview_renamed.rst" "$fixtures/hierarchy.json"
expect fail units_flat          'synthesize with -noflatten'             flow/unit_util.py "$fixtures/netlist.json"
expect fail units_no_top        'no module'                              flow/unit_util.py --top other "$fixtures/hierarchy.json"
expect pass placement_good      ''                                       flow/placement_units.py "$fixtures/routed.json" "$work/units.png"
expect fail placement_unrouted  'no cell carries a NEXTPNR_BEL'          flow/placement_units.py "$fixtures/netlist.json" "$work/units.png"
expect pass paths_good          ''                                       flow/worst_paths.py "$fixtures/paths.json"
expect fail paths_no_clock      'no path for clock link'                 flow/worst_paths.py --clocks core,link "$fixtures/paths.json"

rated=$fixtures/rated
rated_variant() {
    mkdir -p "$work/$1" && cp "$rated/check.log" "$work/$1/" && sed "$2" "$rated/sim.log" > "$work/$1/sim.log"
}
rated_variant rated_rejects     's/^\(usb_host_model: show 0040\( [0-9a-f]*\)\{40\}\) 00000000/\1 00000003/'
rated_variant rated_no_counters '/show 0040/d'
rated_variant rated_no_monitor  '/link window/d'
rated_variant rated_short_link  's/items 10800/items 10000/'
rated_variant rated_frames      's/markers 105 record/markers 104 record/'
expect pass rated_good          ''                                       flow/rated_report.py --json-out "$work/rated.json" "$rated"
expect fail rated_rejects       'rated_report: FAIL'                     flow/rated_report.py "$work/rated_rejects"
expect fail rated_no_counters   'not read over USB: 0x0040'              flow/rated_report.py "$work/rated_no_counters"
expect fail rated_no_monitor    "no load_monitor 'link'"                 flow/rated_report.py "$work/rated_no_monitor"
expect fail rated_short_link    'rated_report: FAIL'                     flow/rated_report.py "$work/rated_short_link"
expect fail rated_frames        'rated_report: FAIL'                     flow/rated_report.py "$work/rated_frames"
expect fail rated_no_run        'cannot read'                            flow/rated_report.py "$work/absent"

# snapshot words against the stimulus, on the reads of a window_read run
snapshot=$cases/snapshot_check
build/model/petmodel stimulus $(cat $snapshot/stimulus) --out "$work/snapshot_stim.hex" --truth "$work/snapshot_truth.txt" \
    > /dev/null
snapshot_plant() {
    python3 - "$snapshot/sim.log" "$work/snapshot_$1.txt" "$2" <<'PY'
import sys
lines = open(sys.argv[1]).read().splitlines()
polls = [number for number, line in enumerate(lines) if line.startswith("usb_host_model: show c3ff ")]
accepted = [number for number in polls if lines[number + 1] == "usb_host_model: show trailer 0 1"]
exec(sys.argv[3])
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
PY
}
snapshot_plant word      'lines[accepted[-1] + 4] = lines[accepted[-1] + 4].replace("show c000 01890192", "show c000 01890193")'
snapshot_plant stale     'lines[accepted[0]] = "usb_host_model: show c3ff 00000000"'
snapshot_plant no_refusal 'lines[polls[0]:accepted[0]] = []'
snapshot_plant refusal   'lines[accepted[-1]:accepted[-1] + 2] = ["usb_host_model: show c3ff 00000000", "usb_host_model: show trailer 1 0"]'
snapshot_plant trailer   'del lines[accepted[3] + 1]'
snapshot_plant flags     'lines[accepted[-1] + 2] = lines[accepted[-1] + 2].replace(" 08000033", " 08000013")'
snapshot_plant unknown   'lines[accepted[-1] + 4] = lines[accepted[-1] + 4].replace("show c000 01890192", "show c000 0189019x")'
check_snapshot() { flow/snapshot_check.py "$1" "$work/snapshot_stim.hex" "${2:-1}"; }

expect pass snapshot_good       ''                                       check_snapshot $snapshot/sim.log
expect fail snapshot_word       'word 0xc000 read 0x01890193'            check_snapshot "$work/snapshot_word.txt"
expect fail snapshot_stale      'word 0xc3ff read 0x00000000'            check_snapshot "$work/snapshot_stale.txt"
expect fail snapshot_no_refusal 'no read met the armed snapshot'         check_snapshot "$work/snapshot_no_refusal.txt"
expect fail snapshot_refusal    'refused after an accepted one'          check_snapshot "$work/snapshot_refusal.txt"
expect fail snapshot_trailer    'without its trailer line'               check_snapshot "$work/snapshot_trailer.txt"
expect fail snapshot_flags      'gives flags 0x13'                       check_snapshot "$work/snapshot_flags.txt"
expect fail snapshot_unknown    'unknown bits'                           check_snapshot "$work/snapshot_unknown.txt"
expect fail snapshot_count      '1 snapshot blocks'                      check_snapshot $snapshot/sim.log 2
expect fail snapshot_no_file    'cannot read'                            check_snapshot "$work/absent.log"

# repeated blocks of a host script, and series writes against the configuration
mkdir -p "$work/expand_good" "$work/expand_open"
printf 'read 0000 50455431\nrepeat 3\nshow 0000 1\nend\n' > "$work/expand_good/host.in"
printf 'repeat 3\nshow 0000 1\n' > "$work/expand_open/host.in"
expand_count() { [[ $(flow/expand_script.py "$1" | grep -c '^show 0000 1$') == 3 ]]; }
{ cat $top/host.cmd; printf 'write_series c000 16384 5\nread_series c000 16384 5 0fff0fff\n'; } > "$work/host_series_window.cmd"
{ cat $top/host.cmd; printf 'write_series 9ff0 32 5\n'; } > "$work/host_series_library.cmd"
expect pass expand_good         ''                                       expand_count "$work/expand_good"
expect fail expand_open         "'repeat' without 'end'"                 flow/expand_script.py "$work/expand_open"
expect pass scenario_series     ''                                       scenario "$work/host_series_window.cmd"
expect fail scenario_series_lib 'write_series to a register'             scenario "$work/host_series_library.cmd"

# a block RAM output that reaches its own ports
expect fail ooc_read_loop       'output reaches its own ports'           flow/ooc.sh read_loop "$work/ooc_read_loop" "clk=100" $cases/ooc/read_loop.v

echo "$passed passed, $failed failed"
(( failed == 0 ))
