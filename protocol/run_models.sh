#!/usr/bin/env bash
# ============================================================================
# run_models.sh : every model run with its expected verdict
# ============================================================================
# usage: run_models.sh [OUTDIR]
# Wide runs take MODEL_THREADS threads (4) one at a time, then the one-thread
# runs go that many at a time, the longest first.  The step fails on a run
# with another verdict or error than listed, on a time-out, a missing summary
# or a missing run result.  MODEL_SKIP, an extended regular expression,
# names runs to leave out; each is listed as skipped.
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
out=$(mkdir -p "${1:-$here/../build/protocol}" && cd "${1:-$here/../build/protocol}" && pwd)
threads=${MODEL_THREADS:-4}
started=$SECONDS
command -v rumur > /dev/null || { echo "FAIL run_models: rumur is not installed (Debian package rumur)"; exit 1; }

# ============================================================================
# runs: name, model, threads (wide or 1), expected verdict, constants
# ============================================================================
queues_reads="EPOCH=false WRITES=false"
fifo_request="W_RESETS=2 R_RESETS=2 S_RESETS=0 BOTH_RESETS=0 W_ASYNC=true R_ASYNC=true DATA_KEPT=true W_RUN=2 R_RUN=1 MIN_RESET=4"
fifo_answer="W_RESETS=0 R_RESETS=2 S_RESETS=2 BOTH_RESETS=0 R_ASYNC=true S_ASYNC=true DATA_KEPT=true W_RUN=1 R_RUN=2 MIN_RESET=4"
fifo_link="W_RESETS=2 R_RESETS=2 S_RESETS=0 BOTH_RESETS=1 W_ASYNC=false R_ASYNC=false DATA_KEPT=false W_RUN=1 R_RUN=3 MIN_RESET=4"
fifo_ratio="W_RESETS=2 R_RESETS=2 S_RESETS=0 BOTH_RESETS=0 W_ASYNC=true R_ASYNC=true DATA_KEPT=true W_RUN=3 R_RUN=3 MIN_RESET=4"
window1="WINDOW=true BUDGET=1"
window2="WINDOW=true BUDGET=2 LOSSES=false SEAL_HANDSHAKE=false"

runs=(
    # bridge ownership, alone and with the sample window
    "bridge-safety|bridge_ownership.m|wide|pass|"
    "bridge-window-1|bridge_ownership.m|wide|pass|$window1"
    "bridge-window-2|bridge_ownership.m|wide|pass|$window2"
    "bridge-window-liveness-1|bridge_ownership.m|wide|pass|$window1 LIVE=true"
    "bridge-window-liveness-2|bridge_ownership.m|wide|pass|$window2 LIVE=true"

    # register queues, without the epoch bit
    "queues-host2|register_queues.m|wide|pass|$queues_reads MAX_WORDS=2 HOST_RESETS=2 CORE_RESETS=0"
    "queues-core2|register_queues.m|wide|pass|EPOCH=false WRITES=true MAX_WORDS=3 HOST_RESETS=0 CORE_RESETS=2"
    "queues-host2-core2|register_queues.m|wide|pass|$queues_reads MAX_WORDS=1 HOST_RESETS=2 CORE_RESETS=2"

    # gray FIFO cell
    "fifo-request|gray_fifo.m|wide|pass|$fifo_request LIVE=true"
    "fifo-answer|gray_fifo.m|wide|pass|$fifo_answer LIVE=true"
    "fifo-link|gray_fifo.m|wide|pass|$fifo_link LIVE=false"
    "fifo-ratio|gray_fifo.m|wide|pass|$fifo_ratio LIVE=false"
)

for rule in ACK_REST ONE_OFFERED CLOSE_ORDER; do
    runs+=("bridge-mutant-$rule|bridge_ownership.m|wide|fail|$rule=false")
done
for rule in MASK_WAIT SEAL_REST DWELL HOLD_RESET_ONE CORE_SETTLE CORE_DISCARD OK_AFTER_DROP DROP_IN_SYS_LOSS; do
    runs+=("bridge-mutant-$rule|bridge_ownership.m|1|fail|$rule=false")
