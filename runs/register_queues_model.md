# Queued register crossing model runs

The model is `protocol/register_queues.m`, checked with Rumur v2025.02.02 and
gcc (`-O2 -mcx16`), at most four threads.  It covers the request queue and the
answer queue of `reg_port` (both `cdc_gray_fifo` cells with their flush
handshake), the register bus master of `reg_port` with its command tag drop,
the host side of `host_bridge` at the message level, the core reset view in
host, host resets and core resets.  `make -C protocol queues` runs the design
configurations and `make -C protocol queues-mutants` turns off one rule at a
time.  Both are built under `build/queues/protocol/`.

## 1 Model

### 1.1 Queues

Each queue has depth 2 and pointers that count modulo 4, so both full and
empty are reached.  The cell's flush handshake is modeled as the RTL does it:
a reset raises the side's request and leaves the pointers alone, a side
clears its pointers while it sees the peer's request or the peer's
acknowledge against its own request, and the request falls one edge after the
clear.  Each side's flush logic is one step per clock edge.  A clear of a
pointer at 2 (gray 11) changes two bits, so the next sample of that pointer
may be any value.

Every crossing (pointer views, the request and acknowledge pair of each side)
is one step that copies the source at any time, so any delay and any lost
pulse is possible.  When a side changes request and acknowledge in one edge,
the peer may see either flag first.  The extra flag stage of the cell is a
guard: a flag view changes only when the pointer view of the same direction
is settled.

### 1.2 reg_port, host side and resets

reg_port takes a request only out of core reset, idle, and with the answer
queue's write side ready.  The take, the access and the slave answer are one
step; the answer push is the next one, and an answer the queue refuses is
dropped.  The register slaves are a log of performed words (reads and writes,
because a read can have side effects).  The word chosen to fail gives one
non-OK status.

The host side runs commands of 1 to `MAX_WORDS` words with one chosen failing
word or none, counts outstanding requests, takes answers in order, latches the
first non-OK status and sends a trailer when every pushed word has its
answer.  When its core reset view rises it latches the cut for the command,
stops pushing, takes what is in the answer queue and answers the rest RESET.
The view has a first stage and a final stage; a core reset ends only after
the first stage caught it (or a host reset held the view), and no pulse is
lost after the first stage.

A host reset returns the decoder to idle, flushes both queues on the host
side and flips the epoch at its end.  A core reset clears reg_port and its
tag state and flushes the request queue.  The answer queue's write side is on
the kept core reset, which is never asserted in the model.

### 1.3 Checks

Messages carry the age of their command (current, the one before, older) and
the word number.  The following are errors:

