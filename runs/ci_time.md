# CI time of make test

`make test` at 5229eef passed 85 of 85 steps in 34.2 minutes and 355
CPU-minutes, alone on the 15-core machine, against the twenty minutes that
the requirement aims at.  Two things set that time.  Every top-level
scenario ran in two simulator and cell pairs, and the planted-fault step
waited for every unit step before it started.  The change runs most
scenarios in one pair, chosen so that SRAM unknowns still reach the checks,
and runs every planted fault as a step of its own from the start.

## Step times at 5229eef

The step times of that run are listed below as `flow/summary.sh` printed
them.  `flow/ci_schedule.py` reads these lines from this file.

```
flow-selftest                    pass 32s
tb-selftest                      pass 388s
mutation                         pass 921s
chip-rules                       pass 8s
lint                             pass 19s
model-build                      pass 38s
model-selftest                   pass 19s
model-tests                      pass 25s
library                          pass 0s
host-tests                       pass 1s
unit-capture                     pass 127s
unit-core                        pass 455s
unit-host                        pass 469s
unit-link                        pass 56s
unit-supervisor                  pass 46s
unit-speed_bridge                pass 19s
unit-handshake                   pass 25s
unit-io_register                 pass 0s
unit-spi                         pass 2s
build-icarus-fpga                pass 1s
build-icarus-behav               pass 1s
build-verilator-fpga             pass 191s
build-verilator-behav            pass 188s
icarus-behav-losses              pass 696s
icarus-behav-layers_reload       pass 374s
icarus-behav-layers_reset        pass 406s
icarus-behav-link_hold           pass 601s
icarus-behav-regmap              pass 429s
icarus-behav-sync_latency        pass 439s
icarus-behav-adc_config          pass 444s
icarus-behav-trace_reject_reset  pass 353s
icarus-behav-usb_rate            pass 361s
icarus-behav-layers_two          pass 327s
icarus-behav-smoke               pass 309s
icarus-behav-disturbances        pass 312s
icarus-behav-same_pulse          pass 295s
icarus-behav-config_change       pass 386s
icarus-behav-host_program        pass 301s
icarus-behav-host_resync         pass 572s
icarus-behav-regmap_reset        pass 354s
icarus-behav-regmap_timed        pass 246s
icarus-behav-reset_core          pass 371s
icarus-behav-reset_host          pass 263s
icarus-behav-reset_host_command  pass 270s
icarus-behav-reset_sys_arm       pass 245s
icarus-behav-trace_conditions    pass 320s
icarus-behav-usb_corner          pass 307s
icarus-behav-usb_rate_no_refusals pass 261s
icarus-fpga-smoke                pass 321s
verilator-fpga-losses            pass 434s
verilator-fpga-layers_reload     pass 157s
verilator-fpga-layers_reset      pass 192s
verilator-fpga-link_hold         pass 302s
verilator-fpga-regmap            pass 211s
verilator-fpga-sync_latency      pass 208s
verilator-fpga-adc_config        pass 228s
verilator-fpga-trace_reject_reset pass 187s
verilator-fpga-usb_rate          pass 200s
verilator-fpga-layers_two        pass 161s
verilator-fpga-smoke             pass 168s
verilator-fpga-disturbances      pass 199s
verilator-fpga-same_pulse        pass 171s
verilator-fpga-config_change     pass 238s
verilator-fpga-host_program      pass 161s
verilator-fpga-host_resync       pass 349s
verilator-fpga-regmap_reset      pass 176s
verilator-fpga-regmap_timed      pass 127s
verilator-fpga-reset_core        pass 218s
verilator-fpga-reset_host        pass 150s
verilator-fpga-reset_host_command pass 138s
verilator-fpga-reset_sys_arm     pass 134s
verilator-fpga-trace_conditions  pass 203s
verilator-fpga-usb_corner        pass 208s
verilator-fpga-usb_rate_no_refusals pass 169s
verilator-behav-smoke            pass 201s
synth                            pass 390s
pack                             pass 31s
constraints                      pass 0s
hold-selftest                    pass 35s
txe-selftest                     pass 45s
regions-selftest                 pass 56s
mutation-selftest                pass 15s
coverage-selftest                pass 1s
fourstate                        pass 67s
fourstate-selftest               pass 67s
```

