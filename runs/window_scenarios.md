# Sample window scenarios at the pins

Seven top-level scenarios test the sample window (Specification, Section 14)
through the USB port.  Six are short and run in `make test`, and
`full_window_check` runs in `make full`.  Every short scenario passed in the
two pairs of `make full` (Icarus with the behavioral cells, Verilator with
the FPGA cells) and in Verilator with the behavioral cells, which CI uses for
the four that read the trace, reset a domain or read the window right after
a snapshot.  The two rate scenarios run in CI with the FPGA cells.

## Scenarios

The scenarios and what each must show are listed below.

| Scenario                   | Passes when                                                                    |
|----------------------------|--------------------------------------------------------------------------------|
| `window_check`             | `petctl window check` at 275,000 pulses per second and channel passes against the model |
| `window_check_short_depth` | the same check with a trace post depth of 8 fails on "the trace ends" (`program_fails`) |
| `window_read`              | a window write and a window read are refused while armed, and the last word of channel 0, read until accepted, holds the stimulus |
| `window_reset`             | after a cap_l, cap_r, link, host and sys reset during a snapshot the stored words equal the stimulus; after a core reset the window is idle with its settings at reset values |
| `window_rate`              | a whole-window write and read, one command each, at 0.9 bytes per accepted edge or more with 10 % refusals of 1 to 4 edges, read back equal |
| `window_rate_no_refusals`  | the same at 0.9 bytes per host cycle or more without refusals                   |
| `full_window_check`        | two snapshot checks during 4 ms of recording with the settings of `full_rated` |

In `window_read` the first accepted read followed 115 refused ones in every
pair, and it returned the stimulus word:

```
snapshot_check: last_word: the first accepted read followed 115 refused ones
snapshot_check: last_word: time 27332, 2048 samples, 221 words read, 0 differ from the stimulus
```

The check of `window_check` found 106 records equal to the model, and
`window_reset` compared 560 words of each of its five complete snapshots.
The rates were as below (Verilator, FPGA cells):

```
window_write to FPGA 65541 bytes in 83924 cycles (65541 accepted), 1.000 per accepted edge (floor 0.900)
window_read ... from FPGA 65540 bytes in 84398 cycles (65541 accepted), 0.999 per accepted edge (floor 0.900)
window_write to FPGA 65541 bytes in 65541 cycles (65541 accepted), 1.000 per cycle (floor 0.900)
window_read ... from FPGA 65540 bytes in 65541 cycles (65541 accepted), 0.999 per cycle (floor 0.900)
```

## Testbench changes

A whole-window command of 16,384 words (65,541 bytes) did not fit the USB
host model.  Its byte queues held 65,536 bytes, so a command sent at once by
the host program wrapped the queue, and a script command held 4,096 words.
The queues now hold 131,072 bytes and a command 16,384 words.
`read_series` takes a mask, because the window keeps bits 27:16 and 11:0 of
a word, and every `show` now prints its trailer, so a script can poll a
window word until it is accepted.  `flow/snapshot_check.py` (key
`snapshots`) compares the words of each `log snapshot NAME` block with the
stimulus, `program_fails` makes a run pass only when the host program stops
on the named failure, and `program_limit` sets the host program's time-out.

The sys reset of `window_reset` is written to RESET_CONTROL.  A sys reset
forced at its synchronizer bypasses the supervisor, which keeps its time
state VALID while the counter is invalid, so recording did not resume
within 200 us in the first run.  The sys reset is asserted only by the
supervisor's sequence (Section 10), so the forced reset is no state of the
design.

## Checks seen to fail

The testbench self-test (`flow/tb_selftest.sh`, Icarus) passed 17 of 17 in
8.8 minutes, among them a window series read back under the mask and the
same read without it, which failed on `read data differ`.  The flow
self-test passed 124 of 124, of which 10 cases plant a bad log for
`flow/snapshot_check.py` (a changed word, a stale zero word answered OK, no
refusal before the first accepted read, a refusal after it, a lost trailer,
SNAPSHOT_INFO without flag bit 5, an unknown bit, a wrong block count, no
file) and 4 the script generator and series writes.  Two planted copies of
the snapshot check scenarios ran in Verilator with the behavioral cells and
failed on `program_fails` alone:

```
top_sim: the host program was to fail with 'window_check/batch:23: the trace ends' and exited 0
top_sim: the host program was to fail with 'window_check_short_depth/batch:23: the trace ends' and exited 1
top_sim:   petctl: FAIL CheckError: tests/cases/top/window_check_short_depth/batch:24: the trace ends 8 entries after ...
```

## Cost

Each run took the simulated and wall times below, on the shared 15-core
machine with four runs side by side.

| Scenario                   | Simulated, us | Verilator behav, s | Verilator FPGA, s | Icarus behav, s |
|----------------------------|--------------:|-------------------:|------------------:|----------------:|
| `window_rate`              |         2,968 |                832 |          816 (CI) |           1,834 |
| `window_rate_no_refusals`  |         2,330 |                717 |          693 (CI) |           1,581 |
| `window_check`             |         1,872 |           508 (CI) |               544 |           1,063 |
| `window_check_short_depth` |         1,715 |           467 (CI) |               475 |           1,127 |
| `window_reset`             |         1,357 |           441 (CI) |               344 |             793 |
| `window_read`              |           593 |           164 (CI) |               192 |             363 |

The six CI runs add 3,089 s (51 CPU-minutes) to `make test`.  The longest
chain becomes `model-build`, `build-verilator-fpga` and
`verilator-fpga-window_rate`, about 60 + 191 + 816 s (17.8 minutes) with the
build time of 5229eef and 1,311 s with the 435 s that the build took on six
cores, against 14.1 minutes for the chain through `icarus-behav-losses` at
ebbf792.  A whole-window transfer costs 1.09 ms of simulated time at one byte
per host cycle, and the host program reads the whole window at every
snapshot, so these times cannot shrink much.

## Not checked

`make test` and `make full` were not run, so the twenty minutes of CI are not
measured with these steps.  The added CPU time brings the bound on 15 cores
to about 17 to 19 minutes.

The snapshot check arms the trace one command before the snapshot, because
`petctl window check` writes TRACE_CONTROL and then WINDOW_MODE, so no run
has several host round trips between them.  No window check at the rated
load saw a reject, so the placement of rejects from the ACT entries ran only
in the host program's unit tests.  The first accepted read of `window_read`
lands within one poll round trip after the snapshot's closing step, not in a
chosen core cycle of it.  After the core reset the window words are not
compared, because the new segment's time is cleared with SNAPSHOT_TIME.
