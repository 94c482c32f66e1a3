# Reset-domain crossing tests on release 1.2

Three unit tests place a reset at every cycle around a transfer that crosses
from a reset domain into state that the reset leaves alone: answers pushed
into the answer queue and kept writes under a core reset, and a clearing
write of CORE_RESET_COUNT against the count of a core reset
(`tb/unit/rdc`), and a pulse report in supervision's pipe when a forced sys
reset is decided (`tb/unit/supervisor`).  Planted faults show four checks of
the host unit testbench failing (`tb/unit/host`).  Every run below was made
on the RTL of release 1.2 (6fe5103, tree at 7a66c45) with Icarus Verilog 13,
and the testbenches were linted with Verilator 5.046.

## Core resets against answers and kept writes

`tb_rdc` connects `reg_port`, `sup_regs` and `chip_core` on one register
bus, with the behavioral memory cells.  The host side of the queues is a
model of the rules of `host_bridge` (Specification, Host Port and
Registers, Register port): words are pushed as fast as `req_ready` takes
them, answers are taken in order, read answers at the pace of the response
bytes (one word in four host cycles) in every second trial, the core reset
is seen through two synchronizer flops and one register, and while it is
seen with words outstanding nothing is pushed and every outstanding word
without a queued answer is answered RESET.  The testbench drives the core reset itself, in the
five kinds below, and the kept core reset stays released.

| Kind | Assertion                                                          | Stands for              |
|------|--------------------------------------------------------------------|-------------------------|
| 0    | `rst_n` changes as a flop output at the core edge                  | forced core reset       |
| 1    | `rst_n` falls in the time step of the core edge, ordered by the simulator against the flops | PLL_CORE unlock at the edge |
| 2    | 4.69 ns after the edge                                             | PLL_CORE unlock         |
| 3    | 9.38 ns after the edge                                             | PLL_CORE unlock         |
| 4    | 14.06 ns after the edge                                            | PLL_CORE unlock         |

Each trial sends one command and starts the reset at one of the edges -4 to
+9 from the edge that raises the strobe of its target word, and holds it for
6, 17 or 40 core cycles.  The commands are listed below.  A calibration run
without a reset measured the target's strobe 9 (target 0) and 6 (the others)
core edges after that of word 0, and no trial strobed it elsewhere.

| Target | Command                                                              | Reset placed around               |
|--------|----------------------------------------------------------------------|-----------------------------------|
| 0      | reads of ID, VERSION and the five kept settings                      | the answer pushes of words 2 to 5 |
| 1 to 5 | reads of ID and VERSION, a write of SYNC_NEXT_TIME_LO, SYNC_NEXT_TIME_HI, SYNC_LOG2P, CAL_LOG2 or BOUND_LOG2, a read of the same register, a read of ID | the write |
| 6      | as 1 to 5 with the clearing write of CORE_RESET_COUNT                | the write                         |
| 7      | as 1 to 5 with a write of a library coefficient in slots 2 to 7      | the write                         |

After the command every answer must have come in order with the data of its
own register, no answer may come with no word outstanding or after a word
was answered RESET for want of one, and no word may be answered OK after a
RESET.  A read of the written register in the next access must return the
new value.  A readback through the queues then requires every kept setting
to hold its new value if the write was answered OK, its old or new value if
the write was the first word answered RESET, and its old value otherwise, and
every other setting to be unchanged.  CORE_RESET_COUNT must have stepped by
one, or for target 6 read 1 after a clear answered OK.  The library is
write-only on the bus, so target 7 reads the four engines' coefficient
memories and the write mirror of `core_library` through the hierarchy: the
coefficient must follow the same rule in every engine, the mirror must hold
the engines' word, and no other word of any copy may change.

The results on release 1.2 are listed below (5 kinds, 14 placements each).

| Target | Trials | Written word OK / RESET | Errors | Result |
|--------|--------|-------------------------|--------|--------|
| 0      | 70     | -                       | 0      | pass   |
| 1 to 5 | 350    | 35 / 15 each            | 0      | pass   |
| 6      | 70     | 35 / 15                 | 0      | pass   |
| 7      | 70     | 35 / 15                 | 30     | FAIL   |

