# Reset-domain model runs: gray FIFO cell, register queues, epoch bit

The gray FIFO cell of release 1.3 is modeled at the level of its flops and
synchronizer stages in `protocol/gray_fifo.m`, before its RTL.  The cell holds
both pointers in gray code only, writes the RAM slot at the write pointer in
every write cycle, keeps one slot spare and keeps the flush handshake of
release 1.2.  The register queue model `protocol/register_queues.m` now runs
with two core resets and with and without the epoch bit.  All runs use Rumur
v2025.02.02 and gcc with `-O2 -mcx16`, four threads at most, and are started
by `protocol/run_models.sh` with their expected verdicts.

## 1 Gray FIFO model

### 1.1 Flops, clocks and crossings

Every clock edge is one step that updates all flops of its side from their
values before the edge.  The two clocks interleave in any order, with at most
`W_RUN` write edges or `R_RUN` read edges in a row, which bounds the clock
ratio of a run.  The cell is modeled with 4 RAM slots and 3-bit gray pointers
(`ADDR_WIDTH + 1` bits, as in the cell of release 1.2), so the capacity is 3.

Each side has the flops of the cell: its gray pointer (no reset), its request,
acknowledge and cleared flops, the two-stage synchronizer of the peer's
pointer and the two synchronizer stages plus the view register of the peer's
flags (all on the side's reset).  A crossing wire that changed stays in flight
until an arrival step or the next edge of its source clock, and the first
synchronizer stage samples its old value until then.  A flag wire also
arrives after the first sample, because the clock plan bounds a `sync2` path
by one destination period.  Every bit of a pointer clear can therefore be
sampled old or new independently.

### 1.2 Resets

The resets of a run are listed below.  Each starts at any point between two
edges or inside an edge of its own side, and is released at an edge of its
own side once the peer clock has made `MIN_RESET` edges (4 in every design
run, 34 or more in the chip, where every domain reset lasts at least 16 sup
cycles).

| Reset | Clears | Keeps |
|---|---|---|
| write side | its flags and synchronizers, the writer's logic | write pointer, RAM |
| read side | its flags and synchronizers, the reader's logic | read pointer, RAM |
| writer alone | the writer's logic (reg_port on the core reset) | the whole write side of the cell (kept reset) |
| both sides | both sides at once, asynchronously | pointers, RAM |

A reset that starts inside an edge gives every kept bit whose next value
depends on a cleared register its old or its new value, each bit on its own:
the pointer bit that a push or pop changes, every bit of a pointer that a
clear changes, the RAM enable where it depends on the push, and the RAM data
unless it holds through the writer's reset (`DATA_KEPT`).  A flag flop of the
reset side may show its edge value for a moment before the reset clears it,
and the peer's first stage may catch that.  A forced reset comes from the
reset cell's flop, so with the timed qualifier (`QUALIFIER`) it reaches the
push and pop cleanly at the next edge; without it, it acts like one that
starts inside that edge.

### 1.3 Properties

Each word carries its position behind the oldest live word, so the reader must
take the word at position 0.  A clear of the write pointer ends the flush
epoch and discards every live word.  The checks are listed below.

| Property | Check |
|---|---|
| no word read that was not written in this flush epoch, no word read twice | "word read that is not live": the slot holds data written without a push, a word already read or a word discarded by a flush |
| order kept, no word lost | "word read out of order, an earlier word lost" |
| data whole | "word read with data that its writer's reset changed" |
| no unread word overwritten by the write of every cycle | "unread word overwritten" |
| capacity | invariant: live words at most `DEPTH - 1` |
| no deadlock | liveness: from every state a state can be reached with both sides out of reset, both flushes ended, every synchronizer settled and the queue empty |
| the runs reach a second reset of one side within its flush | cover, in every run with two resets of that side |

A word can be lost in exactly three ways, and each is allowed by a reset:

* it is in the queue when the write side clears its pointer in a flush, which
  only a reset of either side starts;
* its push meets the start of its writer's reset and the pointer bit keeps its
  old value;
* its pop meets the start of its reader's reset and the pointer bit takes the
  new value, so the word is gone with the reader's logic.

Rumur's deadlock check is off for this model, because a clock can always
tick; the liveness property stands for it.

### 1.4 Runs of the cell

The four design runs give the cell the resets and clock ratios of its users,
as the specification's reset classes list them.

| Run | Write side | Read side | Resets | Edges in a row | Write data |
|---|---|---|---|---|---|
| fifo-request | host | core | 2 host alone (asynchronous), 2 core alone (asynchronous or forced) | 2 host, 1 core | kept (4.2) |
| fifo-answer | core, kept reset | host | 2 writer alone (core reset of reg_port), 2 host alone | 1 core, 2 host | kept: the answer registers are loaded one cycle before the push |
| fifo-link | core | link | 2 forced core, 2 forced link, 1 of both at once (PLL_CORE unlock or sup) | 1 core, 3 link | cleared by the core reset (framer symbol) |
| fifo-ratio | any | any | 2 and 2 alone, asynchronous | 3 and 3 | kept |

fifo-link-live and fifo-ratio-live repeat the last two with one reset of each
side alone and the liveness property.

## 2 Register queue model changes

The runs with two core resets needed three changes, each from a
counterexample of Section 4.

| Change | Rule |
|---|---|
| A second core reset that starts while the host side's core reset view is still up, with no gap on its way through the view, counts as seen (`SEEN_AGAIN`). | model bookkeeping |
| A core reset is released only after the request queue's host side has seen its flush request and acknowledged it, or while a host reset is on (`LONG_CORE_RESET`). A core reset lasts 16 sup cycles or more (specification, Section 10). | timing of the specification |
| `EPOCH` off gives requests and answers without the epoch bit: the host side never flips it, the core side compares the tag alone. | design choice (Section 5) |

Two assertions show whether the epoch bit ever decides anything: "answer of
another epoch reaches the host side" at every answer the host side takes, and
"the epoch alone decides a tag drop" at every request reg_port takes while it
holds a failure.

## 3 Design runs

The design runs of `protocol/run_models.sh`, on four threads each, are
listed below.  The register queue runs are without the epoch bit.  Times are
from a machine that other jobs kept at a load of about 24 on 15 cores.

| Run | States | Time | Result | Left out |
|---|---|---|---|---|
| bridge-safety | 21,082,832 | 168 s | no error | unchanged model |
| queues-host2 | 1,662,431 | 14 s | no error | core resets, writes |
| queues-core2 | 3,148,048 | 25 s | no error | host resets |
| queues-host2-core2 | 13,189,534 | 120 s | no error | writes, commands of more than 1 word |
| fifo-request | 1,255,965 | 52 s | no error, liveness holds | clock ratios other than the host and core ratio |
| fifo-answer | 259,289 | 10 s | no error, liveness holds | resets of the kept write side |
| fifo-link | 4,346,338 | 32 s | no error | asynchronous resets of one side alone, liveness |
| fifo-ratio | 4,210,994 | 31 s | no error | writer resets alone, liveness |
| fifo-link-live (1 thread) | 1,262,775 | 71 s | liveness holds | more than one reset of each side alone |
| fifo-ratio-live (1 thread) | 748,203 | 32 s | liveness holds | more than one reset of each side |

A run with more resets holds every behavior of one with fewer, because every
reset is optional.  queues-host2-core2 therefore covers queues-both,
queues-host2-core1 and queues-host1-core2, and queues-core2 covers
queues-core1, which are in `make -C protocol queues` but not in the step.
Their results with and without the epoch bit are in Section 5.  The long core
reset rule shrinks the spaces with core resets: queues-core1 from 1,728,588
to 834,349 states, queues-both from 1,977,894 to 950,508 and
queues-host2-core1 from 8,301,197 to 4,009,530 (with the epoch bit).

## 4 Counterexamples and tests

### 4.1 Second reset of one side within its flush

The answer queue run with `MIN_RESET=1` fails (128,258 states) with "word read
that is not live".  Its trace, with the host as the read side:

1. A host reset raises the read side's request; the core side sees it,
   clears its pointer and acknowledges.
2. After the release the host side sees the acknowledge, clears its pointer
   and drops its request.  The core side samples the request low once.
3. A second host reset of one core edge raises the request again.  Its
   synchronizers restart from zero and fill with the core side's acknowledge,
   which is still up from the first flush.
4. The core side's view shows the request low, so it drops its acknowledge,
   leaves its flush and pushes a word.  It then sees the request high again,
   clears its pointer (discarding the word) and acknowledges.
5. The host side takes the old acknowledge as the answer to its second
   request, clears, drops its request, sees the acknowledge fall and leaves
   its flush while its pointer view still shows the discarded word, which it
   reads.

The cell takes an acknowledge raised for an earlier request when a second
reset of the same side is shorter than a flush round trip.  The read pointer
is then ahead of the write pointer, and the reader goes on reading stale slots
until the next reset.  This is the cell behavior that the host unit flush
testbench showed for two host resets (req_ready's 14-cycle settle wait hides
it for the answer queue), here for any side of any user.  It needs no change
in the chip, because every domain reset lasts 15 sup cycles or more, far more
than the 4 peer edges with which every design run passes (2 suffice in
fifo-request, 3 in fifo-link, and fifo-answer fails with 2).

Tests:

* Supervisor unit test: a PLL_CORE lock drop of one sup cycle, a forced core,
  link or capture reset and a sys loss each hold the domain reset low for at
  least 15 sup cycles (16 for core; the link reset ends up to one sup cycle
  earlier, because its cell releases on the faster link clock).
* Cell unit test on `cdc_gray_fifo` (`tb_fifo_second_reset` in
  `tb/unit/rdc`), at the clocks of each user: after a long reset of one
  side, a second reset of that side that starts 0 to 4 of its cycles after
  it dropped its flush request, with the write side pushing whenever it is
  ready.  No word pushed before a second read-side reset may be read, no
  word may come out of order or be lost once both sides have left the
  flush, and both pointers must agree at the end.  With the link crossing's
  clocks a second read-side reset of 1 or 2 link cycles fails 19 of 120
  trials, the model's trace at the chip's clocks, and the run must fail;
  600 ns second resets of either side pass for all three users.  Short
  second resets with the answer and request queue clocks, and short
  write-side resets at any clocks tried, failed no trial in sweeps by hand
  (`runs/tests_rdc.md`, "Second reset of one side in the gray FIFO cell").
  The test documents why the minimum reset length is a rule of the cell.

### 4.2 Writer's reset inside a push edge, write data cleared by that reset

The request queue run with `DATA_KEPT=false` fails at once (1,271 states)
with "word read with data that its writer's reset changed".  A host reset
starts inside the host edge of a push: the gray pointer bit takes the push,
but the RAM slot takes the request with some bits of address, data and write
flag already cleared, because `host_bridge` drives them from registers on the
host reset.  The core side sees the pointer step two edges later and the
flush request only three edges later, so it takes the mixed request and
performs it (a write to a wrong address, or with wrong data).

The gray rule makes the pointer whole or absent but not the word.  The
request queue is safe only while the host reset never starts alone with the
host clock running.  Today the host reset is asserted only with sup, which
resets core as well.  A host reset on host clock loss, with the clock still
giving an edge, meets this case.  The fix is to present the request from
registers that the host reset does not clear (address, write flag, data,
tag), or to stage the push in two steps as the kept settings are, so the
commit flop sees the reset a whole cycle before the commit.  fifo-request runs
with the fix.  The answer queue meets the rule already, and the link crossing
meets it because its only asynchronous core resets also reset the link side.

Test: in the top-level testbench, a write burst with a host reset forced
inside the setup window of the host edge at which a request is pushed,
emulated in RTL simulation by forcing the request queue's write data to the
host bridge's reset values (address, data and write flag zero) for that one
edge.  No register bus strobe may carry an address, data or direction that
the host did not send.

### 4.3 Short second core reset in the register queues

With two core resets and no minimum reset length, queues-core2 fails (934,779
states) with "answer given before the core reset is lost", and the
one-word run with "word performed after its command failed or was answered
RESET" (queues-mutant-LONG_CORE_RESET, 24,164 states).  Its trace is 4.1 on
the request queue's core side: a second core reset during the first flush,
released before the host side saw its request, lets the core side take the
host side's old acknowledge and leave its flush.  The host side never sees
the second request, pushes the next command's word, and its core reset view
rises only after the push, so it answers the word RESET while reg_port
performs it.  The rule `LONG_CORE_RESET` removes the case, and it holds in
the chip (Section 4.1).  The test is the supervisor test of 4.1; a reg_port
test with a core reset of 1 or 2 core cycles would fail, as expected.

### 4.4 Model faults

Two counterexamples were faults of the models, and each is kept as a mutant
that must fail.

* `SEEN_AGAIN`: the first queues-core2 run deadlocked (42,889 states),
  because the ghost that records whether the host side saw a core reset was
  cleared at every core reset.  A second core reset that starts while the
  view is still up from the first was then never counted as seen, and the
  request queue never left its flush.  A first correction that counted every
  view still up failed the other way (144,667 states, a word performed after
  RESET), because the view can still fall and rise again for the second
  reset; it counts now only while the view's first stage is up as well.  The
  mutant deadlocks (4,471 states).
* `FLAG_BOUND`: the first runs of the cell let a flag stay in flight for
  several destination samples, so a flag flop's short value at a reset was
  caught twice and a request rise was missed for two samples.  The clock plan
  bounds that path by one destination period.  With the bound off the cell
  still passes at the chip's ratios (fifo-request, fifo-answer, fifo-link),
  and fails only in fifo-ratio (91,084 states).  The routed-delay check of
  the clock plan (Register queue flush and Link symbol FIFO flush rows) is
  the RTL check.

### 4.5 Rules of release 1.3

Each rule of the gray cell fails when it is turned off, as listed below.

| Rule off | Run | States | Error | Trace |
|---|---|---|---|---|
| GRAY_ONLY (binary and gray copies) | fifo-answer | 284 | unread word overwritten | a core reset inside a push edge sets one bit of the binary copy and none of the gray copy; the next write of every cycle goes to the slot of an unread word |
| WRITE_ALWAYS (RAM written on push only) | fifo-answer | 495 | word read that is not live | a core reset inside a push edge: the gray bit takes the push, the RAM enable does not; the host side reads the stale slot |
| SPARE (capacity 4) | fifo-answer | 1,191 | unread word overwritten | four pushes fill every slot; the write of the next cycle hits the oldest unread word |
| QUALIFIER | fifo-link | 504 | word read with data that its writer's reset changed | a forced core reset reaches the push in the edge after the reset flop falls; the pointer bit takes the push, the symbol is mixed, the link side reads it before it sees the flush |
| all three (the cell of release 1.2) | fifo-answer | 1,164 | word read that is not live | as WRITE_ALWAYS |

Tests for the RTL of the cell:

* GRAY_ONLY and WRITE_ALWAYS: the crossing check fails on a planted binary
  pointer update, and a unit test asserts the core reset at each cycle of an
  answer push, with the pushed pointer bit forced to its old value and, in a
  second run, to its new value: the host side reads a consistent queue in
  both, every answer whole or absent.
* SPARE: a unit test fills the answer queue with the host side not taking:
  wr_ready falls at 15 words, and all 15 read back intact.
* QUALIFIER: an assertion in the link and reg_port unit tests that the write
  enable of a cell is never high at an edge at which the writer's reset cell
  output was already low before the edge, checked with forced core resets
  started at every core cycle of a burst; and the crossing check's planted
  unqualified enable.

### 4.6 Flush rules of release 1.2

The flush handshake stays as it is; the model found no fault in it other than
4.1, which the minimum reset length covers.  Of its two margins, the request
falling one edge after the clear (`CLEAR_LEAD`) is needed at the link ratio:
with it off, fifo-link fails (39,356 states).  A forced core reset just after
the core side acknowledged a link flush drops that acknowledge at once, and
the link side, three times as fast, takes it, drops its request in the same
edge and leaves its flush while its pointer view still holds a word that the
core side had pushed and then cleared.  The extra flag stage (`FLAG_STAGE`)
is not needed in any run, with one thread each:

| Run | Rules off | States | Time | Result |
|---|---|---|---|---|
| fifo-request | FLAG_STAGE | 891,450 | 22 s | no error |
| fifo-request | CLEAR_LEAD | 1,394,293 | 36 s | no error |
| fifo-request | both | 945,552 | 24 s | no error |
| fifo-link | FLAG_STAGE | 3,197,495 | 101 s | no error |
| fifo-link | CLEAR_LEAD | 39,356 | 1 s | error (above) |

The extra flag stage stays in the cell, one flop per flag.  Test for
CLEAR_LEAD: the link unit test with a forced core reset at each of the 8 core
cycles after the core side raises its acknowledge for a forced link reset; no
symbol may reach the serializer that the framer wrote before the flush.

## 5 Epoch bit

Every configuration of the register queue model passes with and without the
epoch bit, as listed below (four threads).  With the bit, neither "answer of
another epoch reaches the host side" nor "the epoch alone decides a tag drop"
fails in any run, so the epoch compare in `host_bridge` and the epoch in
reg_port's command identity never act.  An answer given for a request taken
before a host reset is pushed at most three core cycles after the take, and
the take comes before reg_port sees the request queue's flush, so the answer
meets the answer queue's write side either before it clears its pointer or
while it refuses words.  The failure state that the epoch guarded is cleared
by every request queue flush.

| Run | Resets (host, core) | With epoch: states, time | Without epoch: states, time |
|---|---|---|---|
| queues-host2 | 2, 0 | 2,005,967, 21 s | 1,662,431, 15 s |
| queues-core1 | 0, 1 | 834,349, 8 s | 834,349, 6 s |
| queues-both | 1, 1 | 950,508, 8 s | 950,508, 7 s |
| queues-host2-core1 | 2, 1 | 4,009,530, 36 s | 3,724,830, 35 s |
| queues-core2 | 0, 2 | 3,148,048, 27 s | 3,148,048, 26 s |
| queues-host1-core2 | 1, 2 | 4,022,076, 35 s | 4,022,076, 35 s |
| queues-host2-core2 | 2, 2 | 14,565,532, 148 s | 13,189,534, 136 s |

All passed.  Without the bit, resetting the tag at every host reset
(`ID_KEEP=false`) also passes (1,206,551 states, 12 s, host2 settings), so the
tag need not survive a host reset either; it stays as it is.

Decision: the epoch bit is removed from `host_bridge` and `reg_port`.  The
request queue narrows to 50 bits and the answer queue to 35, and reg_port
keeps the last tag alone.  With that change applied to a copy of the
repository, `tb/unit/host/run.sh` passed in both simulators (359 s),
including the review case H5 (a host reset between the request taken and its
answer, then a read at the first edge), and both lint runs of the chip and
the prototype top passed.  The port monitors of the top-level testbench that
check the epoch (`tb_reset_ports.v`, `tb_reset_plants.v` and the planted
answer epoch of the port monitor plants) go with the bit, and so do the epoch
rows of the unit interfaces and the specification's register port and host
reset rules.

## 6 What the runs leave out

* The cell is modeled with 4 slots and 3-bit pointers, the RTL has 16 slots
  and 5-bit pointers; a cell with `ADDR_WIDTH`-bit gray pointers (possible
  with the spare slot) is not modeled.
* Each run fixes a bound on the clock ratio; fifo-ratio covers ratios up to
  3 in both directions.  A clock that stops is not modeled apart from a run of
  edges of the other clock.
* A flop that a reset catches inside its window is assumed to settle to its
  old or new value before its next sample; a value that settles later is not
  modeled.
* Liveness is checked in fifo-request, fifo-answer and, with one reset of each
  side, in fifo-link-live and fifo-ratio-live; fifo-link and fifo-ratio check
  safety only.
* The kept write side of the answer queue is reset only with sup, which no
  answer queue run has; fifo-ratio resets both sides of a cell with kept data
  in any order.
* The register queue model keeps its message-level queues of capacity 2 and
  takes the whole-or-absent push at a core reset from the cell model.  Its
  host resets may be short, as before; its core resets are long.
* `protocol/run_models.sh` took 814 s on four threads (45 CPU-minutes) on the
  loaded machine, over the eight minutes aimed at.  The unchanged bridge
  ownership runs take 315 s of its 599 s of four-thread runs (Section 7).

## 7 Run step

`protocol/run_models.sh [OUTDIR]` (or `make -C protocol models`) runs every
configuration of the three models: the design runs with four threads one at a
time, then the one-thread runs four at a time, the longest first.  It fails
on a run whose verdict or error message differs from its list, on a time-out
(900 s a run by default), on a missing state count and on a run without a
result, and closes with a line of passed, failed and skipped runs.
`MODEL_SKIP` (an extended regular expression of run names) leaves runs out,
and each is listed as skipped.  It needs the Debian package rumur.

Its last run is summarized below (814 s wall, 45 CPU-minutes, load about 25
on 15 cores from other jobs).

| Phase | Runs | Wall time |
|---|---|---|
| four threads, one at a time | 11 (bridge safety 168 s, queues 159 s, FIFO 125 s, bridge mutants ACK_REST, ONE_OFFERED and CLOSE_ORDER 147 s) | 599 s |
| one thread, four at a time | 30 | 215 s |

Leaving out the bridge ownership runs, which this release does not change,
would save about 350 s of wall time.

The step was seen to fail with a 4-second time-out (19 of the 39 runs it then
had failed, exit status 1).  `check.sh` was seen to fail on an error message
other than the expected one and on an unknown constant.