The steps add up to 18,591 s (310 minutes).  The scenario runs take 14,853 s
of it: 9,242 s in Icarus with the behavioral cells, 5,089 s in Verilator
with the FPGA cells and 522 s for `smoke` in the two other pairs.

## Critical path before the change

The mutation step took the unchanged runs of its unit checks from the unit
steps, so it depended on all of them.  Its longest chain was `unit-host`
(469 s) followed by `mutation` (921 s), 1,390 s or 23.2 minutes.  With the
670 s that `unit-core` took in an earlier CI run, the chain is 26.5 minutes.
Dropping half of the scenario runs cannot shorten it.

The run took longer still, because of the order in which GNU make starts its
goals.  Each pass over the goal list starts every goal whose prerequisites
have ended, and waits at that goal for a free job slot.  A goal whose
prerequisites are still running is passed over until the next pass, which
begins only after the last goal of the list has started.  `mutation` was
passed over at the start, and its turn came after every scenario had
started.  A replay of that rule on the times above
(`flow/ci_schedule.py --make`) gives 2,032 s (33.9 minutes), with
`mutation` from 1,111 s to 2,032 s.  In the run it ended last, so it started
at about 1,133 s, and the run took 34.2 minutes.

## Scenario pairs

In Icarus a word never written reads as X with either cell set, and only the
behavioral cells also give X in the hold window after a read edge and on a
read that meets a write to the same address.  Verilator has two states, and
the FPGA cells read a word never written as zero there.  The behavioral cells now fill every word with
a poison pattern at time zero in Verilator (alternating ones and zeros,
`2AAAA` for 18 bits) and give it wherever they give X in Icarus.  A poisoned word that reaches a record, a trace dump or a register
answer differs from the model, so a two-state run with these cells fails on
it too.

Each scenario file under `tests/cases/top` was read for resets (events,
RESET_CONTROL writes, clock stops, frame errors and oscillator steps that
unlock a PLL), for library writes after the first configuration and for
trace reads.  A scenario with any of them runs with the behavioral cells.
Of those, Icarus keeps `losses`, `layers_reset`, `layers_reload` and
`trace_reject_reset`, whose resets and library writes meet SRAM contents
that stay in use, and the scenarios with host resets or command time-outs,
because the USB host model finds an undriven or contended data bus only in
four states.  The rest run in
Verilator, which takes about half the time.  The assignment is listed below.

| Scenario             | What the scenario does                                                               | CI pair          |
|----------------------|--------------------------------------------------------------------------------------|------------------|
| losses               | sys clock stop, frame errors on ADC A, cap_r, sys and link resets from RESET_CONTROL | Icarus, behav    |
| layers_reset         | PLL_CORE unlock from an oscillator step, library slots 0 and 1 written and kept      | Icarus, behav    |
| layers_reload        | slot 3 written again between two configurations that use it                          | Icarus, behav    |
| trace_reject_reset   | two trace dumps, a core reset from RESET_CONTROL while the trace is armed            | Icarus, behav    |
| host_resync          | two core resets from RESET_CONTROL, command time-outs and resynchronization          | Icarus, behav    |
| reset_host_command   | host resets inside commands                                                          | Icarus, behav    |
| reset_host           | host resets at the pins                                                              | Icarus, behav    |
| usb_corner           | none; the USB bridge at its timing corner, where the bus checks need four states     | Icarus, behav    |
| link_hold            | link reset and link FIFO refusal                                                     | Verilator, behav |
| config_change        | library write to a slot in use in traffic (refused)                                  | Verilator, behav |
| adc_config           | frame errors on ADC A, lock loss and retraining                                      | Verilator, behav |
| reset_core           | core resets at the pins and right after a write's answer                             | Verilator, behav |
| regmap               | core reset, RESET_CONTROL writes, library writes and trace memory reads              | Verilator, behav |
| sync_latency         | sys reset from RESET_CONTROL                                                         | Verilator, behav |
| trace_conditions     | five trace dumps                                                                     | Verilator, behav |
| usb_rate             | a trace dump                                                                         | Verilator, behav |
| disturbances         | core reset from RESET_CONTROL                                                        | Verilator, behav |
| regmap_reset         | held core reset, a core reset after a segment, a trace memory read                   | Verilator, behav |
| host_program         | trace arm and dump through the host program                                          | Verilator, behav |
| reset_sys_arm        | sys reset at SYNC_ARM                                                                | Verilator, behav |
| regmap_timed         | frame errors on ADC A                                                                | Verilator, behav |
| same_pulse           | none; the library is loaded before the first configuration                           | Verilator, FPGA  |
| usb_rate_no_refusals | none; register bursts and an unmapped burst                                          | Verilator, FPGA  |
| layers_two           | none; both libraries are loaded before the first configuration                       | Verilator, FPGA  |
| smoke                | none                                                                                 | all four pairs   |

