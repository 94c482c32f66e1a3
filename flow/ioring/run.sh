#!/usr/bin/env bash
# ============================================================================
# run.sh : place and route the I/O ring alone with the real LPF
# ============================================================================
# usage: flow/ioring/run.sh [SEED]
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
out=$here/../../build/ioring
seed=${1:-1}
mkdir -p "$out"
export TMPDIR=/tmp

cd "$here"
yosys -q -l "$out/synth.log" ioring.ys

nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
    --json "$out/ioring_top.json" \
    --lpf ../../constraints/pet_proto.lpf \
    --placer static --seed "$seed" \
    --textcfg "$out/ioring_top.config" \
    --report "$out/report.json" \
    --placed-svg "$out/placed.svg" \
    --write "$out/routed.json" \
    -l "$out/pnr.log"

ecppack --input "$out/ioring_top.config" --bit "$out/ioring_top.bit"

../io_cells_check.py "$out/routed.json" "$out/pnr.log"
"$here/placement_png.py" "$out/placed.svg" "$out/ioring.png"

"$here/fmax_verdict.py" "$out/report.json" clk_sys clk_core clk_link clk_host clk_sup clk_cap_l clk_cap_r