The library target fails in 15 trials, at placements +3, +4 and +5 of every
kind.  The write is answered OK, because `reg_port` pushes its answer at
edge +3, but the engines are written three edges after `core_library`'s
mirror write, at edge +6, and the core reset clears the write enables in
between.  The mirror keeps the new word and the engines the old one:

```
17335.740 ns: library word 424 of bank 2, lower half: mirror 00000d5dd, engines 000000000 000000000 000000000 000000000, old 00000, new 0d5dd
17335.740 ns: ERROR library write answered OK is not in the engines
17335.740 ns: ERROR library mirror and engines differ at the written word
17335.740 ns: FAIL target 7 kind 0 offset 3 length 6, statuses 0 0 0 2 7 7 7
```

This is not a partial update but a whole write lost after its OK, which the
Interface Specification (Where accesses meet, core reset during a command)
excludes.  A later write of the other coefficient of the same memory word
merges with the mirror and carries the lost value into the engines.

In a zero-delay simulation every flop takes a reset that reaches an edge
either before or after the edge, whole, so none of the partial updates of
the reset-domain fault class can appear: a gray and binary write pointer
that disagree, a RAM word written in part, a kept setting with some bits
new.  Kind 1 lets the simulator order `rst_n` against the flops of one edge,
which is still whole per flop.  What the test can show on release 1.2 is a
failure of whole-cycle order: an OK answer whose write is then lost (found
for the library), an answer lost, doubled, hidden from the host side's view
of the reset or given to another word, a setting changed by a write that was
not done or by another one, and a reset counted twice or not at all.  Only
the first was seen.  The test for partial updates is the netlist check of
the reset-domain crossings (`flow/rdc_check.py`).

Four planted faults in `tb_rdc` (`+plant=N`) show that the checks fail.  A
plant run counts as failed only when every error it shows is its check's.

| Plant                                                                  | Check that failed                                                    | Errors |
|------------------------------------------------------------------------|----------------------------------------------------------------------|--------|
| 1: one read answer's data changed in the host side                     | read answered OK with data of another register                      | 1      |
| 2: a bus write of CAL_LOG2 that no request asked for                   | setting changed by a write of another                               | 1      |
| 3: host side sees the core reset through one flop instead of three    | an answer came after a RESET for want of one, or with no word outstanding | 33 |
| 4: a second core reset of three cycles after one trial's reset         | core reset not counted exactly once                                  | 1      |

The host view through two flops instead of three did not fail, because in
zero delay the answer pointer and the reset cross in the same number of
edges.

## CORE_RESET_COUNT clear in the cycle of the count

`tb_reset_count` drives `sup_regs` alone.  Its bus master acts as
`reg_port`: a strobe is raised only at an edge that finds core out of reset
and drops as soon as the reset starts.  The count flop
(`core_reset_count`, or the name given by `COUNT_FLOP`) is watched for the
edge at which it changes.  A run without a reset finds that a clear strobed
after edge 2 takes effect at edge 3 and is read as zero in the next access.
For each of the five kinds and each reset length of 1, 2, 3, 8 and 36 cycles
a reference trial finds the edge of the increment and checks that the reset
is counted once, and a clearing write is then strobed at every edge from 6
before the reset to 5 after the later of the increment and the release,
skipping those in the reset.  A clear whose commit edge is at or before the
increment must leave 1, a later one 0, and a clear whose commit edge is not
before the reset may instead be cut and leave the count before plus one.

On release 1.2 the test fails, with 5 errors in 315 clearing writes:

```
kind 0 length 1: reset after edge 10, counted at edge 13, 1 to 2
kind 0 length 1: clear strobed after edge 12, commit at edge 13, count at edge 13: 6 to 0, expected 1 or the count before plus one
ERROR clear in the cycle of the increment did not leave 1
RESULT: reset count, 315 clearing writes, 5 in the cycle of the increment, 25 cut by the reset, 5 errors
```

The clear wins, leaving 0, and the reset is lost.  Release 1.2 counts a reset
three edges after it starts, so a strobe can meet the count only after a
core reset of one cycle.  `reset_sync` holds its output low for at least two
edges, and sup holds the core reset for at least 16 sup cycles, so the chip
of release 1.2 never meets the case, and every length of two cycles or more
passes.  The length of one cycle stays in the test because `sup_regs` must
count any reset on its input.

