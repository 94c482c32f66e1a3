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
must keep these relations.

| Guard | Relation in the RTL |
|---|---|
| flag view after pointer view | the cell's flag views have one stage more than its pointer views |
| no answer queue write-side flag falls between take and push | the push follows the take by two core cycles, a flush lasts more than five |
| request queue leaves a core reset flush only after the core reset view rose | that flush needs the core out of reset plus two crossings; the view takes three host cycles |
| core reset view falls only after the request queue's write side saw the flush | both are three-stage host-domain views of the same reset, and the reset lasts at least three host cycles |
| answer queue leaves a host reset flush only after reg_port sees the request queue flush | reg_port's view takes three core cycles, the flush a round trip |
| request queue leaves a host reset flush only after the answer queue's write side sees its flush | as above |
| core reset at least three host cycles | as in the specification |

## 3 Design runs

```
$ make -C protocol -k queues
queues-host2               pass      2008007 states    19 s
queues-core1               pass      1728588 states    16 s
queues-both                pass      1977894 states    19 s
queues-host2-core1         fail       648702 states     5 s  answer given before the core reset is lost
```

| Run | Settings | States | Time | Result |
|---|---|---|---|---|
| queues-host2 | 2 host resets, no core reset, reads only, 1 to 2 words | 2,008,007 | 19 s | no error |
| queues-core1 | 1 core reset, no host reset, reads and writes, 1 to 3 words | 1,728,588 | 16 s | no error |
| queues-both | 1 host reset, 1 core reset, reads only, 1 word | 1,977,894 | 19 s | no error |
| queues-host2-core1 | 2 host resets, 1 core reset, reads only, 1 word | 648,702 | 5 s | error, see 5.3 |

The state count at an error depends on the order in which the threads meet
it (585,918 in an earlier run of queues-host2-core1).  The full space (3
words, 2 host resets and a core reset) did not finish.
One host reset and one core reset with 2-word commands explored more than 11
million states in 200 s on two threads without a verdict, so the runs are
split as above.  Two host resets in a row are in queues-host2; a core reset
during a host reset is in queues-both.  Both together are in
queues-host2-core1, which fails on the cell issue of 5.3 and is kept in
`make -C protocol` as a miss, so `make -C protocol` fails until it is fixed.
The liveness property (`LIVE=true`) was not run; a command that never ends
shows only through the deadlock check once the reset budget is spent.

## 4 Mutant runs

Each mutant turns off one rule and must give an error.  Two of the nine do
not.  The mutants ran on one thread each, four at a time, with the settings
of the Makefile; EPOCH_COMPARE was run again alone on four threads with two
host resets and 2-word commands, the settings in the Makefile now.

```
$ make -C protocol -k -j4 queues-mutants
```

| Rule off | States | Time | Result | Error |
|---|---|---|---|---|
| TAG_DROP | 78 | 0 s | error | word performed after its command failed |
| RESET_STAGE | 274 | 0 s | error | answer given before the core reset is lost |
| ANSWER_KEEP | 1,217 | 0 s | error | answer given before the core reset is lost |
| PUSH_STOP | 10,742 | 0 s | error | word performed after it was answered RESET |
| EPOCH_COMPARE | 2,008,007 | 19 s | **no error** | see 5.4 |
| ANSWER_DROP | 21,378 | 1 s | error | answer the host side does not expect |
| ID_KEEP | 1,481,789 | 54 s | **no error** | see 5.4 |
| FLUSH_CLEAR | 1,227,775 | 39 s | error | tag drop answers a word of another command |
| READY_WAIT | 422,794 | 12 s | error | answer given before the core reset is lost |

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
the answer queue's read-side flushing).

### 5.3 Second reset of one side during a flush (open)

The run queues-host2-core1 fails.  The answer queue's read side is reset
twice.  After the first flush its request falls, and the second reset raises
it before the write side has seen the fall.  The read side takes the write
side's acknowledge of the first flush as the acknowledge of the second and
leaves its flush.  The write side then acknowledges the second request, and
the read side enters its flush again.  A request pushed in between is
performed and answered, ans_valid is low, and a core reset makes the host side
answer RESET for a word whose answer is queued (H3).  No word is corrupted,
but the read side's flushing state is not monotonic after a double reset.

Requiring the acknowledge to be seen low after a new request was tried.  It
deadlocks when the write side's view misses the short low pulse of the
request, because the write side then never drops its acknowledge.  The cell
needs a minimum low time of the flush request after it falls, or a handshake
that does not depend on seeing a pulse, or the host side must ignore its core
reset view until the answer queue has been out of its flush for a round trip.
None of these was modeled in the time available.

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
