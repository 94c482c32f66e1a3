# Host program on the top-level testbench

The host program `petctl` (`host/`) was run as the host of the top-level
testbench in the scenario `host_program`.  The USB bridge model hands the
port to the program with its `pipe` command, and `flow/top_sim.sh` starts
the program beside the simulator (`program` key).  The program ran the batch
file of the scenario: identity and status reads, the sync arm, the library
load into the lowest free slot (2), configuration 1 with thresholds of
120/60, recording on 64-sample segments, one ADC SPI read, a trace armed on
the first marker with the restart flag and 32 entries after it, its status
and decoded dump, and every counter at the end.  The runs were made on the
tree that adds the program, over commit 04f5857, beside other runs on the
shared machine (load average 20 to 30).

## Runs

Both runs passed.  The figures below come from the final runs.  An earlier
run of the same scenario under a higher load took 398 s in Icarus and 219 s
in Verilator with the same results.

| Run                                   | Icarus FPGA set | Verilator behavioral set |
|---------------------------------------|----------------:|-------------------------:|
| result                                | pass            | pass                     |
| simulated time, us                    | 589.8           | 586.5                    |
| simulation wall time, s               | 349             | 164                      |
| whole scenario wall time, s           | 351             | not measured             |
| segments, records equal to the model  | 67, 101         | 65, 98                   |
| trace entries read and checked        | 37              | 33                       |
| written values checked in the transcript | 31           | 31                       |

The Verilator run printed:

```
check: accounting holds: 98 records received, RECORDS_SENT 98
check: accounting holds: 98 received + RECORDS_ABORTED 0 + OVERRUN_COUNT 0 = 98, REQUEST_COUNT 98
check: 65 segments, 98 records, 0 mismatches
trace_check: 1 dumps, 33 entries, 14 records and markers, 6 ACT entries, 0 failures
counter_check: 5 counters, 0 failures
scenario_check: 1 commits, 1 library slots, 31 written values, 0 out of range and marked, 0 differences
```

The first version of the scenario waited for a sync pulse at 28,672 sys
cycles, recorded 50 us more after the trace dump and waited 100 us before
the counters.  The pulse was moved to 16,384 cycles and the two waits to 20
and 50 us, as listed below.

| Version                          | Icarus, s | Verilator, s | simulated time in Verilator, us |
|----------------------------------|----------:|-------------:|--------------------------------:|
| pulse at 28,672, waits 50 and 100 |      449 |          216 |                           685.7 |
| pulse at 16,384, waits 50 and 100 |      406 |          226 |                           666.5 |
| pulse at 16,384, waits 20 and 50  |      349 |          164 |                           586.5 |

The wall times depend on the load of the machine more than on the change.

## Planted faults

Each check below was seen to fail on a planted fault in a Verilator run of a
copy of the scenario, and every plant was removed afterwards.

| Plant                                                        | Failed check                                                  |
|--------------------------------------------------------------|---------------------------------------------------------------|
| RECORDS_SENT and MARKERS_SENT swapped in the program's counter table | `petmodel check --counts` (`accounting FAILS: 80 markers received, MARKERS_SENT 114`), `tb/counter_check.py` (`RECORDS_SENT read 80, expected 114`) |
| the last written trace entry left out of the dump            | `flow/trace_check.py` (`entries read are not indices 0 to 32`) |
| words 0 and 1 of each trace entry swapped                    | the program's own entry check (`ACT entry ... has bits 5:0 set`), exit status 1 |
| a batch file that never opens (a named pipe without a writer), time-out 30 s | `top_sim: the host program timed out after 30 s`, and the model's `the program closed its pipe without end` |
| a script without the `pipe` line                             | `top_sim: the host program still runs 60 s after the simulation ended; stopped` |
| a program that stops on a bad option before it opens the pipes | `top_sim: the simulation still runs 300 s after the host program ended; stopped` |

