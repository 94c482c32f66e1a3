# Playback scenarios at the top level

Five scenarios of `tests/cases/top` play a segment file through the sample
window (Specification, Section 14) and check the link against the bit-exact
model with `petmodel check --played`.  Each segment file is cut from a
`petmodel stimulus` run by the new `segment` key of `flow/top_sim.sh`, and
the `played` key names the marker times of the played segments.  The USB
host model writes the file into the window (`window_write`), and the window
monitor (`tb/window_monitor.v`) compares every played sample at the chip's
segment port with the file.

| Scenario          | What it plays and meets                                                        |
|-------------------|--------------------------------------------------------------------------------|
| `playback`        | seven 256-sample segments between recorded segments, refusals during playback, |
|                   | a window read during playback, a stop written behind the start                 |
| `play_handover`   | 61 playback requests in the command batch of CONTROL = 0 at SEG_LENGTH 64, and |
|                   | a request in the first host cycle after each of three core resets in recording |
| `play_resets`     | sys, link, cap_l and cap_r resets during playback, each with a held write      |
|                   | released at the domain's first cycle, and three core resets with a write aimed |
|                   | at the first host cycle after each                                             |
| `play_reset_host` | a host reset inside a window read and one between commands, then a sup reset,  |
|                   | all during playback, and playback again after the sup reset                    |
| `full_playback`   | 120 segments of 2,048 samples cut from the rated-load stimulus of `full_rated` |

## Results

The runs below were made on the worktree of this record, with other
simulations sharing the machine, so the times are wall-clock times of the
simulation alone as `top_sim` printed them.

| Scenario          | Icarus, behav | Verilator, behav | Verilator, FPGA | Icarus, FPGA |
|-------------------|--------------:|-----------------:|----------------:|-------------:|
| `playback`        | pass, 395 s   | pass, 134 s      | pass, 139 s     | -            |
| `play_handover`   | pass, 418 s   | pass, 189 s      | pass, 211 s     | -            |
| `play_resets`     | pass, 429 s   | pass, 232 s      | pass, 208 s     | -            |
| `play_reset_host` | pass, 377 s   | -                | pass, 159 s     | -            |
| `full_playback`   | -             | pass, 1,768 s    | -               | pass, 3,472 s |

The checker lines of the Verilator runs with the behavioral cells read:

```
playback        check: 21 segments, 290 records, 0 mismatches
play_handover   check: 61 segments, 300 records, 0 mismatches, 3 cut, 1 aborted, 1 skipped
play_resets     check: 75 segments, 679 records, 0 mismatches, 59 cut, 1 aborted, 4 skipped
```

and every accounting line of the three holds with `0 spans compared as
subsets`.  `full_playback` in Verilator gave `126 segments, 10048 records, 0
mismatches` without a counts file, 9,480 of the records from the 120 played
segments, with BUSY_COUNT 0 on every channel, and the window monitor compared
all 245,760 played samples with no gap.  Icarus with the FPGA cells gave
`126 segments, 10043 records, 0 mismatches`, so `min_records` was lowered
from 10,000 to 9,400 after both runs, below the 9,480 records of the played
segments alone.  `play_reset_host` in Icarus gave `25 segments, 297 records, 0
mismatches, 8 cut`.  In `play_handover` the first WINDOW_MODE 2 behind
CONTROL = 0 is refused, a later one of the batch starts 16 segments once the
bridge is empty, and the rest are refused while they play.  The window
monitor found the bridge empty at every start (no bridge segment at the
port, no recorder buffer from Write to Offered, replayer idle).  The three
held writes after the core resets ended REFUSED or RESET as aimed (`accesses
in the first cycle 1, one before 1, one after 1`).

The host unit testbench, which also runs the USB host model, passed after
the model's new commands (`tb/unit/host/run.sh`, `host unit tests passed`,
399 s).

## Findings

A played segment cut by a core reset lost its marker in all three attempts
of `play_resets`.  The test case has pulses at both segment edges on all 16
channels, so the marker of the second segment still waited behind the
requests of the first when the reset cleared the queues.  The checker counts
a listed segment without a marker as a mismatch, so Section 14 now states
that a played list names a cut segment only when its marker came, and
`top_sim` requires every segment logged whole to be listed and lets a cut one
be left out.  The segment cut by the sup reset in `play_reset_host` kept its
marker, because the host waited for the link to drain before it started
that playback.

`petmodel check --counts` passed a played segment whose file held a pulse
that the window never played: the span was compared as a subset of the
model's records, and the 26 missing records fell within BUSY_COUNT.  `top_sim`
now fails a run with played segments and counts when any span is compared as
a subset.  The test cases of the short scenarios load BL to its limit of 48
in back-to-back played segments (BUSY_COUNT 200 in `playback`), which the
model follows exactly.

