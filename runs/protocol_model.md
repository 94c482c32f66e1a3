# Speed bridge protocol model runs

The model is `protocol/bridge_ownership.m`, checked with Rumur v2025.02.02
and gcc 12 (`-O2 -mcx16`) on the 15-core machine.  `make -C protocol` runs
the design configurations and fails on an error, a deadlock, a missing
summary or a run past 300 s.  `make -C protocol mutants` turns off one design
rule at a time and fails unless the verifier reports an error.  Each run is
one `protocol/check.sh` call, which builds the verifier under
`build/bridge/protocol/` and prints one line per run.

## Design runs

```
$ make -C protocol
safety                     pass     21082832 states    64 s
liveness-1                 pass        91700 states     1 s
liveness-2                 pass      1400887 states    23 s
```

| Run        | Settings                         | States     | Time | Result   |
|------------|----------------------------------|------------|------|----------|
| safety     | no bound on losses and resets    | 21,082,832 | 64 s | no error |
| liveness-1 | `BUDGET=1 LIVE=true`             | 91,700     | 1 s  | no error |
| liveness-2 | `BUDGET=2 LIVE=true`             | 1,400,887  | 23 s | no error |

The safety run checks the invariants, the assertions and Rumur's
stuttering deadlock check.  The liveness property (a replay can always start
again) runs only with a bound on losses and resets.  The unbounded space
explored in 260 s, but Rumur's liveness pass then proved about a thousand of
its 79 million states per second and was stopped.  A bound of three was not
tried.

## Mutant runs

```
$ make -C protocol -j4 -k mutants
mutant-HOLD_RESET_ONE      fail        86884 states     1 s  invariant "recorder and replayer never own one buffer" failed
mutant-DWELL               fail       127271 states     2 s  invariant "recorder and replayer never own one buffer" failed
mutant-CORE_SETTLE         fail       133899 states     1 s  Assertion failed: ... segment replayed twice
mutant-SEAL_REST           fail       449926 states     5 s  Assertion failed: ... SEAL_OK answers an earlier request
mutant-CORE_DISCARD        fail        85306 states     1 s  Assertion failed: ... segment replayed twice
mutant-OK_AFTER_DROP       fail        31983 states     0 s  Assertion failed: ... replay of a segment written across a loss or reset
mutant-DROP_IN_SYS_LOSS    fail        13886 states     0 s  Assertion failed: ... replay of a segment written across a loss or reset
mutant-MASK_WAIT           fail       403380 states     4 s  Assertion failed: ... FULL fell on a buffer the replayer neither holds nor expects
mutant-CLOSE_ORDER         fail      3299716 states    41 s  Assertion failed: ... segment replayed after a later one
mutant-ONE_OFFERED         fail      4878747 states    52 s  Assertion failed: ... segment replayed after a later one
mutant-ACK_REST            fail     14755756 states   181 s  Assertion failed: ... FULL fell on a buffer the replayer neither holds nor expects
```

All eleven fail as required.  SEAL_FOUR_PHASE is not in the list.  With it
off, the safety run passes (11,872,830 states, 188 s), because the 32-cycle
SEAL_REQ rest alone keeps an early fall of SEAL_REQ safe.

The liveness property was shown to fail once on a planted bug.  The
replayer's HOLD release was given a guard that is never true
(`build/bridge/protocol/planted_release.m`).  With `BUDGET=1 LIVE=true` the
check reported a deadlock after 2,448 states.  With deadlock detection off
(`rumur --deadlock-detection off`) it reported `liveness property "a replay
can always start again" violated` after 71,466 states.  The unbounded safety
run of the same bug passed (20,404,880 states, 171 s), because losses and
resets can always fire.  This is why the bounded liveness runs are part of
`make -C protocol`.

## Counterexamples during development

Five errors came up while the model was written.  Each led to a rule of
Section 5.2 of the specification and has a directed test in
`tb/unit/speed_bridge/tb_speed_bridge.v`.

| # | Trace, in short | Fix | Directed test |
|---|-----------------|-----|---------------|
| 1 | A seal request is raised and seen by supervision.  A sys reset drops SEAL_REQ, the recorder rebuilds, closes a new segment and raises SEAL_REQ before supervision saw the fall.  The old window's SEAL_OK seals the new segment. | SEAL_REQ stays low 32 sys cycles (SEAL_REST) | "sys reset while a seal is requested"; the SEAL_REQ low-time monitor |
| 2 | Two buffers close while the seal channel rests.  The later one is sealed and offered first and replayed before the earlier one. | seal and offer in closing order (CLOSE_ORDER) | "seal order with two closed buffers" |
| 3 | The replayer acknowledges the mask, is reset, acknowledges again and is reset again.  The caught ACK pulse reaches supervision after it saw ACK low, and answers the next MASK_REQ.  sys is reset with the replayer unmasked. | supervision waits for ACK low over 8 sup cycles (ACK_REST) | "core reset during the mask handshake" |
| 4 | With the model's content ids (mod 3) in five places, the safety run passed 208 million states at 300 s without finishing. | ids replaced by bits; buffers made a scalarset; Free contents undefined | none, a model change |
| 5 | With the safety run complete, the liveness pass did not finish. | liveness runs with a bound of one and two events | none, a run change |

