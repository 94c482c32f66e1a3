#!/usr/bin/env bash
# ============================================================================
# run.sh : link_tx unit test
# ============================================================================
# usage: tb/unit/link/run.sh [SEED]
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
seed=${1:-1}
out=$root/build/link/unit/seed$seed

mkdir -p "$out"
cd "$root"

# bit-exact model, built into this area
make -s -C model BUILD_DIR="$root/build/link/model" "$root/build/link/model/petmodel" \
    || { echo "run.sh: petmodel build failed" >&2; exit 1; }
petmodel=$root/build/link/model/petmodel

# simulation
iverilog -g2005 -Wall -Wno-timescale -o "$out/tb_link.vvp" -s tb_link \
    tb/unit/link/tb_link.v tb/unit/link/tb_link_latency.v rtl/chip/link_*.v rtl/common/cdc_sync2.v rtl/common/cdc_gray_fifo.v \
    lib/behav/cell_sram_2p.v
vvp -n "$out/tb_link.vvp" +seed="$seed" +bits="$out/bits.txt" +entries="$out/entries.txt" \
    | tee "$out/sim.log"
grep -q "tb_link: testbench checks passed" "$out/sim.log" \
    || { echo "run.sh: testbench failed" >&2; exit 1; }

# decode and check, then compare phase A with petmodel encode
python3 tb/unit/link/link_check.py --bits "$out/bits.txt" --entries "$out/entries.txt" \
    --model-expected "$out/phase_a_expected.txt" > "$out/check_rtl.log" \
    || { cat "$out/check_rtl.log"; echo "run.sh: link check failed" >&2; exit 1; }
"$petmodel" encode --expected "$out/phase_a_expected.txt" --out "$out/phase_a_model_bits.txt"
python3 tb/unit/link/link_check.py --bits "$out/bits.txt" --entries "$out/entries.txt" \
    --model-bits "$out/phase_a_model_bits.txt" | tee "$out/check.log"
echo "run.sh: link unit test passed (seed $seed)"
