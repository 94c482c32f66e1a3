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

# expect pass|fail NAME MESSAGE COMMAND...: a failure must print MESSAGE
expect() {
    local want=$1 name=$2 message=$3; shift 3
    if "$@" > "$work/$name.log" 2>&1; then got=pass; else got=fail; fi
    if [[ $got == fail && $want == fail ]] && ! grep -q -- "$message" "$work/$name.log"; then
        got="fail without '$message'"
    fi
    if [[ $got == "$want" ]]; then
        echo "ok    $name ($got as expected)"
        passed=$((passed + 1))
    else
        echo "WRONG $name ($got, expected $want)"
        sed 's/^/      /' "$work/$name.log" | tail -n 8
        failed=$((failed + 1))
    fi
}

# chip rules
expect pass rules_good          ''                                       flow/chip_rules.sh $cases/chip_rules/good
expect fail rules_ifdef         'ifdef in chip RTL'                      flow/chip_rules.sh $cases/chip_rules/bad_ifdef
expect fail rules_primitive     'ECP5 primitive DP16KD'                  flow/chip_rules.sh $cases/chip_rules/bad_primitive
expect fail rules_generate      'target-dependent name TARGET_FPGA'      flow/chip_rules.sh $cases/chip_rules/bad_generate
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

# host script against its checker configuration
top=$cases/top/config_change
sed 's/006400c8/00640078/g' $top/host.cmd > "$work/host_threshold.cmd"
sed 's/^write 0009 00000023$/write 0009 00000033/' $top/host.cmd > "$work/host_slot.cmd"
sed 's/^write 0007 00000003$/write 0007 00000007/' $top/host.cmd > "$work/host_commit.cmd"
sed 's/^write 0006 00000040$/write 0006 00000080/' $top/host.cmd > "$work/host_length.cmd"
expect pass scenario_good       ''                                       flow/scenario_check.py $top/host.cmd $top/config
expect fail scenario_threshold  'configuration 2 thr'                    flow/scenario_check.py "$work/host_threshold.cmd" $top/config
expect fail scenario_slot       'configuration 2 slot_b'                 flow/scenario_check.py "$work/host_slot.cmd" $top/config
expect fail scenario_commit     'configuration 7 is committed'           flow/scenario_check.py "$work/host_commit.cmd" $top/config
expect fail scenario_length     'SEG_LENGTH written'                     flow/scenario_check.py "$work/host_length.cmd" $top/config

expect fail ooc_read_loop       'output reaches its own ports'           flow/ooc.sh read_loop "$work/ooc_read_loop" "clk=100" $cases/ooc/read_loop.v

echo "$passed passed, $failed failed"
(( failed == 0 ))