The mutant runs give the other rules.  Their first traces, in short, are
below, with the directed tests that follow them.

| Rule off | Trace | Directed test |
|----------|-------|---------------|
| HOLD_RESET_ONE | replayer holds a buffer; sys reset; recorder rebuilds the held buffer as Free | "sys reset during a replay" |
| DWELL | take; core reset while HOLD is in the synchronizer; recorder returns and frees the buffer; replayer takes it on a stale FULL | "core reset just after a take", "core reset mid-replay with sys stalled" |
| CORE_SETTLE, CORE_DISCARD | replay starts; core reset; the buffer still offered is replayed again | "core reset mid-replay", "core reset mid-replay with sys stalled" |
| ONE_OFFERED | two buffers sealed in order and both offered before the replayer takes one; it takes the newer first | "long core reset with two buffers sealed" |
| CLOSE_ORDER | two buffers closed and sealed in order; the later one is offered first, replayed, and the earlier one follows after a core reset | "seal order with two closed buffers" |
| OK_AFTER_DROP | loss during writing, detected after the close; SEAL_OK arrives before the drop epoch | "drop during a seal" |
| DROP_IN_SYS_LOSS | sys loss while writing; segment sealed OK before the sys reset and replayed | "clock loss: seal drop, mask, reset with sys stopped" |
| MASK_WAIT | sys reset clears FULL; MASK_REQ clears before core has seen FULL fall | the supervision stand-in clears MASK_REQ 64 sys cycles after release in every sys reset test |

## What the model leaves out

- Fixed waits of the RTL (dwell, discard window, SEAL_REQ rest, supervision
  timing) appear as guards that a crossing has settled.  The numbers behind
  them assume that both clocks run; the testbench stops the sys clock in two
  tests, but no proof covers a stopped clock.
- Supervision's RTL asserts the sys reset without MASK_ACK while core is held
  in reset.  The model has no held core reset and always waits for MASK_ACK,
  so this path is not checked.
- Counting of SEGMENTS_RECORDED, DROPPED and REPLAYED and the descriptor
  flags are not modeled.
- The write and read pipelines are not modeled cycle by cycle; Section 5.6
  gives the reason.

## Sample window as a second source

`WINDOW=true` adds the sample window of Section 14.3 of the specification:
RECORD_ENABLE crossing to sys in order, the sys idle level, bridge_empty,
playback and the order checks of the hand-over.  With `WINDOW=false` the
model keeps the state space of the bridge alone, which the design runs
below show by their unchanged state counts.

### Design runs

All runs at the commit of the specification update (fd42dbe after its rebase) with four threads on the shared 15-core machine (load
average 4 to 11), `protocol/run_models.sh` with `MODEL_SKIP='queues.*|fifo.*'`:

```
bridge-safety                      pass     21082832 states   207 s
bridge-window-1                    pass      5104884 states    53 s
bridge-window-2                    pass      5909603 states    66 s
bridge-window-liveness-1           pass      5104884 states   164 s
bridge-window-liveness-2           pass      5909603 states   221 s
bridge-liveness-2                  pass      1400887 states    62 s
bridge-liveness-1                  pass        91700 states     3 s
run_models: 1373 s
29 passed, 0 failed, 27 skipped
```

| Run | Settings | States | Time | Result |
|-----|----------|--------|------|--------|
| window-1 | `WINDOW=true BUDGET=1` | 5,104,884 | 53 s | no error |
| window-2 | `WINDOW=true BUDGET=2 LOSSES=false SEAL_HANDSHAKE=false` | 5,909,603 | 66 s | no error |
| window-liveness-1 | window-1 with `LIVE=true` | 5,104,884 | 164 s | no error |
| window-liveness-2 | window-2 with `LIVE=true` | 5,909,603 | 221 s | no error |

The cover "playback starts" is hit in every window run.  The safety run of
the bridge alone took 207 s on four threads against the 64 s on eight
threads recorded above, on a machine shared with other work.

### Mutant runs

```
bridge-mutant-ENABLE_SETTLE        fail          531 states     0 s  invariant "no bridge segment in progress during playback" failed
bridge-mutant-IDLE_ONE_LEVEL       fail       288773 states     7 s  invariant "no bridge segment in progress during playback" failed
bridge-mutant-ENABLE_REFUSED       fail          326 states     0 s  invariant "no bridge segment in progress during playback" failed
bridge-mutant-EMPTY_MASK           fail       157881 states     3 s  Assertion failed: ... a segment sealed before the playback is neither replayed nor counted before it
bridge-mutant-EMPTY_REPLAYER       fail       181726 states     4 s  invariant "the replayer neither takes nor replays during playback" failed
bridge-mutant-EMPTY_LEVELS         fail       530004 states    10 s  invariant "the replayer neither takes nor replays during playback" failed
bridge-mutant-BUSY                 fail       210081 states     4 s  Assertion failed: ... a segment sealed before the playback is neither replayed nor counted before it
bridge-unneeded-READY_HOLD         pass      5104884 states   195 s
bridge-unneeded-EMPTY_DISCARD      pass      5106012 states   196 s
bridge-unneeded-EMPTY_BUSY         pass      5104884 states   181 s
bridge-unneeded-MASK_BUSY          pass      7308628 states   272 s
```