A scenario that is added to `tests/cases/top` and to none of the lists in
the Makefile runs in Icarus with the behavioral cells and in Verilator with
the FPGA cells, as before.

The testbench self-test (`flow/tb_selftest.sh`) reads trace entry 0 at the
pins right after power-up, before anything has written it, and expects
zero.  The specification gives such an entry as undefined data.  The read
must fail the host script with the behavioral cells in both simulators,
and it does:

```
usb_host_model: FAIL undriven data written at 6274749000
usb_host_model: FAIL line 2: read data differ
usb_host_model:   word 0 read xxxxxxxx expected 00000000 mask ffffffff
```

```
usb_host_model: FAIL line 2: read data differ
usb_host_model:   word 0 read aaaaaaaa expected 00000000 mask ffffffff
```

The first is Icarus (`icarus_behav_unwritten`), the second Verilator
(`verilator_behav_unwritten`, step `tb-selftest-verilator`), and the same
script without the read passes in both.

## Planted faults

Every active row of the fault table is now a step of its own (`plant-F007`
and so on), which plants the row in its own copy and runs its check.  The
rows start with the first steps and need nothing else.  The `mutation` step
then only sets each row against the unchanged run of its check and gives
the verdict of the whole table.  Those unchanged runs are the results of the
steps that run the same command on the same tree: the unit steps,
`constraints`, a new step `unit-capture-short` for the short capture set, and
`icarus-fpga-smoke` for the top-level check.  Before, the step ran the last
two itself.  The table and its checks are unchanged.

## Critical path after the change

After the change the longest chain is `model-build` (38 s) and
`icarus-behav-losses` (696 s), 734 s or 12.2 minutes.  The rows checked by
the host unit or a top-level run take minutes, because that check runs all
of its cases or the whole scenario, and they start among the first steps.
`mutation` waits for them and for `unit-core` and `unit-host`, then takes
under a second.

The estimate below takes the times of 5229eef and, for the new steps, the
figures listed here.

| Step                        | Time taken                                                                         |
|-----------------------------|------------------------------------------------------------------------------------|
| plant rows of the host unit | `unit-host` (469 s), which the row runs in full                                    |
| other plant rows            | the run time in the row's note in the fault table, plus 3 s                        |
| plant-F027                  | 1 s, its line has moved and the row leaves the table at once                       |
| unit-capture-short          | 156 s, the unchanged run in the notes of the fault table                           |
| Verilator, behavioral cells | the same scenario with the FPGA cells (both sets ran equally fast when last timed) |
| tb-selftest                 | 430 s                                                                              |
| tb-selftest-verilator       | 40 s                                                                               |
| mutation                    | 5 s                                                                                |

The commands were as below, with one `--time` option for each row taken from
the notes of the fault table.

    git show 5229eef:Makefile > /tmp/Makefile.5229eef
    flow/ci_schedule.py --makefile /tmp/Makefile.5229eef --make runs/ci_time.md
    flow/ci_schedule.py --make runs/ci_time.md --like 'verilator-behav-*=verilator-fpga-{}' \
        --like plant-F019=unit-host --like plant-F028=unit-host --time plant-F027=1 \
        --time plant-F007=49 ... --time unit-capture-short=156 --time mutation=5 \
        --time tb-selftest=430 --time tb-selftest-verilator=40

The figures are listed below.

| Figure                                     |  5229eef |    After |
|--------------------------------------------|---------:|---------:|
| Steps                                      |       85 |       82 |
| Sum of step times                          |  310 min |  209 min |
| That sum over 15 cores                     | 20.7 min | 13.9 min |
| Longest chain of prerequisites             | 23.2 min | 12.2 min |
| Replay of make -j15, one job slot per step | 33.9 min | 14.6 min |
| CPU time                                   |  355 min |  211 min |
| CPU time over 15 cores                     | 23.7 min | 14.1 min |