The unit tests (`python3 -m pytest -q host/tests`, 58 tests) failed on three
plants in the package: without the 0xA5 test of the trailer (2 tests
failed), with the counter table swapped and the entry words swapped (3
tests failed).

## Not checked

The board transport has not been run, because no board was at hand.  The
decoded text of the trace dump and of the counters is checked only by the
unit tests.  The top-level checks compare the raw entry words, the counter
values and the written values.  The plants of the top-level checks are not
kept as self-tests, because each needs a simulation of several minutes.

## Sync margin

The scenario arms SYNC_NEXT_TIME for the first sync pulse after the
program's resynchronization at open, which waits 143.9 us.  A later arm
loads the time at the next pulse, one sync period (12.8 us) off, and every
capture stamp fails.  The margin was measured in a copy of the testbench
under `build/` that printed the sys edge at which the timebase took the arm
and the times of the pulses.  The copy is not kept.  The first pulse was
moved from sample 16,384 to 24,576 (`+sync_start`, and `sync 10 0x6000` in
the batch file), about ten sync periods after the arm, as listed below.

| Version                   | Arm taken in sys | First pulse | Margin   | Sync periods |
|---------------------------|-----------------:|------------:|---------:|-------------:|
| first pulse at 16,384     | 172.594 us       | 204.800 us  | 32.2 us  | 2.5          |
| first pulse at 24,576     | 172.594 us       | 307.200 us  | 134.6 us | 10.5         |

The arm came at 172.594 us in Verilator with the FPGA set (before and after)
and in Icarus with the behavioral set (after).  The earlier bracket of 6 to
44 us came from runs that passed with a wait of 150 us and failed with
187.5 us.  The Verilator runs complete at 677.006 us with either pulse, so
the later pulse adds no simulated time, and the Icarus run at 677.299 us.
An arm after the pulse is still caught only by the capture stamps (29,874 of
29,874 wrong in the failing run of the command time-out record); no run was
made with the margin used up.

## Whole trace in one read

`petctl trace dump` now reads the entries that TRACE_STATUS shows as written
in one incrementing read command from index 0, which is all 16,384 words
once the memory has wrapped, instead of one command per 256 entries.  The
simulation transport asks the bridge model for a long answer in `receive`
lines of 16,384 bytes, because the model answers at most 32,768 bytes per
line.  Two unit tests were added: a wrapped 4,096-entry trace must be read
by a single command with count 16,384 and decoded oldest first, and a read
of 65,540 bytes must go out as four lines of 16,384 and one of 4, with a
time-out in the second line giving `ShortRead`.  The first failed on the
earlier chunked read (`assert [b'R@\x00\x04...x04\x00', ...] ==
[b'R@\x00@\x00']`) and the second on a transport that sends one line for
any length.  `python3 -m pytest -q host/tests` passed 76 tests.

`host_program` reads 34 to 39 entries, one command both before and after
the change.  No top-level run has read a wrapped trace through the program:
at the 0.234 bytes per host cycle of the earlier whole-trace read
(`runs/usb_rate.md`), its 65,540 bytes take about 280,000 host cycles
(4.7 ms of simulated time) on the present port.

## Runs of this change

| Run                                 | Icarus behavioral set | Verilator FPGA set       |
|-------------------------------------|----------------------:|-------------------------:|
| result                              | pass                  | pass                     |
| simulation wall time, s             | 388                   | 152                      |
| segments, records equal to the model | 65, 104              | 67, 105                  |
| trace entries, ACT entries with requests | 34, 6            | 39, 8                    |
| capture stamps checked, wrong       | 27,033, 0             | 27,009, 0                |

Both runs were made on the tree over commit fa177b8, beside other runs on
the shared machine.  A Verilator run with the first pulse at 16,384 passed
with the same figures in 208 s.  After a rebase onto b97f784, which has the
new transmit pin logic but not yet the register queues of the full-rate
port, both runs passed again with the same figures in 305 s (Icarus) and
151 s (Verilator).
