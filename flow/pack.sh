#!/usr/bin/env bash
# ============================================================================
# pack.sh : pack-only nextpnr check of the whole design
# ============================================================================
# usage: flow/pack.sh JSON OUTDIR
set -euo pipefail

cd "$(dirname "$0")/.."
json=$1; outdir=$2

flow/pnr.sh "$json" "$outdir" 1 --pack-only
flow/report.py --pack-only "$outdir/report.json"
flow/io_cells_check.py "$outdir/packed.json" "$outdir/pnr.log"