done
runs+=(
    # hand-over rules; the unneeded ones must stay so, and either busy rule
    # is enough alone
    "bridge-unneeded-READY_HOLD|bridge_ownership.m|wide|pass|$window1 READY_HOLD=false"
    "bridge-unneeded-EMPTY_DISCARD|bridge_ownership.m|wide|pass|$window1 EMPTY_DISCARD=false"
    "bridge-unneeded-EMPTY_BUSY|bridge_ownership.m|wide|pass|$window1 EMPTY_BUSY=false"
    "bridge-unneeded-MASK_BUSY|bridge_ownership.m|wide|pass|$window1 MASK_BUSY=false"
    "bridge-mutant-BUSY|bridge_ownership.m|1|fail:neither replayed nor counted|$window1 EMPTY_BUSY=false MASK_BUSY=false"
    "bridge-mutant-ENABLE_SETTLE|bridge_ownership.m|1|fail:no bridge segment in progress|$window1 ENABLE_SETTLE=false"
    "bridge-mutant-IDLE_ONE_LEVEL|bridge_ownership.m|1|fail:no bridge segment in progress|$window1 IDLE_ONE_LEVEL=false"
    "bridge-mutant-ENABLE_REFUSED|bridge_ownership.m|1|fail:no bridge segment in progress|$window1 ENABLE_REFUSED=false"
    "bridge-mutant-EMPTY_MASK|bridge_ownership.m|1|fail:neither replayed nor counted|$window1 EMPTY_MASK=false"
    "bridge-mutant-EMPTY_REPLAYER|bridge_ownership.m|1|fail:neither takes nor replays|$window1 EMPTY_REPLAYER=false"
    "bridge-mutant-EMPTY_LEVELS|bridge_ownership.m|1|fail:neither takes nor replays|$window1 EMPTY_LEVELS=false"
)

runs+=(
    "fifo-link-live|gray_fifo.m|1|pass|${fifo_link/W_RESETS=2 R_RESETS=2/W_RESETS=1 R_RESETS=1} LIVE=true"
    "bridge-liveness-2|bridge_ownership.m|1|pass|BUDGET=2 LIVE=true"
    "fifo-ratio-live|gray_fifo.m|1|pass|${fifo_ratio/W_RESETS=2 R_RESETS=2/W_RESETS=1 R_RESETS=1} LIVE=true"
    "queues-mutant-READY_SETTLE|register_queues.m|1|fail:before the core reset is lost|$queues_reads MAX_WORDS=1 HOST_RESETS=2 CORE_RESETS=1 READY_SETTLE=false"
    "queues-mutant-FLUSH_CLEAR|register_queues.m|1|fail:another command|$queues_reads MAX_WORDS=2 HOST_RESETS=2 CORE_RESETS=0 FLUSH_CLEAR=false"
    "bridge-liveness-1|bridge_ownership.m|1|pass|BUDGET=1 LIVE=true"
    "queues-mutant-TAG_DROP|register_queues.m|1|fail:performed after its command failed|$queues_reads MAX_WORDS=2 HOST_RESETS=0 CORE_RESETS=0 TAG_DROP=false"
    "queues-mutant-RESET_STAGE|register_queues.m|1|fail:before the core reset is lost|$queues_reads MAX_WORDS=1 HOST_RESETS=0 CORE_RESETS=1 RESET_STAGE=false"
    "queues-mutant-ANSWER_KEEP|register_queues.m|1|fail:before the core reset is lost|$queues_reads MAX_WORDS=1 HOST_RESETS=0 CORE_RESETS=1 ANSWER_KEEP=false"
    "queues-mutant-PUSH_STOP|register_queues.m|1|fail:answered RESET|$queues_reads MAX_WORDS=2 HOST_RESETS=0 CORE_RESETS=1 PUSH_STOP=false"
    "queues-mutant-ANSWER_DROP|register_queues.m|1|fail:does not expect|$queues_reads MAX_WORDS=1 HOST_RESETS=2 CORE_RESETS=0 ANSWER_DROP=false"
    "queues-mutant-READY_WAIT|register_queues.m|1|fail:before the core reset is lost|$queues_reads MAX_WORDS=1 HOST_RESETS=1 CORE_RESETS=1 READY_WAIT=false"
    "queues-mutant-LONG_CORE_RESET|register_queues.m|1|fail:answered RESET|$queues_reads MAX_WORDS=1 HOST_RESETS=0 CORE_RESETS=2 LONG_CORE_RESET=false"
    "queues-mutant-SEEN_AGAIN|register_queues.m|1|fail:deadlock|$queues_reads MAX_WORDS=1 HOST_RESETS=0 CORE_RESETS=2 SEEN_AGAIN=false"

    "fifo-mutant-GRAY_ONLY|gray_fifo.m|1|fail:unread word overwritten|$fifo_answer LIVE=false GRAY_ONLY=false"
    "fifo-mutant-WRITE_ALWAYS|gray_fifo.m|1|fail:not live|$fifo_answer LIVE=false WRITE_ALWAYS=false"
    "fifo-mutant-SPARE|gray_fifo.m|1|fail:unread word overwritten|$fifo_answer LIVE=false SPARE=false"
    "fifo-mutant-QUALIFIER|gray_fifo.m|1|fail:writer's reset changed|$fifo_link LIVE=false QUALIFIER=false"
    "fifo-mutant-DATA_KEPT|gray_fifo.m|1|fail:writer's reset changed|$fifo_request LIVE=false DATA_KEPT=false"
    "fifo-mutant-CLEAR_LEAD|gray_fifo.m|1|fail:not live|$fifo_link LIVE=false CLEAR_LEAD=false"
    "fifo-mutant-FLAG_BOUND|gray_fifo.m|1|fail:not live|$fifo_ratio LIVE=false FLAG_BOUND=false"
    "fifo-mutant-MIN_RESET|gray_fifo.m|1|fail:not live|$fifo_answer LIVE=false MIN_RESET=1"
)