| Check | Where |
|---|---|
| answer taken for another command or word, or unexpected by the host side | host takes an answer |
| word performed after its command's first non-OK answer, or after the host side answered it RESET (H4) | reg_port performs |
| words of a command not performed once each, as a leading part | reg_port performs |
| tag drop applied to a word of another command | reg_port drops |
| answer given before a core reset lost when the host side answers RESET (H3) | host answers RESET |
| non-OK answer to a word that succeeds, OK answer to the failing word | host takes an answer |
| trailer count differs from the OK answers taken or from the words before the failure | trailer |
| push into a full queue, over an unread word, pop of a word never written | queue |
| no rule enabled (Rumur's deadlock check): a command that never ends | every state |

H5 (no answer of an earlier epoch paired with a later request) is covered by
the first row, because the age of an answer is compared with the request.

## 2 Timing rules the model needed

The model has no clock, so the following fixed waits of the RTL are guards.
Each was added after a counterexample that a cycle count rules out.  The RTL
must keep these relations.  The wait of the last row was added to `reg_port`
for the finding of 5.3.

| Guard | Relation in the RTL |
|---|---|
| flag view after pointer view | the cell's flag views have one stage more than its pointer views |
| no answer queue write-side flag falls between take and push | the push follows the take by two core cycles, a flush lasts more than five |
| request queue leaves a core reset flush only after the core reset view rose | that flush needs the core out of reset plus two crossings; the view takes three host cycles |
| core reset view falls only after the request queue's write side saw the flush | both are three-stage host-domain views of the same reset, and the reset lasts at least three host cycles |
| answer queue leaves a host reset flush only after reg_port sees the request queue flush | reg_port's view takes three core cycles, the flush a round trip |
| request queue leaves a host reset flush only after the answer queue's write side sees its flush | as above |
| core reset at least three host cycles | as in the specification |
| host pushes only after the answer queue's write side saw its read side's request low and dropped its acknowledge | req_ready waits until the answer queue's host side has been out of its flush for ANSWER_SETTLE (14) host cycles; the request fall reaches the write side's acknowledge within five core cycles and its fall the host side within four host cycles, 9.6 host cycles at 53.33 and 60 MHz |

## 3 Design runs

```
$ make -C protocol -k queues
queues-host2               pass      2005967 states    22 s
queues-core1               pass      1728588 states    16 s
queues-both                pass      1977894 states    21 s
queues-host2-core1         pass      8301197 states    85 s
```

The runs on four threads before the rule of 5.3 (READY_SETTLE), from the earlier
run of this record, and after it are compared below.

| Run | Settings | Before: states, time, result | After: states, time, result |
|---|---|---|---|
| queues-host2 | 2 host resets, no core reset, reads only, 1 to 2 words | 2,008,007, 19 s, no error | 2,005,967, 22 s, no error |
| queues-core1 | 1 core reset, no host reset, reads and writes, 1 to 3 words | 1,728,588, 16 s, no error | 1,728,588, 16 s, no error |
| queues-both | 1 host reset, 1 core reset, reads only, 1 word | 1,977,894, 19 s, no error | 1,977,894, 21 s, no error |
| queues-host2-core1 | 2 host resets, 1 core reset, reads only, 1 word | 648,702, 5 s, error (5.3) | 8,301,197, 85 s, no error |

The state count at an error depends on the order in which the threads meet
it (585,918 and 1,400,067 in other runs of queues-host2-core1 without the
rule).  With one host reset the new guard never blocks a push that
READY_WAIT allows, so queues-core1 and queues-both explore the same states as
before.  The full space (3 words, 2 host resets and a core reset) did not
finish.
One host reset and one core reset with 2-word commands explored more than 11
million states in 200 s on two threads without a verdict, so the runs are
split as above.  Two host resets in a row are in queues-host2; a core reset
during a host reset is in queues-both.  Both together are in
queues-host2-core1, which failed on the cell behavior of 5.3 until req_ready
waited for the answer queue to settle.
The liveness property (`LIVE=true`) was not run; a command that never ends
shows only through the deadlock check once the reset budget is spent.

## 4 Mutant runs

Each mutant turns off one rule and must give an error.  Two of the ten do
not.  The mutants ran on one thread each, four at a time, with the settings
of the Makefile.  READY_SETTLE turns off the rule of 5.3 and runs with the
settings of queues-host2-core1.

```
$ make -C protocol -k -j4 queues-mutants
```

| Rule off | States | Time | Result | Error |
|---|---|---|---|---|
| TAG_DROP | 78 | 0 s | error | word performed after its command failed |
| RESET_STAGE | 274 | 0 s | error | answer given before the core reset is lost |
| ANSWER_KEEP | 1,217 | 0 s | error | answer given before the core reset is lost |
| PUSH_STOP | 10,742 | 0 s | error | word performed after it was answered RESET |
| EPOCH_COMPARE | 2,005,967 | 67 s | **no error** | see 5.4 |
| ANSWER_DROP | 21,378 | 1 s | error | answer the host side does not expect |
| ID_KEEP | 1,480,769 | 49 s | **no error** | see 5.4 |
| FLUSH_CLEAR | 1,226,396 | 36 s | error | tag drop answers a word of another command |
| READY_WAIT | 409,102 | 11 s | error | answer given before the core reset is lost |
| READY_SETTLE | 3,821,805 | 138 s | error | answer given before the core reset is lost |

Their traces, each a directed test for the reg_port and host_bridge unit
testbenches, are listed below.  "Settled" means every crossing involved has
caught up.

| Rule off | Trace | Test |
|---|---|---|
| TAG_DROP | read of 2 words, word 0 refused; both pushed; reg_port answers word 0 non-OK and then performs word 1 | two-word command with a refusing slave at word 0: word 1 must not reach the register bus, its answer carries the failing status |
| RESET_STAGE | 1-word read; reg_port pushes the answer; core reset at once; the core reset view rises before the answer pointer reaches the host side; host answers RESET | assert rst_n in the core cycle after the answer push: the host side must report OK, done 1 |
| ANSWER_KEEP | as above, with the answer queue flushed by the core reset | same test; the answer must survive a core reset on rst_n alone |
| PUSH_STOP | 1-word read starts; core reset, seen by the host side and ended; request queue flush completes while the view is still set; host pushes the word, answers it RESET, reg_port performs it | start a command within three host cycles after a short core reset ends: no rbus_valid for a word answered RESET |
| ANSWER_DROP | 1-word read; reg_port takes it; host reset, answer refused and held; a second host reset brings the epoch back; the held answer is pushed after the flushes and taken between commands | two host resets within a few cycles while reg_port has an access in flight: no answer may reach the host side after the flushes |
| FLUSH_CLEAR | read A with a failing word, tag 1; read B pushes (tag 0) and is flushed by two host resets before reg_port takes it; read C has epoch and tag of A; reg_port drops C's word by A's failure | as the trace: C must be performed and answered OK |
| READY_WAIT | host reset; request queue flush ends while the answer queue's read side still flushes; 1-word read pushed, performed and answered; core reset; host side sees the view with ans_valid low and answers RESET | release a host reset, push at once, assert rst_n right after the answer push: trailer must be OK, done 1, and no later answer may appear |
| READY_SETTLE | the trace of 5.3: a second host reset before the answer queue's write side dropped the acknowledge of the first flush; the read side leaves its flush on that acknowledge and enters it again on the next; a word pushed in between is answered with ans_valid low; core reset; host answers RESET | the flush testbench of the host unit tests (5.3) |

## 5 Findings on the specification

### 5.1 Tag drop across two host resets

The specification states that {epoch, tag} differs between any two consecutive
commands that push requests.  That holds at the host side, but reg_port
compares with the last request it took.  If every word of the middle command
is flushed by a host reset before reg_port takes it, two host resets bring
both epoch and tag back to the values of the earlier command.  A failure of
that command then drops the words of the new one (FLUSH_CLEAR trace).  The
model needs this rule: reg_port forgets its failure and last {epoch, tag}
while the request queue's read side is flushing.  The flush is seen on every
host reset, because the write side holds its request until the read side
acknowledges it.

### 5.2 Request pushed while the answer queue still flushes

The two flushes of a host reset end independently.  When the request queue's
flush ends first, the host side can push a request, and reg_port answer it,
while the answer queue's read side still flushes with ans_valid low.  A core
reset then makes the host side answer RESET for a word whose answer is queued
(H3), and the answer appears later.  The window is about one host cycle when
the core clock is faster than the host clock.  The model needs this rule:
req_ready also requires the answer queue's read side to be out of its flush
(inside reg_port, the request queue's write-ready ANDed with the inverse of
the answer queue's read-side flushing).  The request queue's write enable
must wait in the same way (5.3).

### 5.3 Second reset of one side during a flush

The run queues-host2-core1 failed with "answer given before the core reset is
lost" (1,400,067 states in 11 s on four threads in one of its runs).  Its
trace, for the answer queue with its read side on host and its write side on
core, is as follows.

1. A 1-word read is pushed.  Host reset 1 raises the read side's request and
   the write side acknowledges it.
2. After the release the read side sees the acknowledge, clears its pointer
   and drops its request, and the write side sees the drop.
3. Host reset 2 raises the request again before the write side has dropped
   its acknowledge, and clears the read side's flag views.
4. The read side sees the old acknowledge, takes it for the new one and drops
   its request.  The write side drops the acknowledge, then sees the new
   request and acknowledges again.
5. The read side sees the acknowledge low and leaves its flush, and the host
   side pushes a 1-word read.
6. The read side sees the new acknowledge and enters its flush again.  reg_port
   performs the word and pushes its answer while ans_valid is low.
7. A core reset raises the host side's view, and the host side answers RESET
   for the word whose answer is queued (H3).

No pointer goes wrong, but the read side's flushing state is not monotonic
after a double reset.  The fix is local to `reg_port` and leaves
`cdc_gray_fifo` as it was.  req_ready waits until the answer queue's host side
has been out of its flush for ANSWER_SETTLE host cycles, 2 * (FLAG_STAGES + 2)
+ FLAG_STAGES + 1 = 14 with the cell's three flag stages.  The read side's
request is low from before the wait starts.  Its fall reaches the write side's
acknowledge within FLAG_STAGES + 2 core cycles (three stages, one cycle of
sampling and the acknowledge edge), and the acknowledge fall reaches the host
side within FLAG_STAGES + 1 host cycles.  Once the wait ends, nothing left in
the handshake can take the read side back into a flush before the next host
reset.  An acknowledge raised for the second reset stays high as long as the
write side sees the second request, several host cycles, so the host side sees
it within the wait and restarts the count.  A core cycle is counted as two
host cycles, so the wait covers the round trip for a core clock down to half
the host clock.  At 53.33 and 60 MHz the round trip is 9.6 host cycles.  In
the model the rule is READY_SETTLE: the host side pushes only while the write
side's view of the read side's request and its acknowledge are both low.

The sequence was driven in RTL by the flush testbench of the host unit tests
(`tb/unit/host/tb_flush.v`), which drives reg_port's host port directly.  It
applies a 12-cycle host reset and a second one of 1 or 2 host cycles that
starts 60 to 140 ns after the first release, in 0.5 ns steps and at nine
host-to-core phases.  The host side pushes one read as soon as its core reset
view shows the core running, and a core reset follows 0 or 1 core edges after
the edge that writes the answer, 5,760 double resets in all.  Its results are
listed below.  The first two rows are runs of `tb/unit/host/run.sh` on the
reg_port of the design before (given through HOST_UNIT_RTL) and after the fix,
and the last row is a run of the testbench alone on a copy of the fix whose
request queue write enable is req_valid alone.

| reg_port | Host side entered its flush again | of these after the push | Answers hidden from the core reset | Runs without exactly one strobe |
|---|---|---|---|---|
| before | 575 | 575 | 0 | 0 |
| after | 575 | 0 | 0 | 0 |
| after, write enable not gated | 575 | 0 | 0 | 5,760 |

The second reset takes the host sides of both queues out of their flushes at
host edges 6 and 7 after its release, because the request queue's write side
runs the same handshake at the same edges.  Before the fix the push fell in
that window every time it opened.  The H3 error of the model's trace was not
reached in any run.  The request reaches the core only when the request
queue's core side sees the second request fall, at the core edge at which the
answer queue's write side drops its acknowledge, and the answer is written
four core edges later, after the host side has seen the acknowledge fall
(three host edges).  The answer therefore finds the host side out of its
flush, and the extra stage of the core reset view shows it before the reset.
The model has no clock and lets the answer come first.  The check of a hidden
answer was seen to fail, on all 5,760 runs, with the host side's view of the
acknowledge forced high from the answer write to the end of the core reset
(`+plant_hold_flush`).

Through `host_bridge` the window cannot be met.  A command needs five bytes
after the release and no byte moves in the first three host cycles, so the
host unit tests offered their first request at host edge 11 after a release at
the earliest, and pushed it at edge 12 before the fix and at edge 26 with the
wait.  In the chip the host reset is asserted only with sup, because the host
clock is never taken as dead again, so two host resets within a flush come
only from resets forced at the pins in the testbenches.

The testbench also showed a fault of the design before the fix.  The request
queue's write enable was req_valid alone, while req_ready also needed the
answer queue's host side out of its flush.  `host_bridge` holds req_valid
while it waits, so whenever the request queue was ready and the answer queue
was not, the queue took a word that `host_bridge` did not count and took it
again when req_ready rose.  A version of the fix that gated req_ready alone
gave two register bus strobes for the one pushed word in every run (last row
of the table).  In the design before, both host-side flushes end at the same
host edge in simulation, so only a skew of one cycle between their
synchronizers, as in 5.2, opens that window.  The write enable is now gated by
the same condition as req_ready.  The model cannot show this, because its push
takes the guard and the queue in one step.

The cell still leaves a flush on the acknowledge of an earlier one after a
second reset of one side within a few cycles.  The link crossing uses the same
cell and was not checked for it, and no run has two core resets, which could
do the same to the request queue's core side.

### 5.4 Rules the model does not need

With the timing relations of Section 2 and the rule of 5.1, no answer of an
earlier epoch survives a flush, so the epoch compare at the host side and the
host reset keeping epoch and tag are never needed: both mutants pass.  The
EPOCH_COMPARE mutant explores exactly the states of queues-host2
(2,008,007), so an answer of another epoch never reaches the host side.  They
stay in the design as a second defence, but no run shows a case that needs
them.

### 5.5 Other points

- The host side must latch the core reset view for the current command.  The
  view can fall while answers are still being taken, and a host side that
  acts only while the view is set pushes the next word of the cut command.
- A request still queued when a host reset starts can be performed until
  reg_port sees the request queue's flush (about three core cycles).  This
  matches the Host reset table of the interface specification only if "REQ
  falls with the reset" is read as the flush request reaching reg_port.

## 6 Decisions not fixed by the specification

- Queue depth 2 and one non-OK status stand for depth 16 and REFUSED or
  UNMAPPED.  The first synchronizer stage of pointer and flag views is not a
  separate step; the view copies the source at any time.  With a separate
  first stage, one host reset alone did not finish in 250 s.
- Pointer values are kept modulo 4, and a cleared word slot is forgotten.
- The kept core reset is never asserted, and the command time-out, the
  response bytes and the write data pacing are not modeled.
- The performed log counts reads as well as writes.
- Commands are reads only in the runs with host resets (`WRITES=false`).
  Reads and writes take the same path in the model, so this halves the space
  without removing a behavior.