The CPU time after the change is that of the run with JOBS=6 below, on a
shared machine.  The replay takes each step as one job slot, as make does,
and so does not see that a Verilator build, `unit-capture` and `unit-host`
keep more than one core busy.  It came within 0.4 minutes of both measured
runs (33.9 against 34.2 minutes at 5229eef, 38.0 against 38.4 minutes for
the run below with six slots).

Steps planned for the same release were added to the replay as estimates: a
reset-domain crossing check after synthesis (60 s) with its self-test
(180 s), a protocol model run (480 s on four threads), a reset unit
testbench (300 s), `unit-host` at 600 s and `unit-supervisor` at 100 s.
With them the replay gives 16.4 minutes.  They add about 45 CPU-minutes, 32
of them the protocol run, which puts the CPU bound at about 17 minutes.

## Checks that left CI

Every kind of check stays in `make test`: lint, the top-level testbench in
both simulators and both cell sets, synthesis and pack, the planted faults,
the four-state run and the self-tests.  The scenario runs below left it.
`make full` (`flow/full.sh`) now runs every short scenario in Icarus with
the behavioral cells and in Verilator with the FPGA cells, beside the
full-length scenarios in their own pairs.

| Runs no longer in make test      | Scenarios | In make full               |
|----------------------------------|----------:|----------------------------|
| Verilator with the FPGA cells    |        21 | `full-verilator-fpga-NAME` |
| Icarus with the behavioral cells |        16 | `full-icarus-behav-NAME`   |

The first row holds every scenario that CI runs with the behavioral cells,
the second every scenario that CI runs in Verilator except `smoke`.  The
line coverage run of `make full` runs every short scenario in Verilator with
the behavioral cells as well.  No planted fault, self-test or unit left CI.

## Run with JOBS=6

`JOBS=6 make test` ran in the worktree after `build` had been emptied, under
`taskset` on six cores, while other work kept the load average of the
15-core machine between about 12 and 24.  Every step passed.

```
82 passed, 0 failed, 0 skipped

real    38m26.193s
user    208m32.540s
sys     2m14.518s
```

The planted-fault step set 18 rows as caught against the unchanged runs it
took from nine steps, and F027 left the table as its line has moved:

```
baseline  passed    taken   flow/top_sim.sh icarus fpga smoke  step icarus-fpga-smoke
baseline  passed    taken   tb/unit/capture/run.sh short  step unit-capture-short
F027  line-gone     0 s  rtl/chip/reg_port.v:122 and-or  [tb/unit/host/run.sh]  line 122 of rtl/chip/reg_port.v no longer reads as drawn
run: 1 rows leave the table (line gone or no build); run with --record and draw more
18 passed, 0 failed
```

The scenario runs took the times below, next to those of 5229eef.

| Scenario             | Pair             |     5229eef, s | This run, s |
|----------------------|------------------|---------------:|------------:|
| losses               | Icarus, behav    |            696 |         687 |
| host_resync          | Icarus, behav    |            572 |         596 |
| layers_reset         | Icarus, behav    |            406 |         336 |
| layers_reload        | Icarus, behav    |            374 |         347 |
| trace_reject_reset   | Icarus, behav    |            353 |         349 |
| usb_corner           | Icarus, behav    |            307 |         296 |
| reset_host_command   | Icarus, behav    |            270 |         254 |
| reset_host           | Icarus, behav    |            263 |         256 |
| smoke                | Icarus, behav    |            309 |         360 |
| smoke                | Icarus, FPGA     |            321 |         364 |
| link_hold            | Verilator, behav | 302 (FPGA set) |         326 |
| config_change        | Verilator, behav | 238 (FPGA set) |         223 |
| adc_config           | Verilator, behav | 228 (FPGA set) |         257 |
| reset_core           | Verilator, behav | 218 (FPGA set) |         211 |
| regmap               | Verilator, behav | 211 (FPGA set) |         229 |
| sync_latency         | Verilator, behav | 208 (FPGA set) |         229 |
| trace_conditions     | Verilator, behav | 203 (FPGA set) |         181 |
| usb_rate             | Verilator, behav | 200 (FPGA set) |         214 |
| disturbances         | Verilator, behav | 199 (FPGA set) |         197 |
| regmap_reset         | Verilator, behav | 176 (FPGA set) |         163 |
| host_program         | Verilator, behav | 161 (FPGA set) |         172 |
| reset_sys_arm        | Verilator, behav | 134 (FPGA set) |         132 |
| regmap_timed         | Verilator, behav | 127 (FPGA set) |         134 |
| smoke                | Verilator, behav |            201 |         184 |
| same_pulse           | Verilator, FPGA  |            171 |         175 |
| usb_rate_no_refusals | Verilator, FPGA  |            169 |         144 |
| layers_two           | Verilator, FPGA  |            161 |         165 |
| smoke                | Verilator, FPGA  |            168 |         177 |

