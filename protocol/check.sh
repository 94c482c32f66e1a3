#!/usr/bin/env bash
# ============================================================================
# check.sh : build and run one configuration of a Murphi model
# ============================================================================
# usage: check.sh MODEL OUTDIR NAME EXPECT [RULE=VALUE ...]
# EXPECT is pass (no error, no deadlock), fail (the verifier reports an
# error) or fail:TEXT (an error whose message contains TEXT).  CHECK_RUMUR
# adds options of rumur.  A time-out, a missing summary or a failed build is
# never a pass.
set -uo pipefail

model=$1; outdir=$2; name=$3; expect=$4; shift 4
limit=${CHECK_SECONDS:-300}
mkdir -p "$outdir"
source="$outdir/$name.m"
cp "$model" "$source"

# constant overrides
for setting in "$@"; do
    constant=${setting%%=*}; value=${setting#*=}
    if ! grep -Eq "^  $constant +: " "$source"; then
        echo "FAIL $name: no constant $constant in $model"; exit 1
    fi
    sed -E -i "s/^(  $constant +: )[^;]+;/\1$value;/" "$source"
    grep -Eq "^  $constant +: $value;" "$source" \
        || { echo "FAIL $name: could not set $constant"; exit 1; }
done

# build
# shellcheck disable=SC2086
if ! rumur --threads "${CHECK_THREADS:-4}" ${CHECK_RUMUR:-} "$source" -o "$outdir/$name.c" > "$outdir/$name.rumur.log" 2>&1; then
    echo "FAIL $name: rumur could not translate the model"; exit 1
fi
if ! gcc -O2 -mcx16 -o "$outdir/$name" "$outdir/$name.c" -lpthread > "$outdir/$name.gcc.log" 2>&1; then
    echo "FAIL $name: the verifier did not compile"; exit 1
fi

# run
start=$(date +%s)
timeout "$limit" "$outdir/$name" > "$outdir/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -Eo '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$outdir/$name.log" | tail -1 | awk '{print $1}')
cause=$(grep -E -A2 'error trace for|^[[:space:]]*(Assertion failed|invariant|liveness|deadlock)' "$outdir/$name.log" \
        | grep -Ev 'error trace for|^[[:space:]]*$|^--' | head -1 | sed -e 's/^[[:space:]]*//' -e "s|$outdir/||")
uncovered=$(grep -E '^[[:space:]]*cover ".*" not hit' "$outdir/$name.log" | head -1 | sed 's/^[[:space:]]*//')
[[ -z $cause && -n $uncovered ]] && cause=$uncovered

if (( status == 124 )); then
    echo "FAIL $name: no verdict within $limit s"; exit 1
fi
if [[ -z $states ]]; then
    echo "FAIL $name: no state count in $outdir/$name.log (exit $status)"; exit 1
fi

if grep -q 'No error found' "$outdir/$name.log" && (( status == 0 )); then
    verdict=pass
elif grep -Eq '[0-9]+ error\(s\) found' "$outdir/$name.log" && (( status != 0 )); then
    verdict=fail
else
    echo "FAIL $name: verdict not recognized (exit $status)"; exit 1
fi

printf '%-34s %-4s %12s states %5s s  %s\n' "$name" "$verdict" "$states" "$seconds" "$cause"
[[ $verdict == "${expect%%:*}" ]] || { echo "FAIL $name: expected $expect"; exit 1; }
if [[ $expect == fail:* && $cause != *"${expect#fail:}"* ]]; then
    echo "FAIL $name: expected an error with \"${expect#fail:}\""; exit 1
fi