## Pulse report at a forced sys reset

`tb_report_reset` in the supervisor unit runs one `sup_dut` (time base,
supervisor, stand-ins) with SYNC_LOG2P 10, CAL_LOG2 8 and BOUND_LOG2 6.
After the arm and a calibration it writes RESET_CONTROL bit 2 at offsets
around a sync pulse, on a grid of one core period in three rounds a third of
a period apart, 40 forced sys resets in all.  Before every sup edge it takes
`report_valid`, `stage1` and `stage2` of `sup_time`, and it files each reset
by where the report was in the last cycle in which sys ran.  For each reset
it requires what the Specification (Supervision, Time state, Loss sequences)
gives: STATUS reads HOLDOVER while sys is in reset, sys time is not valid
then, the time is exact two pulses after MASK_REQ clears and STATUS reads
VALID, and SYS_LOSS and LOSS_COUNT do not move.  Each stage must be met at
least twice.

The fix is commit 56dd274, which gates the second stage by the running sys
(`stage2 <= stage1 && sys_running`).  `tb/unit/supervisor/run.sh` copies the
RTL, removes the gate with `sed`, fails if the line was not found, and runs
the testbench on both trees.  The copy must fail, and only in resets that
found the report at the pipe's input.  The two runs are listed below.

| RTL                          | Report at the decision: input / stage 1 / stage 2 / none | Failed resets | Errors |
|------------------------------|-----------------------------------------------------------|---------------|--------|
| release 1.2                  | 9 / 6 / 7 / 18                                            | 0             | 0      |
| release 1.2 without the gate | 7 / 6 / 7 / 20                                            | 7, all input  | 14     |

Without the gate each such reset fails as the release run of e70a973 did:

```
85.135 us: ERROR time state not HOLDOVER while sys is in reset
111.312 us: ERROR time not exact two pulses after the forced sys reset
111.460 us: FAIL trial 0, report in the input at the decision
```

A failed reset leaves the time lost, so the testbench arms again before the
next one.

The oscillator ran at +35 ppm in the runs above.  The testbench now takes
the offset as `+osc_ppm`, and `tb/unit/supervisor/run.sh` runs the RTL at
+35, -35 and 0 ppm, each of which must pass, and the copy without the gate
at +35 ppm.  The runs on the tree of 7b9e24a (the supervision RTL of
ebbf792) gave:

| RTL                 | Oscillator | Report at the decision: input / stage 1 / stage 2 / none | Failed resets | Errors |
|---------------------|-----------:|-----------------------------------------------------------|---------------|--------|
| ebbf792             | +35 ppm    | 8 / 6 / 6 / 20                                            | 0             | 0      |
| ebbf792             | -35 ppm    | 9 / 6 / 6 / 19                                            | 0             | 0      |
| ebbf792             | 0 ppm      | 7 / 6 / 6 / 21                                            | 0             | 0      |
| without the gate    | +35 ppm    | 7 / 5 / 7 / 21                                            | 7, all input  | 14     |
| without the gate, by hand | -35 ppm | 8 / 5 / 7 / 20                                       | 8, all input  | 16     |
| without the gate, by hand | 0 ppm   | 8 / 6 / 7 / 19                                       | 8, all input  | 16     |

## Planted faults of the host unit testbench

Four checks of `tb_host` had not been seen to fail (Known Issues, Register
queues).  `tb_host_plants.v`, built as a second top module, forces a net of
`tb_host` for one cycle when its plusarg is given.  `tb/unit/host/run.sh`
runs each plant in Icarus on sections of the case scripts, cut out at run
time, and requires the run to fail with every failure being that check's.

