#!/usr/bin/env bash
# ============================================================================
# summary.sh : pass and fail count of the test steps
# ============================================================================
# usage: flow/summary.sh LOGDIR STEP...
set -uo pipefail

logdir=$1; shift
passed=0; failed=0; waived=0; cpu_total=0

# A listed miss is a known failing step, written down with its reason.  It
# still runs; its failure is waived and shown, and a pass fails the run so
# that the list is kept true.
misses=tests/known_misses.txt
declare -A reason=()
if [[ -f $misses ]]; then
    while IFS=$'\t' read -r name text; do
        [[ -z $name || $name == \#* ]] && continue
        reason[$name]=$text
    done < "$misses"
fi

echo
echo "=== test steps"
for name in "$@"; do
    if [[ -f $logdir/$name.result ]]; then
        result=$(< "$logdir/$name.result")
    else
        result="fail (not run: a step it needs failed)"
    fi
    if [[ -n ${reason[$name]+set} ]]; then
        if [[ $result == pass* ]]; then
            result="$result, but listed as a miss: take it off $misses"
            failed=$((failed + 1))
        else
            result="$result, listed miss: ${reason[$name]}"
            waived=$((waived + 1))
        fi
    elif [[ $result == pass* ]]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
    if [[ -f $logdir/$name.cpu ]]; then
        cpu=$(< "$logdir/$name.cpu")
        [[ $cpu =~ ^[0-9]+$ ]] || { echo "summary: $logdir/$name.cpu does not hold a number" >&2; exit 1; }
        cpu_total=$((cpu_total + cpu))
        result="$result, $cpu CPU-s"
    fi
    printf '%-32s %s\n' "$name" "$result"
done
echo "CPU time of the steps: $cpu_total s ($((cpu_total / 60)) minutes)"

(( waived == 0 )) || echo "$waived listed misses ran and failed as listed in $misses; they are counted as skipped"
echo "$passed passed, $failed failed, $waived skipped"
(( failed == 0 ))