The other steps took the times below.

| Step                  | 5229eef, s | This run, s |
|-----------------------|-----------:|------------:|
| model-build           |         38 |          58 |
| build-icarus-behav    |          1 |           1 |
| build-icarus-fpga     |          1 |           1 |
| build-verilator-behav |        188 |         435 |
| build-verilator-fpga  |        191 |         423 |
| synth                 |        390 |         491 |
| unit-host             |        469 |         578 |
| unit-core             |        455 |         651 |
| plant-F027            |          - |           2 |
| plant-F028            |          - |         395 |
| plant-F029            |          - |         403 |
| plant-F030            |          - |         391 |
| unit-capture-short    |          - |         414 |
| unit-capture          |        127 |         333 |
| plant-F007            |          - |          44 |
| plant-F011            |          - |          10 |
| plant-F013            |          - |           8 |
| plant-F014            |          - |          21 |
| plant-F015            |          - |           2 |
| plant-F016            |          - |           2 |
| plant-F018            |          - |          13 |
| plant-F019            |          - |         450 |
| plant-F020            |          - |          11 |
| plant-F021            |          - |          16 |
| plant-F022            |          - |          10 |
| plant-F023            |          - |          53 |
| plant-F024            |          - |          58 |
| plant-F025            |          - |          70 |
| plant-F026            |          - |          64 |
| tb-selftest           |        388 |         345 |
| tb-selftest-verilator |          - |          18 |
| fourstate             |         67 |          46 |
| fourstate-selftest    |         67 |          39 |
| flow-selftest         |         32 |          66 |
| model-selftest        |         19 |          20 |
| model-tests           |         25 |          20 |
| library               |          0 |           0 |
| unit-link             |         56 |          39 |
| unit-supervisor       |         46 |          28 |
| unit-speed_bridge     |         19 |          15 |
| unit-handshake        |         25 |          16 |
| unit-io_register      |          0 |           0 |
| unit-spi              |          2 |           1 |
| lint                  |         19 |          14 |
| chip-rules            |          8 |           5 |
| host-tests            |          1 |           2 |
| constraints           |          0 |           0 |
| hold-selftest         |         35 |          29 |
| txe-selftest          |         45 |          33 |
| regions-selftest      |         56 |          45 |
| mutation-selftest     |         15 |          33 |
| coverage-selftest     |          1 |           3 |
| pack                  |         31 |          33 |
| mutation              |        921 |           0 |

The Verilator builds took 423 s and 435 s against 191 s and 188 s, and
`unit-capture` 333 s against 127 s, because each starts four or eight
processes on the six cores.  F019 lies in trace capture, and its check is
the whole host unit, whose trace testbench runs after every other host case,
so the row took 450 s against the 72 s in its note, which dates from a
shorter host unit.

## Checks seen to fail

The unknown trace entry of `flow/tb_selftest.sh` failed both runs with the
behavioral cells, as listed in the pairing section.  The same read on the
Verilator build with the FPGA cells, from the run folder of the self-test,
passed (`tb: host script failures 0`), so a run in that pair does not see
it.  `tests/mutation/selftest.sh` now also runs a caught and a surviving row
as steps of their own, an unknown row, and the collecting step with a pass,
with a failing unchanged run, with a missing row result and with too few
caught rows for the whole table.  All 39 cases passed in the run above, and
all 41 after two cases on the row list that the Makefile reads were added.

## Not checked

`make full` was not run, so its new short-scenario steps have not run in
`flow/full.sh`.  Every short scenario has passed once in Verilator with the
poisoned behavioral cells, which the coverage run of `make full` uses: the
14 of CI in the run above, and the other 11 after it
(`flow/top_sim.sh run verilator behav NAME`, six at a time, 141 s to 464 s
each).  The Icarus side of the behavioral cells is unchanged in effect,
because Icarus starts every memory word at X anyway.

