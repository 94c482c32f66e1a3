#!/usr/bin/env bash
# ============================================================================
# run.sh : planted-fault runs of the committed fault table
# ============================================================================
# usage: tests/mutation/run.sh [ID...]   (MUTATION_JOBS sets the parallel runs)
#        tests/mutation/run.sh --plant ID --results DIR
#        tests/mutation/run.sh --collect --results DIR --baselines-from build/ci
set -uo pipefail

cd "$(dirname "$0")/../.."
export TMPDIR=/tmp

for tool in git python3 yosys iverilog vvp verilator; do
    command -v "$tool" > /dev/null || { echo "mutation: $tool is not on PATH"; echo "0 passed, 1 failed"; exit 1; }
done

python3 tests/mutation/run.py --jobs "${MUTATION_JOBS:-4}" "$@"
