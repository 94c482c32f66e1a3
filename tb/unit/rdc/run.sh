#!/usr/bin/env bash
# ============================================================================
# run.sh : core resets, kept writes and FIFO second resets
# ============================================================================
# usage: tb/unit/rdc/run.sh   (RTL_ROOT may point at another tree, and
#        COUNT_FLOP names the CORE_RESET_COUNT flop inside sup_regs)
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
rtl=${RTL_ROOT:-$repo}
out=$repo/build/rdc/unit
rm -rf "$out"
mkdir -p "$out"
started=$SECONDS
jobs_max=3

pool() {
    while (( $(jobs -rp | wc -l) >= jobs_max )); do wait -n || true; done
}

# ---- builds ----------------------------------------------------------------
core_files=("$rtl"/rtl/chip/reg_port.v "$rtl"/rtl/chip/sup_regs.v "$rtl"/rtl/chip/chip_core.v
            "$rtl"/rtl/chip/core_*.v "$rtl"/rtl/common/*.v "$repo/lib/behav/cell_sram_2p.v")
for file in "${core_files[@]}"; do
    [[ -f $file ]] || { echo "run: missing $file" >&2; exit 1; }
done

# lint of the testbenches; besides the modelling style of the other unit
# testbenches, the unit outputs they leave open and two warnings of the RTL
# and cell library are waived
lint_flags=(--lint-only --timing -Wall -Wno-PROCASSINIT -Wno-SYNCASYNCNET -Wno-ZERODLY -Wno-BLKSEQ -Wno-UNUSEDSIGNAL
            -Wno-PINCONNECTEMPTY -Wno-UNUSEDPARAM)
verilator "${lint_flags[@]}" --top-module tb_rdc "$here/tb_rdc.v" "${core_files[@]}" > "$out/lint_rdc.log" 2>&1 \
    || { cat "$out/lint_rdc.log"; echo "run: lint of tb_rdc failed" >&2; exit 1; }
count_define=(-DCOUNT_FLOP="dut.${COUNT_FLOP:-core_reset_count}")
verilator "${lint_flags[@]}" "${count_define[@]}" --top-module tb_reset_count "$here/tb_reset_count.v" \
    "$rtl"/rtl/chip/sup_regs.v "$rtl"/rtl/common/*.v > "$out/lint_count.log" 2>&1 \
    || { cat "$out/lint_count.log"; echo "run: lint of tb_reset_count failed" >&2; exit 1; }
fifo_files=("$rtl"/rtl/common/cdc_gray_fifo.v "$rtl"/rtl/common/cdc_sync2.v)
verilator "${lint_flags[@]}" --top-module tb_fifo_second_reset "$here/tb_fifo_second_reset.v" "${fifo_files[@]}" \
    > "$out/lint_fifo.log" 2>&1 \
    || { cat "$out/lint_fifo.log"; echo "run: lint of tb_fifo_second_reset failed" >&2; exit 1; }

iverilog -g2005 -Wall -Wno-timescale -o "$out/tb_rdc.vvp" -s tb_rdc "$here/tb_rdc.v" "${core_files[@]}" \
    > "$out/build_rdc.log" 2>&1 || { cat "$out/build_rdc.log"; echo "run: tb_rdc does not build" >&2; exit 1; }
iverilog -g2005 -Wall -Wno-timescale "${count_define[@]}" -o "$out/tb_reset_count.vvp" -s tb_reset_count \
    "$here/tb_reset_count.v" "$rtl"/rtl/chip/sup_regs.v "$rtl"/rtl/common/*.v > "$out/build_count.log" 2>&1 \
    || { cat "$out/build_count.log"; echo "run: tb_reset_count does not build" >&2; exit 1; }

# the cell with the clocks of its three users: answer queue (host reads, core
# writes), request queue (core reads, host writes), link crossing (link
# reads, core writes)
users=(answer request link)
for user in 0 1 2; do
    iverilog -g2005 -Wall -Wno-timescale -P tb_fifo_second_reset.USER=$user \
        -o "$out/fifo_${users[$user]}.vvp" -s tb_fifo_second_reset "$here/tb_fifo_second_reset.v" "${fifo_files[@]}" \
        > "$out/build_fifo_${users[$user]}.log" 2>&1 \
        || { cat "$out/build_fifo_${users[$user]}.log"; echo "run: tb_fifo_second_reset (${users[$user]}) does not build" >&2; exit 1; }
done

# plant for the loss check: a copy of the cell whose read pointer skips a
# word whenever two or more are waiting
skip=$out/fifo_skip
mkdir -p "$skip"
sed -E 's/^([[:space:]]*)rd_gray <= gray_next\(rd_gray\);/\1rd_gray <= (wr_gray_r == gray_next(rd_gray)) ? gray_next(rd_gray) : gray_next(gray_next(rd_gray));/' \
    "$rtl"/rtl/common/cdc_gray_fifo.v > "$skip/cdc_gray_fifo.v"
if cmp -s "$rtl"/rtl/common/cdc_gray_fifo.v "$skip/cdc_gray_fifo.v"; then
    echo "run: the read pointer step of cdc_gray_fifo was not found, so the skip plant cannot be placed" >&2
    exit 1
fi
iverilog -g2005 -Wall -Wno-timescale -P tb_fifo_second_reset.USER=1 -o "$out/fifo_skip.vvp" -s tb_fifo_second_reset \
    "$here/tb_fifo_second_reset.v" "$skip/cdc_gray_fifo.v" "$rtl"/rtl/common/cdc_sync2.v > "$out/build_fifo_skip.log" 2>&1 \
    || { cat "$out/build_fifo_skip.log"; echo "run: tb_fifo_second_reset (skip plant) does not build" >&2; exit 1; }

# ---- runs ------------------------------------------------------------------
# name, testbench and plusargs; targets are bits 0 to 7 of +targets (answer
# push, the five kept settings, CORE_RESET_COUNT, library).  The FIFO runs
# take the second reset of the read side (or, with +write_side, of the write
# side) in that side's cycles, or as the minimum domain reset of 600 ns (15
# sup cycles) rounded up to its cycles.  A link-side second reset of one or
# two link cycles is the shortest case that breaks the cell at the chip's
# clocks; it shows why every domain reset has a minimum length.
runs=(
    "answers_settings   tb_rdc          +targets=7"
    "settings_count     tb_rdc          +targets=120"
    "library            tb_rdc          +targets=128"
    "reset_count        tb_reset_count"
    "plant_answer_data  tb_rdc          +targets=3 +plant=1"
    "plant_stray_write  tb_rdc          +targets=3 +plant=2"
    "plant_short_view   tb_rdc          +targets=3 +plant=3"
    "plant_second_reset tb_rdc          +targets=3 +plant=4"
    "fifo_link_short    fifo_link       +length_min=1 +length_max=2"
    "fifo_answer_600ns  fifo_answer     +length_ns=600"
    "fifo_request_600ns fifo_request    +length_ns=600"
    "fifo_link_600ns    fifo_link       +length_ns=600"
    "fifo_answer_write  fifo_answer     +write_side +length_ns=600"
    "fifo_request_write fifo_request    +write_side +length_ns=600"
    "fifo_link_write    fifo_link       +write_side +length_ns=600"
    "plant_fifo_skip    fifo_skip       +length_ns=600"
)

for entry in "${runs[@]}"; do
    read -r name bench args <<< "$entry"
    pool
    # shellcheck disable=SC2086
    timeout 1200 vvp -n "$out/$bench.vvp" $args > "$out/$name.log" 2>&1 &
done
wait

# ---- verdicts --------------------------------------------------------------
# A plant run counts as failed only when it reports errors and every error
# is that plant's.  A FIFO run with second resets shorter than the minimum
# must have at least one failing trial, because that failure is the reason
# for the minimum.
declare -A plant_message=(
    [plant_answer_data]="read answered OK with data of another register"
    [plant_stray_write]="setting changed by a write of another"
    [plant_short_view]="an answer came"
    [plant_second_reset]="core reset not counted exactly once"
    [plant_fifo_skip]="a word pushed after the flush lost"
)

status=0
for entry in "${runs[@]}"; do
    read -r name _ <<< "$entry"
    log=$out/$name.log
    echo "=== $name"
    grep -E "^(target [0-9]+: written|kind [0-9]+ length [0-9]+: clear|strobes in|length [0-9]+ (read|write)|errors:|RESULT)" "$log" \
        || true
    grep -E "ERROR|FAIL" "$log" | head -12 || true
    errors=$(sed -n 's/^RESULT: .* \([0-9][0-9]*\) errors$/\1/p' "$log")
    if [[ -z $errors ]]; then
        echo "run: $name gave no result (see $log)"
        status=1
    elif [[ $name == plant_* ]]; then
        message=${plant_message[$name]}
        reported=$(grep -c "ERROR" "$log" || true)
        fired=$(grep "ERROR" "$log" | grep -c -- "$message" || true)
        if (( errors == 0 || fired == 0 || fired != reported )); then
            echo "run: $name gave $errors errors, $fired of the $reported shown '$message'"
            status=1
        else
            echo "run: $name gave $errors errors, every one shown '$message', as expected"
        fi
    elif [[ $name == fifo_*_short ]]; then
        failing=$(sed -n 's/^RESULT: .* \([0-9][0-9]*\) failing, .*/\1/p' "$log")
        if [[ -z $failing ]] || (( failing == 0 )); then
            echo "run: $name found no failing trial with second resets below the minimum length"
            status=1
        else
            echo "run: $name gave $failing failing trials below the minimum reset length, as expected"
        fi
    elif (( errors != 0 )); then
        echo "run: $name FAILED with $errors errors (see $log)"
        status=1
    fi
done

echo "run: $((SECONDS - started)) s"
(( status == 0 )) && echo "run: passed" || echo "run: FAILED"
exit $status