# ============================================================================
# one run
# ============================================================================
# Rumur's deadlock check is left on for the bridge and queue models, where no
# rule enabled means a stuck protocol.  The clocks of the FIFO model always
# tick, so its liveness property stands for that check.
run_one() {
    local name=$1 model=$2 width=$3 expect=$4 settings=$5 flags=
    [[ $model == gray_fifo.m ]] && flags="--deadlock-detection off"
    # shellcheck disable=SC2086
    CHECK_THREADS=$width CHECK_RUMUR=$flags CHECK_SECONDS=${MODEL_SECONDS:-900} \
        "$here/check.sh" "$here/$model" "$out" "$name" "$expect" $settings \
        > "$out/$name.result" 2>&1
}

skipped() {
    [[ -n ${MODEL_SKIP:-} && $1 =~ ^(${MODEL_SKIP})$ ]]
}

rm -f "$out"/*.result
for entry in "${runs[@]}"; do
    IFS='|' read -r name model width expect settings <<< "$entry"
    [[ $width == wide ]] || continue
    skipped "$name" && continue
    run_one "$name" "$model" "$threads" "$expect" "$settings"
    cat "$out/$name.result"
done

for entry in "${runs[@]}"; do
    IFS='|' read -r name model width expect settings <<< "$entry"
    [[ $width == wide ]] && continue
    skipped "$name" && continue
    while (( $(jobs -rp | wc -l) >= threads )); do wait -n; done
    run_one "$name" "$model" 1 "$expect" "$settings" &
done
wait
for entry in "${runs[@]}"; do
    IFS='|' read -r name model width expect settings <<< "$entry"
    [[ $width == wide ]] || skipped "$name" || cat "$out/$name.result"
done

# ============================================================================
# summary
# ============================================================================
passed=0 failed=0 skips=0
for entry in "${runs[@]}"; do
    IFS='|' read -r name model width expect settings <<< "$entry"
    if skipped "$name"; then
        echo "SKIP $name: left out by MODEL_SKIP"
        skips=$((skips + 1))
    elif [[ -s $out/$name.result ]] && ! grep -q '^FAIL' "$out/$name.result"; then
        passed=$((passed + 1))
    else
        [[ -s $out/$name.result ]] || echo "FAIL $name: no result"
        failed=$((failed + 1))
    fi
done
echo "run_models: $(( SECONDS - started )) s"
echo "$passed passed, $failed failed, $skips skipped"
(( failed == 0 ))
