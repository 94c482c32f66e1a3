#!/usr/bin/env bash
# ============================================================================
# step.sh : run one test step with a log, a time limit and a result
# ============================================================================
# usage: flow/step.sh LOGDIR NAME SECONDS COMMAND...
set -uo pipefail

logdir=$1; name=$2; limit=$3; shift 3
mkdir -p "$logdir"
log=$logdir/$name.log
rm -f "$logdir/$name.result" "$logdir/$name.cpu"

start=$SECONDS
{
    echo "step $name: $*"
    echo "started $(date '+%H:%M:%S'), limit ${limit}s"
} > "$log"
timeout --kill-after=30 "$limit" "$@" < /dev/null >> "$log" 2>&1
rc=$?
elapsed=$((SECONDS - start))

# CPU seconds of the command and of every process it waited for, from the
# second line of the shell's times (children user and system time); a
# process left running in the background is not counted
# (times runs in this shell, as a subshell has its own counts)
times > "$logdir/$name.cpu"
cpu=$(sed -n '2{s/m/ /g;s/s//g;p}' "$logdir/$name.cpu" | awk '{printf "%d", $1 * 60 + $2 + $3 * 60 + $4 + 0.5}')

if (( rc == 0 )); then
    verdict=pass
elif (( rc == 124 || rc == 137 )); then
    verdict="fail (time-out after ${limit}s)"
else
    verdict="fail (exit $rc)"
fi
echo "step $name: $verdict in ${elapsed}s, ${cpu} CPU-seconds" >> "$log"
echo "$verdict ${elapsed}s" > "$logdir/$name.result"
echo "$cpu" > "$logdir/$name.cpu"
printf '%-32s %s in %ss, %s CPU-s\n' "$name" "$verdict" "$elapsed" "$cpu"
exit $rc
