#!/usr/bin/env bash
# ============================================================================
# rdc_check.sh : reset-domain crossings of a netlist against the clock plan
# ============================================================================
# usage: flow/rdc_check.sh NETLIST_JSON OUTDIR
set -euo pipefail

cd "$(dirname "$0")/.."
netlist=${1:?usage: flow/rdc_check.sh NETLIST_JSON OUTDIR}
out=${2:?usage: flow/rdc_check.sh NETLIST_JSON OUTDIR}
mkdir -p "$out"

[[ -f $netlist ]] || { echo "rdc_check: no netlist $netlist" >&2; exit 1; }

python3 flow/rdc_check.py "$netlist" doc/clock_plan.rst --out "$out"