| Plant                    | Script section                               | Fault                                                   | Failures of the check |
|--------------------------|----------------------------------------------|---------------------------------------------------------|-----------------------|
| `+plant_bus_gap=5`       | memory fill and core resets in read bursts   | read strobe repeated in the cycle after read strobe 5   | 2 (accesses 1 and 2 core cycles apart) |
| `+plant_bus_in_reset=3`  | as above                                     | read strobe at core edge 4 of the first core reset after power-up | 1 |
| `+plant_cut_order`       | host resets in fixed-address writes          | word 2 of cut write 3 written with the index of word 3 | 1 |
| `+plant_h5_stale`        | H5                                           | after each host reset, the first answer taken carries the read data of the last bus answer before the reset | 160 (4 bytes in each of 40 reads) |

```
tb_host_plants: answer 66c99b28 taken as 00000000 after a host reset at 2483234
usb_host_model: FAIL line 12: received byte differs
run.sh: plant plant_h5_stale gave 160 failures, all of its check, as expected
```

No design fault is planted for the H5 read.  By the design a stale answer
reaches the fresh command only when four protections fail together: the
answer queue's flush, the host side's drop of an answer with no word
outstanding, the 14-cycle wait before the first push and the epoch compare.
No one-line change was found that reaches it, so the plant places the stale
data at the host side's answer input, where the original fault delivered
it.

## Second reset of one side in the gray FIFO cell

`tb_fifo_second_reset` drives `cdc_gray_fifo` (16 bits, 16 slots) alone, at
the clocks of one of its three users: the answer queue (read at 16.667 ns by
host, written at 18.75 ns by core), the request queue (read by core, written
by host) and the link crossing (read at 8.333 ns by link, written by core).
It follows the counterexample of the cell model (Section 4.1 of the
reset-domain crossing model record).  Each trial pushes whenever the write
side is ready and reads in every cycle.  It resets the side under test (the
read side, or the write side with `+write_side`) for 40 of its cycles with
words in flight, waits until that side drops its flush request, waits 0 to
4 of its cycles more and resets it again for the length under test.  Once
both sides have left the flush, it runs 300 cycles of traffic and 60 of
drain.  A trial fails on:

* a word never pushed, or a word read out of order or twice;
* with the read side under test, a word pushed before the second reset
  started (stale); with the write side under test the reader may still take
  such words until it sees the flush, so this check is off;
* a lost word: a skip over, or a last word not read of, the words pushed
  once both sides had left the flush after the second reset;
* a flush still on after 100 cycles, no word read after the second reset, or
  an end state with a word left, pointers that disagree or a flush on.

The trial phase moves in 12 steps over the first 4.1 ns after an edge of
the side under test, and the other clock's phase moves from trial to trial.

Runs of `tb/unit/rdc/run.sh` on the tree of 7b9e24a with this test added
(the cell of e5306b6, unchanged since), Icarus Verilog 13:

| Run                  | User          | Second reset                   | Trials | Failing | Verdict rule |
|----------------------|---------------|--------------------------------|--------|---------|--------------|
| `fifo_link_short`    | link crossing | read side, 1 and 2 link cycles | 120    | 19 (13 of 60 at 1 cycle, 6 of 60 at 2) | must fail |
| `fifo_answer_600ns`  | answer queue  | read side, 36 host cycles (600 ns) | 60 | 0       | must pass |
| `fifo_request_600ns` | request queue | read side, 32 core cycles (600 ns) | 60 | 0       | must pass |
| `fifo_link_600ns`    | link crossing | read side, 73 link cycles (608 ns) | 60 | 0       | must pass |
| `fifo_answer_write`  | answer queue  | write side, 32 core cycles (600 ns) | 60 | 0      | must pass |
| `fifo_request_write` | request queue | write side, 36 host cycles (600 ns) | 60 | 0      | must pass |
| `fifo_link_write`    | link crossing | write side, 32 core cycles (600 ns) | 60 | 0      | must pass |
| `plant_fifo_skip`    | request queue | read side, 600 ns, on a copy whose read pointer skips a word whenever two are waiting | 60 | 60 (2,242 errors, every one a lost word) | must fail on lost words only |

The failing link trials read stale words (510), words never pushed (57) and
words out of order (3): the read side takes the write side's acknowledge of
the first flush as the answer to its second request, as in the model's
trace, and reads slots that the write side has discarded.  600 ns is the
shortest domain reset that the supervisor unit test allows (15 sup cycles);
the link reset's shortest is 625 ns.  The skip plant is the bad input of
the loss check; `run.sh` stops if its `sed` line is not found.