The twenty-minute figure is not measured.  It needs `.ci/run` on a clean
clone alone on the machine.  The replay estimates above rest on step times
of 5229eef, which were taken with fifteen jobs on fifteen cores.

The poison word catches an unknown SRAM word only where the wrong value
reaches a compared output.  Icarus hides an X in the same way where it
decides a branch.  A two-state run cannot see an X from anything other than
the SRAM cells (an undriven net, a flop without reset, a contended USB bus),
and 13 scenarios that also ran in Icarus before now run only in Verilator.
The FPGA cells run in four scenarios of CI (three and `smoke`), against 25
before.

`tb-selftest-verilator` runs on the Verilator build of `make test` and
builds one only when none is there, so a run outside `make test` can use a
stale build.

F027 has left the table, since its line in `reg_port.v` moved, so 18 rows
are caught against the 12 required.  It needs a new row drawn in its place
(`draw.py --redraw`) once the register port changes of this release are in.
The goal order in the Makefile follows the step times above.  A row that is
redrawn for the host unit or the top-level run is placed among the long
steps by its check, but any other step that becomes much longer has to be
moved up the list by hand.

## Measured on a clean clone at d1c3193

`.ci/run` ran from a clean clone of d1c3193 with an empty HOME, alone on the
15-core machine.  That commit adds to the set measured above the Murphi
models of the register queues and the gray FIFO (step `protocol`, four
threads), the reset-domain crossing check and its self-test, the unit test
`rdc`, the new supervisor and host unit tests and 24 planted-fault rows.

```
90 passed, 0 failed, 1 skipped
real	26m24.696s
user	342m18.846s
```

The skipped step is the listed miss `verilator-behav-link_hold` (known
issue 37).  The longest steps were:

| Step | Seconds |
|------|--------:|
| icarus-behav-losses | 1,062 |
| icarus-behav-host_resync | 889 |
| unit-core | 856 |
| protocol | 836 |
| unit-host | 817 |
| synth | 681 |
| plant-F040 | 605 |
| tb-selftest | 562 |

The 342 CPU-minutes alone need 22.8 minutes on 15 cores, so the twenty
minutes aimed at are not met with this set, whatever the order.  Against
the 211 CPU-minutes of the pairing run above, the model step adds about 56
CPU-minutes, the 24 planted-fault rows take longer with the host unit's new
cases (unit-host 817 s against 469 s at 5229eef), and every step ran
slower alone on the machine than the same step of the earlier runs.  The
critical path is `model-build` (106 s) and `icarus-behav-losses`, 19.5
minutes.

## Planted faults stopped at their first failure, ebbf792

Seven planted-fault rows were the largest share of the CPU time above: F019,
F042 and F043 ran the whole host unit (about 500 s each, with two Verilator
builds and 26 cases on three cores), F029 and F030 ran `smoke` to its end in
Icarus, and F040 waited 600 s for the handshake reset testbench's time-out.
A row needs one failure, so its check now stops at the first.

- The host unit runs, under `UNIT_STOP_AT_FAILURE=1`, the trace and flush
  testbenches first, then the Icarus cases and plants, then the Verilator
  builds and cases, and stops after the first group with a failure.
  Without the variable every check runs, as before.
- `flow/top_sim.sh` passes `+stop_at_failure` to a run under the same
  variable, and the USB host model then ends the simulation at its first
  failure.
- The handshake reset testbench ends with a failure at 5 ms of simulated
  time (a passing run ends at 0.99 ms), so a cell that stops delivering no
  longer waits for the time-out.
- `flow/step.sh` records each step's CPU time (the shell's `times` for the
  command and every process it waited for), and `flow/summary.sh` prints it
  beside the wall time with the total.

`.ci/run` then ran from a clean clone of ebbf792 with an empty HOME, alone
on the 15-core machine.  That commit also holds the link fix of known issue
37, so `link_hold` runs again in Verilator with the behavioral cells and is
no longer a listed miss.

```
CPU time of the steps: 13125 s (218 minutes)
91 passed, 0 failed, 0 skipped
real	16m42.722s
user	217m3.798s
```

The rows that changed took the times below.

