#!/usr/bin/env bash
# ============================================================================
# selftest.sh : constraints check and fault runner on bad inputs
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/../.."
export TMPDIR=/tmp
work=build/mutation/selftest
rm -rf "$work" && mkdir -p "$work"
lpf=constraints/pet_proto.lpf
check=flow/constraints_check.py
passed=0; failed=0

# expect pass|fail NAME MESSAGE COMMAND...: a failure must print MESSAGE
expect() {
    local want=$1 name=$2 message=$3; shift 3
    if "$@" > "$work/$name.log" 2>&1; then got=pass; else got=fail; fi
    if [[ $got == fail && $want == fail ]] && ! grep -qE -- "$message" "$work/$name.log"; then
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

# derive NAME PYTHON: a copy of the LPF changed by PYTHON on the list 'lines'
derive() {
    python3 - "$lpf" "$work/$1.lpf" "$2" <<'PY'
import re, sys
lines = open(sys.argv[1]).read().splitlines()
def find(pattern):
    return next(i for i, line in enumerate(lines) if re.search(pattern, line))
exec(sys.argv[3])
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
PY
}

# ============================================================================
# constraints check
# ============================================================================
derive moved_pin     'i = find(r"LOCATE COMP \"adc_a_fclk\""); lines[i] = re.sub(r"SITE \"\w+\"", "SITE \"K2\"", lines[i])'
derive usb_clk_75    'i = find(r"FREQUENCY PORT \"usb_clk\""); lines[i] = re.sub(r"[\d.]+ MHZ", "75 MHZ", lines[i])'
derive link_net      'i = find(r"FREQUENCY NET \"clk_link\""); lines[i] = re.sub(r"[\d.]+ MHZ", "150 MHZ", lines[i])'
derive io_type       'i = find(r"IOBUF +PORT \"link_clk\""); lines[i] = lines[i].replace("IO_TYPE=LVDS", "IO_TYPE=LVCMOS25")'
derive no_locate     'del lines[find(r"LOCATE COMP \"usb_rd_n\"")]'
derive unparsed      'lines.append("LOCATE COMP usb_wr_n SITE A8;")'
derive lvds_output   'i = find(r"LOCATE COMP \"link_data\""); lines[i] = re.sub(r"SITE \"\w+\"", "SITE \"E16\"", lines[i])'
derive bank_voltage  'i = find(r"LOCATE COMP \"status_led\[3\]\""); lines[i] = re.sub(r"SITE \"\w+\"", "SITE \"K19\"", lines[i])'
sed -E 's/^(adc_a_dclk +F2 +)E2/\1E1/' doc/pinout.rst > "$work/plan_pair.rst"
sed -E 's/--speed 8/--speed 6/' flow/pnr.sh > "$work/pnr_speed.sh"
sed -E 's/--lpf "\$lpf"//' flow/pnr.sh > "$work/pnr_no_lpf.sh"

expect pass lpf_good       ''                                 python3 $check
expect fail moved_pin      'adc_a_fclk: LOCATE K2.*pin plan'  python3 $check --lpf "$work/moved_pin.lpf"
expect fail usb_clk_75     'usb_clk: FREQUENCY 75 MHz'        python3 $check --lpf "$work/usb_clk_75.lpf"
expect fail link_net       'clk_link: FREQUENCY 150 MHz'      python3 $check --lpf "$work/link_net.lpf"
expect fail io_type        'link_clk: IO_TYPE LVCMOS25'       python3 $check --lpf "$work/io_type.lpf"
expect fail no_locate      'usb_rd_n: no LOCATE'              python3 $check --lpf "$work/no_locate.lpf"
expect fail unparsed       'unparsed statement'               python3 $check --lpf "$work/unparsed.lpf"
expect fail lvds_output    'link_data: LVDS output on E16'    python3 $check --lpf "$work/lvds_output.lpf"
expect fail bank_voltage   'needs VCCIO 3.3 V'                python3 $check --lpf "$work/bank_voltage.lpf"
expect fail no_pin_plan    'pin plan .* is missing'           python3 $check --pin-plan "$work/absent.rst"
expect fail plan_pair      'device pairs it with E2'          python3 $check --pin-plan "$work/plan_pair.rst"
expect fail speed_grade    '--speed 6, specification 8'       python3 $check --flow "$work/pnr_speed.sh"
expect fail no_lpf_option  'without --lpf'                    python3 $check --flow "$work/pnr_no_lpf.sh"

# ============================================================================
# fault runner
# ============================================================================
# row NAME ID PATTERN OLD/NEW: one-row table, OLD to NEW on the first LPF line matching PATTERN
row() {
    python3 - "$lpf" "$work/$1.tsv" "$2" "$3" "$4" <<'PY'
import re, sys
sys.path.insert(0, "tests/mutation")
import fault_table
lpf, table, name, pattern, change = sys.argv[1:]
lines = open(lpf).read().splitlines()
number = next(i for i, line in enumerate(lines, 1) if re.search(pattern, line))
old, new = change.split("/")
original = lines[number - 1]
row = {"id": name, "seed": 0, "file": "constraints/pet_proto.lpf", "line": number, "original": original,
       "operator": "selftest", "mutated": original.replace(old, new), "check": fault_table.CONSTRAINTS_CHECK,
       "status": "drawn", "note": "selftest"}
fault_table.append_rows([row], __import__("pathlib").Path(table))
PY
}
row caught   S001 'FREQUENCY PORT "osc_clk"' '25 MHZ/30 MHZ'
row comment  S002 '^# ----'                  '----/==='
row stale    S003 'FREQUENCY PORT "osc_clk"' '25 MHZ/30 MHZ'
sed -i -E 's/^(S003\t0\tconstraints\/pet_proto.lpf\t)[0-9]+/\11/' "$work/stale.tsv"
cp "$work/comment.tsv" "$work/recorded.tsv"
cp "$work/stale.tsv" "$work/redraw.tsv"
cp "$work/stale.tsv" "$work/redraw_other.tsv"
row gone     S004 'FREQUENCY PORT "osc_clk"' '25 MHZ/30 MHZ'
sed -i -E 's/^(S004\t0\t)constraints\/pet_proto.lpf/\1constraints\/absent.lpf/' "$work/gone.tsv"
( printf '%s\n' "$(head -n 4 "$work/caught.tsv")"; printf 'S009\t0\tonly three\n' ) > "$work/broken.tsv"

runner="python3 tests/mutation/run.py --jobs 2 --table"
expect pass run_caught     ''                                 $runner "$work/caught.tsv" S001
expect fail run_survived   'S002  SURVIVED'                   $runner "$work/comment.tsv" S002
expect pass run_line_gone  ''                                 $runner "$work/stale.tsv" S003
expect fail run_coverage   'at least 12 caught faults'        $runner "$work/caught.tsv"
expect fail run_areas      'no caught fault in trace capture' $runner "$work/caught.tsv"
expect fail run_broken     '3 fields, expected 10'            $runner "$work/broken.tsv"
expect fail run_unknown_id 'no rows S404'                     $runner "$work/caught.tsv" S404
mkdir -p "$work/steps_pass" "$work/steps_fail" "$work/steps_none"
echo "pass in 0s" > "$work/steps_pass/constraints.result"
echo "fail (exit 1) in 0s" > "$work/steps_fail/constraints.result"
expect pass run_step_pass  ''                                 $runner "$work/caught.tsv" S001 --baselines-from "$work/steps_pass"
expect fail run_step_fail  'fails without the fault .*step constraints: fail' \
                                                              $runner "$work/caught.tsv" S001 --baselines-from "$work/steps_fail"
expect fail run_step_none  'no result of step constraints'    $runner "$work/caught.tsv" S001 --baselines-from "$work/steps_none"
expect pass step_taken     ''                                 grep -q 'baseline  passed    taken' "$work/run_step_pass.log"
expect fail run_recorded   'status of 1 rows written'         $runner "$work/recorded.tsv" S002 --record
expect pass recorded_row   ''                                 grep -qP '^S002\t.*\tsurvived\t' "$work/recorded.tsv"
expect pass line_gone_said ''                                 grep -q 'S003  line-gone' "$work/run_line_gone.log"

# rows as steps of their own, then set against the step results
expect pass list_active    ''                                 bash -c "$runner $work/caught.tsv --list | grep -qx S001"
expect pass list_by_check  ''                                 bash -c "$runner $work/caught.tsv --list \
                                                                       --check tb/unit/host/run.sh | grep -qx ''"
expect pass plant_caught   ''                                 $runner "$work/caught.tsv" --plant S001 --results "$work/rows"
expect fail plant_survived 'S002  SURVIVED'                   $runner "$work/comment.tsv" --plant S002 --results "$work/rows"
expect fail plant_unknown  'no active row S404'               $runner "$work/caught.tsv" --plant S404 --results "$work/rows"
expect pass collect_pass   ''                                 $runner "$work/caught.tsv" S001 --collect --results "$work/rows" \
                                                              --baselines-from "$work/steps_pass"
expect fail collect_step   'fails without the fault .*step constraints: fail' \
                                                              $runner "$work/caught.tsv" S001 --collect --results "$work/rows" \
                                                              --baselines-from "$work/steps_fail"
expect fail collect_none   "no result of the row's step"      $runner "$work/caught.tsv" S001 --collect \
                                                              --results "$work/no_rows" --baselines-from "$work/steps_pass"
expect fail collect_table  'at least 12 caught faults'        $runner "$work/caught.tsv" --collect --results "$work/rows" \
                                                              --baselines-from "$work/steps_pass"

# ============================================================================
# redraw of a moved line
# ============================================================================
expect pass redraw         ''                                 python3 tests/mutation/draw.py --table "$work/redraw.tsv" --seed 7 --redraw
expect pass stale_dropped  ''                                 grep -qP '^S003\t.*\tdropped-line-gone\t.*redrawn as F001$' "$work/redraw.tsv"
expect pass redrawn_row    ''                                 grep -qP '^F001\t7\tconstraints/pet_proto.lpf\t.*\tdrawn\tredraw of S003$' "$work/redraw.tsv"
expect pass redraw_done    ''                                 python3 tests/mutation/draw.py --table "$work/redraw.tsv" --seed 7 --redraw
expect fail draw_no_file   'no design file of pool'           python3 tests/mutation/draw.py --table "$work/redraw.tsv" --seed 7 --check none

# a redraw narrowed to other files leaves the row, a gone file is replaced
# among the files of its check, and a draw keeps to its lines
expect pass redraw_other   ''                                 python3 tests/mutation/draw.py --table "$work/redraw_other.tsv" \
                                                              --seed 7 --redraw --file flow/pnr.sh
expect pass other_said     ''                                 grep -q 'S003 left for a later redraw' "$work/redraw_other.log"
expect pass other_kept     ''                                 grep -qP '^S003\t.*\tdrawn\tselftest$' "$work/redraw_other.tsv"
expect pass redraw_gone    ''                                 python3 tests/mutation/draw.py --table "$work/gone.tsv" --seed 7 --redraw
expect pass gone_dropped   ''                                 grep -qP '^S004\t.*\tdropped-line-gone\tconstraints/absent.lpf is gone; redrawn as F001$' \
                                                              "$work/gone.tsv"
expect pass gone_replaced  ''                                 grep -qP '^F001\t7\t[^\t]+\t.*\tflow/constraints_check.py\tdrawn\tredraw of S004$' \
                                                              "$work/gone.tsv"
osc_line=$(grep -n 'FREQUENCY PORT "osc_clk"' $lpf | cut -d: -f1)
expect pass draw_lines     ''                                 python3 tests/mutation/draw.py --table "$work/gone.tsv" --seed 7 \
                                                              --file $lpf --lines "$osc_line-$osc_line"
expect pass drawn_on_line  ''                                 grep -qP "^F002\t7\t$lpf\t$osc_line\t" "$work/gone.tsv"
expect fail draw_no_lines  'no design file of pool'           python3 tests/mutation/draw.py --table "$work/gone.tsv" --seed 7 \
                                                              --file $lpf --lines 1-3
expect fail lines_alone    '--lines needs --file'             python3 tests/mutation/draw.py --table "$work/gone.tsv" --seed 7 --lines 1-3

echo "$passed passed, $failed failed"
(( failed == 0 ))
