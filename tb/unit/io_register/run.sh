#!/usr/bin/env bash
# ============================================================================
# run.sh : setup and hold window of the input register model
# ============================================================================
# usage: tb/unit/io_register/run.sh
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
out=$repo/build/io_register/unit
mkdir -p "$out"

iverilog -g2012 -s tb_io_register -o "$out/tb.vvp" "$here/tb_io_register.v" "$repo/sim/ecp5/IFS1P3DX.v"
timeout 60 vvp -n "$out/tb.vvp" > "$out/good.log" 2>&1 || true
timeout 60 vvp -n "$out/tb.vvp" +plant > "$out/planted.log" 2>&1 || true
grep -E '^(RESULT|ERROR)' "$out/good.log" || true

# The planted run expects no violation at 2.699 ns, which must be reported.
status=0
if ! grep -qE '^RESULT: [1-9][0-9]* cases, 0 errors$' "$out/good.log"; then
    echo "run: FAILED (see $out/good.log)" >&2
    status=1
fi
if ! grep -q '^ERROR: change at 2.699 ns' "$out/planted.log" || grep -q ' 0 errors$' "$out/planted.log"; then
    echo "run: FAILED, the planted expectation was not reported (see $out/planted.log)" >&2
    status=1
fi
(( status == 0 )) && echo "run: passed"
exit $status
