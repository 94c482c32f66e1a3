#!/usr/bin/env bash
# ============================================================================
# pnr.sh : nextpnr-ecp5 run of the whole design with the board LPF
# ============================================================================
# usage: flow/pnr.sh JSON OUTDIR SEED [--pack-only]
set -euo pipefail

cd "$(dirname "$0")/.."
json=$1; outdir=$2; seed=$3; shift 3
mode=${1:-route}
mkdir -p "$outdir"

lpf=constraints/pet_proto.lpf
for file in "$json" "$lpf"; do
    [[ -f $file ]] || { echo "pnr: $file is missing" >&2; exit 1; }
done

if [[ $mode == --pack-only ]]; then
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
        --json "$json" --lpf "$lpf" --pack-only \
        --write "$outdir/packed.json" \
        --report "$outdir/report.json" -l "$outdir/pnr.log" -q \
        || { echo "pnr: packing failed, see $outdir/pnr.log" >&2; exit 1; }
    exit 0
fi

# region constraints; an empty PNR_REGIONS places without them
export PNR_REGIONS=${PNR_REGIONS-constraints/pet_proto_regions.tsv}
regions=()
if [[ -n $PNR_REGIONS ]]; then
    [[ -f $PNR_REGIONS ]] || { echo "pnr: region table $PNR_REGIONS is missing" >&2; exit 1; }
    export PNR_REGIONS_LIST=$outdir/regions.txt
    regions=(--pre-place flow/regions.py --pre-route flow/regions_fix.py)
fi
sha256sum "$json" "$lpf" ${PNR_REGIONS:+"$PNR_REGIONS"} > "$outdir/inputs.sha256"

# TXE# path check after routing; PNR_TXE_CHECK=0 leaves it out for a probe
# design without the USB pins
checks=(--post-route flow/txe_check.py)
[[ ${PNR_TXE_CHECK:-1} == 0 ]] && checks=()

TXE_CHECK_OUT=$outdir nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
    --json "$json" --lpf "$lpf" \
    --placer static --seed "$seed" "${regions[@]}" \
    "${checks[@]}" \
    --placed-svg "$outdir/placed.svg" \
    --textcfg "$outdir/pet_proto_top.config" \
    --write "$outdir/routed.json" \
    --report "$outdir/report.json" -l "$outdir/pnr.log" -q > "$outdir/stdout.txt" \
    || { echo "pnr: seed $seed failed, see $outdir/pnr.log" >&2; exit 1; }

ecppack --compress --input "$outdir/pet_proto_top.config" --bit "$outdir/pet_proto_top.bit" \
    || { echo "pnr: ecppack failed" >&2; exit 1; }