The eleven mutants of the bridge alone failed as before, ACK_REST with
13,244,993 states in 113 s.  The four unneeded-rule runs above ran on one
thread.  They were then moved to four threads and took 50, 51, 49 and 74 s.
`bridge-mutant-BUSY` turns off EMPTY_BUSY and MASK_BUSY together, because
each covers the other.

The first traces, in short:

| Rule off | Trace |
|----------|-------|
| ENABLE_SETTLE | RECORD_ENABLE set and cleared; sys opens a segment with the set value; core still sees the old sys idle level; playback starts |
| IDLE_ONE_LEVEL | three idle levels; at an offer core sees "no buffer in Write to Sealed" rise before "none Offered" falls and before FULL; playback starts with a buffer Offered |
| ENABLE_REFUSED | RECORD_ENABLE set during playback reaches sys and a segment opens |
| EMPTY_MASK | MASK_REQ raised; a segment is offered and its FULL rise waits in the first stage; sys reset; playback starts before core has seen FULL rise and fall |
| EMPTY_REPLAYER | replayer takes a buffer, sys sees HOLD and counts it idle in Returning; playback starts before the replay |
| EMPTY_LEVELS | take; core reset while HOLD is in the synchronizer; FULL seen again and the discard window ends; recorder sees the stale HOLD and clears FULL; sys idle reaches core; playback starts while core sees FULL high; the replayer takes the buffer |
| EMPTY_BUSY with MASK_BUSY | a sys loss; sys reset with a buffer Sealed; MASK_REQ falls before the busy fall reaches core; playback starts before core has counted the segment |

No directed test exists yet for these traces.  Each condition is stated in
Section 14.3 of the specification, and the busy wait before MASK_REQ falls in
Section 5.2.5.

### Planted faults of the new checks

- The end of the RECORD_ENABLE wait given a guard that is never true
  (`build/bridge/protocol/planted_quiet.m`): `cover "playback starts" not
  hit`, 4,629,888 states, with and without `LIVE=true`.
- The same end allowed only before the first loss or reset
  (`planted_quiet_once.m`): with `BUDGET=1 LIVE=true` and losses the run
  gave no verdict within 300 s.  With `LOSSES=false SEAL_HANDSHAKE=false`
  it reported `liveness property "playback can always start again"
  violated` after 408,524 states in 39 s.
- The unneeded-rule check fails once the rule is needed: `READY_HOLD=false
  ENABLE_REFUSED=false` with the expectation pass gave `FAIL: expected pass`
  on invariant "no bridge segment in progress during playback" (181 states).

### Model changes while the window was added

| # | Observation | Change |
|---|-------------|--------|
| 1 | With busy as a full synchronizer per buffer and the sys idle register as a stage of its own, the run with one event explored about 100 million states in 300 s without finishing. | busy held only as the fall of a segment lost at a sys reset; the idle register merged with its source: 8,124,202 states |
| 2 | A ghost bit per buffer for "sealed, not yet replayed or counted" nearly doubled the space. | the bit removed; the start of playback checks one bit per buffer for a sealed segment lost at a sys reset and not yet seen in core, and the two hand-over invariants cover the rest: 5,104,884 states |
| 3 | Without losses or resets the window multiplies the state space by 51 (820 to 41,816 states). | none, the cost of the window variables |
| 4 | Two resets without losses: 46,497,403 states in 484 s with that ghost, 32,271,595 states in 295 s without it. | `SEAL_HANDSHAKE=false` seals in one step for that run: 5,909,603 states in 55 s |
| 5 | The safety run with one event and losses passed with EMPTY_BUSY and MASK_BUSY each turned off alone, and failed with both off. | both kept as rules; the pair is the mutant, each alone an unneeded-rule check |

### What the window runs leave out

- No window run is unbounded.  Two events are checked only as resets of core
  or sys without losses and with the seal in one step.  The runs of the
  bridge alone cover losses and the seal handshake.
- The busy level is held only as the fall of a segment lost from Sealed at a
  sys reset.  The fall at an offer is taken to reach core before a sys reset,
  which the mask handshake guarantees in the RTL.
- The sys idle register is merged with its source, so its one-cycle lag is
  covered only by the any-delay synchronizer.
- The 128-cycle RECORD_ENABLE wait is a guard that the CONTROL and sys idle
  crossings are settled.  The cycle figures behind it, given in Section 14.3
  of the specification, are not checked by the model.
- bridge_empty is a register in the RTL, so it shows the conditions of the
  cycle before.  The model evaluates them when playback starts, so that
  one-cycle lag is not checked.
- A loss not yet counted when core is reset is taken as forgotten with the
  counters.