Runs by hand, not in the script, on the same tree:

* Read side, answer and request queue clocks: second resets of 1 to 3 read
  cycles failed none of 180 trials each; before the loss check, 1 to 4
  cycles failed none of 3,008 trials each (47 phases, offsets 0 to 7).
  The near 1:1 ratio of host and core did not show the fault in these
  sweeps, which is no proof that it cannot.
* Read side, answer queue's read clock with the write clock slowed to 25,
  40 and 60 ns (before the loss check): second resets of 1 to 3 read cycles
  failed 1, 20 and 12 of 180 trials; 600 ns resets failed none.
* Write side, all three users: second resets of 1 to 3 write cycles failed
  none of 180 trials each, nor with the answer queue's write clock and the
  read clock slowed to 40 and 60 ns.  The test has not shown the model's
  trace with the write side reset.

A cell of release 1.2 was not run in this testbench.

## Run times

The run times on the shared machine are listed below.

| Run                                                        | Time                      |
|------------------------------------------------------------|---------------------------|
| `tb/unit/rdc/run.sh` (lint, 8 runs, 3 at a time)           | 35 s and 43 s in two runs, 78 CPU-s |
| `tb/unit/rdc/run.sh` (lint, 16 runs, 3 at a time)          | 39 s, 88 CPU-s (with the eight FIFO runs) |
| `tb_fifo_second_reset`, one run                            | 1 to 2 s                  |
| `tb_rdc`, targets 0 to 2 / 3 to 6 / 7                      | 16 s / 22 s / 20 s        |
| `tb_reset_count`                                           | 2 s                       |
| `tb_rdc` plant run (targets 0 and 1)                       | 9 s each                  |
| `tb_report_reset`, release 1.2 and the copy without gate   | 14 s each, beside the 18-case simulation |
| `tb/unit/supervisor/run.sh`                                | 32 s; 46 s with the report at three offsets |
| host plant runs                                            | 3 to 5 s each             |
| `tb/unit/host/run.sh`                                      | 358 s                     |

## Not covered

* No test here can show a partial update at an edge, for the reason given
  above; that is left to the netlist check.
* The host side in `tb_rdc` is a model of `host_bridge`'s rules, not the
  bridge, and no host reset falls in a trial, so the epoch is not exercised.
* The core reset is driven at `rst_n`, so neither sup nor a reset cell takes
  part, and kind 0 stands for a reset cell's synchronous assertion.
* The library is read through the hierarchy of the behavioral memory cells,
  and the blank flags of slots 0 and 1 are not reached, because writes to
  those slots are refused while they are in use.
* `tb_reset_count` reads the count flop through the hierarchy to place the
  increment, and its failure on release 1.2 needs a core reset of one cycle,
  shorter than `reset_sync` produces.
* The report test covers forced sys resets only, at three oscillator
  offsets (+35, -35 and 0 ppm), and files the pipe through the hierarchy of
  `sup_time`; CI runs the copy without the gate at +35 ppm alone.
* The host plants force testbench nets, as the top-level plants do; they show
  that the checks fail, not that a design fault is caught, and they run in
  Icarus only.
* The `tb_rdc` checks for a status other than OK and RESET, for an OK after a
  RESET and for a strobe in a core reset have no plant.
* Resets of 6 and 17 core cycles in `tb_rdc` are shorter than the chip's
  shortest core reset (16 sup cycles, about 34 core cycles); 40 is longer.
* `tb_fifo_second_reset` reads in every cycle, so a stalled reader is not
  run; it sweeps 12 phases within 4.1 ns of an edge of the side under test,
  and no short second reset of the write side failed in it.
* Both `tb/unit/rdc` testbenches connect the ports of `reg_port`,
  `sup_regs` and `chip_core` by name as in release 1.2, and `tb_rdc` reads
  the library memories by their instance names, so a changed port or
  instance name stops the build.  The stage 2 plant of the supervisor unit
  stops the run when the gate line of `sup_time` is written differently.
* The unit `rdc` fails on release 1.2 (library target and the count of a
  one-cycle reset), so `make test` fails in step `unit-rdc` on that RTL.