The testbench counted played segments as replayed: `tb_resets` (expected
SEGMENTS_REPLAYED and SEGMENTS_DROPPED) and the SEG_LENGTH check of
`tb_regmap` watched the chip's port.  Both now watch the bridge's port.  The
counts file of `top_sim` took every `report` line, so a SEGMENTS_DROPPED
report stopped `petmodel check`; it now takes only the names of the
identities.  `flow/scenario_check.py` took every address from 0x8000 up as
the library, so a held window write counted as an unknown configuration.

`flow/regmap_script.py` writes 0xFFFFFFFF, 0xAAAAAAAA and 0x55555555 to
WINDOW_MODE and PLAY_LENGTH and expects OK, which Section 14 refuses.  The
new window ranges of `flow/scenario_check.py` reject that script, so the
`regmap_scripts` and `inputs_rules_unit` cases of `flow/selftest.sh` fail
(108 passed, 2 failed).  The `regmap` scenario itself was not run here.
The generator is left as it is for its owner.

Icarus and Verilator gave 292 and 290 records in `playback`, both equal to
the model, because the recorded segments differ between the two runs.

## Checks seen to fail

Every new check failed once on a planted input, each run on `playback`
unless named.

| Plant                                              | Run                          | Failure seen                                                |
|----------------------------------------------------|------------------------------|-------------------------------------------------------------|
| `+play_file` of another 256-sample file            | Verilator, behav             | `played sample differs from the segment file` (1,792 wrong) |
| `+play_file` of a 240-sample file                  | Verilator, behav             | `played segment length differs from the segment file`       |
| `+plant_play_gap=300`                              | Icarus, behav                | `played samples missed core cycles that no window read ...` |
| `+plant_play_time`                                 | Icarus, behav                | `played sample time is not the segment time plus its index` |
| `+plant_play_first`                                | Icarus, behav                | `played segment starts before the last one ended`           |
| `+plant_bridge_empty`, `play_handover`             | Verilator, behav             | `playback starts with the bridge not empty`, `bridge empty held through a sys reset` |
| `+plant_bridge_empty`, `play_resets`               | Verilator, behav             | `playback starts inside a bridge segment`                   |
| `+plant_record_in_play`                            | Icarus, behav                | `recorder opens a segment during playback`                  |
| `+plant_record_in_play +plant_bridge_ready`        | Icarus, behav                | `bridge sample offered during playback`                     |
| `+play_reset_mask=8`                               | Verilator, behav             | `a domain of +play_reset_mask was not reset during a playback` |
| played list without one whole segment              | Verilator, behav             | `logged whole, not listed: 20015998312448`                  |
| played list with a time never played               | Verilator, behav             | `listed, not logged: 20015998390000`                        |
| played list naming a file with an added pulse      | Verilator, behav             | `2 spans compared as subsets, where played segments need exact records` |
| `window_read` of another file                      | Verilator, behav             | `read data differ`                                          |
| `write_queued` expecting 01 for an accepted stop   | Verilator, behav             | `unexpected trailer status` (`queued write statuses 0 0`)  |
| `expect_status 02/03` on a refused write           | Verilator, behav             | `unexpected trailer status`                                 |
| `wait_bit 0301 7 1 200`                            | Verilator, behav             | `wait_bit timed out`                                        |
| `window_write` of a 240-line file for 256 samples  | Verilator, behav             | `segment file missing or shorter than the length`           |
| WINDOW_MODE 3 and PLAY_LENGTH 100 expected OK      | `flow/scenario_check.py`     | `... is outside its range ... expects status 0 for it`      |
| `segment` of 100 samples, and one past the stimulus | `flow/top_sim.sh`           | `segment needs ...`, `the segment stimulus holds fewer ...` |

The plants are plusargs of the window monitor or files outside the
repository, run by hand; none is a step of `make test`.

## CI time

The four short scenarios add four steps to `make test`:
`verilator-behav-playback`, `verilator-behav-play_handover`,
`verilator-behav-play_resets` and `icarus-behav-play_reset_host`.  With the
times above they take about 930 s, 16 CPU-minutes, against 187 to 231
CPU-minutes of the measured runs in `runs/ci_time.md`.  The longest,
`icarus-behav-play_reset_host` at 377 s, stays below `icarus-behav-losses`
(614 s to 784 s), so the critical path does not change.  A `make test` was
not run, so the effect on the measured time is an estimate.

## Not checked

The core reset table row also clears the SNAPSHOT registers, which no
playback scenario reads, because no snapshot is taken in them.  The memory
contents after a sup reset are undefined by the specification, and the
simulation keeps them, so nothing is checked there beyond writing the
window again.  For the sys, link, cap_l and cap_r resets the held write is
released at the host edge after the domain's first running cycle, so it
reaches the register port some core cycles later, not in the first cycle;
only the core resets are aimed at the first host cycle.  The host reset
between commands is followed by a read sent at the host edge after the
release, and the testbench's check of bytes moved in the first three host
cycles after a host reset found none.  `petctl window play` was not run at the top level.