| Step      | d1c3193, s | ebbf792, s | ebbf792, CPU-s |
|-----------|-----------:|-----------:|---------------:|
| plant-F019 |       477 |         32 |             32 |
| plant-F029 |       426 |         67 |             70 |
| plant-F030 |       385 |         68 |             69 |
| plant-F040 |       605 |          7 |              6 |
| plant-F042 |       524 |         50 |             50 |
| plant-F043 |       499 |         70 |            136 |

The longest steps were:

| Step                      | Seconds | CPU-s |
|---------------------------|--------:|------:|
| icarus-behav-losses       |     784 |   700 |
| protocol                  |     649 | 1,522 |
| icarus-behav-host_resync  |     635 |   574 |
| unit-host                 |     552 |   559 |
| unit-core                 |     485 |   358 |
| synth                     |     430 |   298 |
| tb-selftest               |     428 |   363 |

`flow/ci_schedule.py --make` on the result folder of this run gives a bound
of 14.2 minutes on 15 cores for the 213 busy minutes, a critical path of
14.1 minutes (`model-build` 60 s and `icarus-behav-losses` 784 s) and 15.2
minutes for the make replay.  The run took 16.7 minutes with the package
checks of `.ci/run`.  The twenty minutes are met on this machine alone.  On
a shared or slower machine the run takes longer, and the critical path of
`icarus-behav-losses` (13 minutes alone) leaves about a third in hand.
A step's CPU time misses any process that its command leaves running in the
background, and a step slowed by the others shows more wall than CPU time.

## After the release, 6473765

`.ci/run` ran from a clean clone of 6473765 (release 1.3 with the later
unit tests and documents) with an empty HOME, alone on a newly laid 15-core
machine of the same kind:

```
CPU time of the steps: 11254 s (187 minutes)
91 passed, 0 failed, 0 skipped
real	14m5.952s
user	186m6.788s
```

The longest steps were `icarus-behav-losses` 614 s, `protocol` 543 s,
`unit-host` 530 s, `icarus-behav-host_resync` 524 s, `unit-core` 477 s and
`synth` 428 s.  `unit-rdc` took 50 s with its eight gray FIFO runs and
`unit-supervisor` 44 s with the report test at three oscillator offsets.
Every step ran faster than at ebbf792 on the earlier machine; the figure of
record for the release stays the 16.7 minutes of ebbf792.  Its netlist
digest, c308a5f6...94f0bf05, equals that of the release run of ebbf792.

A second `.ci/run` from a clean clone of 4c6db4c (documents only after
6473765), on the same machine alone, passed 91 of 91 in 17.4 minutes and
231 CPU-minutes (13,987 CPU-s of steps), against 14.1 minutes for
6473765: the same checks took a fifth longer, within the variation of the
machine's speed that known issue 22 names.

## With the sample window, 59080ff

`.ci/run` ran from a clean clone of 59080ff (the sample window, its unit
step and eleven new CI scenario runs) with an empty HOME, on the 15-core
machine while an implementation run of e651c63 (two seeds still routing)
and the full-length window scenarios of two worktrees ran beside it:

```
CPU time of the steps: 20410 s (340 minutes)
114 passed, 0 failed, 0 skipped
real	41m41.341s
user	337m52.220s
```

It was not alone on the machine, so its wall time is not the figure of the
twenty-minute aim.  The steps' CPU time rose from 187 to 231 minutes at
release 1.3 to 340 minutes, of which the new steps account for about 90
(`verilator-fpga-window_rate` 847 s, `window_rate_no_refusals` 680 s, the
four snapshot and four playback scenarios and `unit-window`) and the rest to
the load, which slows every step.  At 340 CPU-minutes on 15 cores the run
cannot end below 23 minutes, so the aim is expected to be missed until the
window's rate scenarios or other steps move to `make full` or get shorter.
A run alone on the machine was not made.

## With the capture clock check, 8c5e3b5

`.ci/run` ran from a clean clone of 8c5e3b5 with an empty HOME, alone on
the 15-core machine.  It adds the unit steps `status_cdc`, `clock_check` and
the listed miss `status_cdc-stopped`, and the scenario run
`verilator-behav-bitclock_stop`:

```
CPU time of the steps: 11559 s (192 minutes)
1 listed misses ran and failed as listed in tests/known_misses.txt; they are counted as skipped
117 passed, 0 failed, 1 skipped
real	19m19.557s
```

The run ended within the twenty-minute aim.  Alone, the steps took 192
CPU-minutes, against 340 beside other work at 59080ff, which shows how much
of that figure was load.
