# Start-up time of the CI scenarios

The longest steps of `make test` are top-level scenarios, and in seven of
them the first sync pulse came at sample 40,960 (512 us).  Capture sets both
frame locks at about 340 us after power-up, so the host script waited about
170 us with nothing to do before the time became valid and recording could
start.  The CI run of commit 71fe67e shows it in `smoke`:

```
tb: 277.333 us capture A writes its first entry at edge 32431 after the release
tb: 512.057 us sync monitor: load 1 at E + 3, pulse at 6250 ps after the sys edge
```

The first marker of that run carries time 41,243 (515.5 us).  In the
scenarios whose first pulse already came before the frame locks
(`reset_core`, `sync_latency`), the first marker carries a time near 27,350
(341.9 us).

## Change

The first pulse of `losses`, `link_hold`, `usb_corner`, `same_pulse` and
`disturbances` comes at sample 8,192 (102.4 us), as in the reset scenarios,
and each host script writes 0x00002000 to SYNC_NEXT_TIME.  `smoke` takes its
first pulse at sample 28,672 (358.4 us), just after both frame locks, so that in
one scenario recording still waits for the time after the locks, as it did
in all seven before.  In both runs of `smoke` the pulse
loaded the counter at 358.457 us and the first marker followed at 362.650 us.

The final wait of `link_hold`, between the stop of recording and the counter
reads, is 6,000 host cycles (100 us) instead of 18,000.  The last frame of
the old run ended 38 us after the stop (1,104.7 us in both simulators, found
by decoding `link.bits`), and in the new runs 41 us after it.  A frame that
came after the counter reads would break the accounting identities of
`petmodel check --counts`, so a drain that is too short fails the run.  The
time-outs of the changed scenarios are 200 us shorter (400 us for
`link_hold`), which keeps their margin.

No disturbance, reset, check or traffic phase was shortened.  Every event
of these scenarios is raised by the host script, none at a fixed time, and
none has a `counters` key.  The oscillator calibration windows of `losses`
and `disturbances` are clean only while the time is valid (specification,
Section 9.5).  With the earlier pulse, calibrations complete before recording
starts, so the system clock stop of `losses` still finds a calibration done
and takes the HOLDOVER path.

`config_change` keeps its first pulse at 40,960.  A run with the pulse at
8,192 ended at 682.266 us in Icarus and 682.422 us in Verilator, the same as
before with the same segments and records, because its two library uploads hold the
script past 512 us.  `regmap` (49,152) is also gated by its register pass and
library upload, and recording starts at 759 us.  `sync_latency` and
`adc_config` (20,480) already pulse before the frame locks.  These three
were not changed.

The case list of the Makefile starts with the six longest scenarios, so
each simulator's runs are started longest first.  The list keeps its place
after the builds and unit testbenches.  GNU make 4.4.1 passes over a goal
whose prerequisite is still running and starts it only after every later
goal has started.  A first attempt that listed the scenario steps ahead of
the builds therefore started them last, and that `make test` was stopped.

## Runs

Each changed scenario was run with `flow/top_sim.sh run icarus fpga NAME` and
`flow/top_sim.sh run verilator behav NAME` on the RTL and testbench of
71fe67e, three runs at a time beside other work on the machine (load 25 to
30).  The table below gives the simulated end time (the `tb: run complete`
line), the simulation wall time and the segments and records of
`petmodel check`.  The before figures come from the CI run of 71fe67e.

| Scenario     | Simulator | End before (us) | End after (us) | Wall before (s) | Wall after (s) | Segments, records before | Segments, records after | Verdict |
|--------------|-----------|-----------------|----------------|-----------------|----------------|--------------------------|-------------------------|---------|
| losses       | Icarus    | 1,464.418       | 1,292.258      | 1,177           | 703            | 91, 136                  | 92, 148                 | pass    |
| losses       | Verilator | 1,464.436       | 1,289.320      | 1,054           | 773            | 90, 132                  | 90, 141                 | pass    |
| link_hold    | Icarus    | 1,413.320       | 1,039.735      | 1,072           | 583            | 276, 167                 | 276, 219                | pass    |
| link_hold    | Verilator | 1,413.436       | 1,039.771      | 917             | 609            | 276, 167                 | 276, 220                | pass    |
| usb_corner   | Icarus    | 727.364         | 552.521        | 629             | 354            | 77, 123                  | 77, 109                 | pass    |
| usb_corner   | Verilator | 727.289         | 553.673        | 453             | 354            | 77, 103                  | 77, 121                 | pass    |
| disturbances | Icarus    | 732.164         | 565.737        | 539             | 345            | 72, 98                   | 70, 107                 | pass    |
| disturbances | Verilator | 732.406         | 565.923        | 518             | 383            | 72, 99                   | 70, 106                 | pass    |
| smoke        | Icarus    | 714.398         | 561.404        | 489             | 354            | 78, 124                  | 78, 114                 | pass    |
| smoke        | Verilator | 714.439         | 561.406        | 528             | 363            | 78, 124                  | 78, 114                 | pass    |
| same_pulse   | Icarus    | 712.014         | 538.388        | 464             | 323            | 77, 192                  | 76, 144                 | pass    |
| same_pulse   | Verilator | 712.106         | 538.440        | 530             | 309            | 77, 192                  | 76, 144                 | pass    |

The wall times depend on the load.  The `config_change` run with the pulse at
8,192 simulated exactly as before, yet took 283 s in Icarus and 281 s in
Verilator against 470 s and 513 s in the CI run, so the machine was lighter
than during that CI run.  The simulated time is the figure to compare: it
fell by 12 % in `losses`, 26 % in `link_hold` and 21 to 24 % in the other
four.

In `link_hold` the link reset now aborts two records in both simulators
(RECORDS_ABORTED 2, 0 before), because a frame is on its way when the reset
comes.  The checker passes over them at the cut frame, and the identity
`received + RECORDS_ABORTED + OVERRUN_COUNT = REQUEST_COUNT` holds (219 + 2
+ 0 = 221 in Icarus, 220 + 2 + 0 = 222 in Verilator).

## make test

`JOBS=6 make test` on this change passed all 67 steps in 2,869 s, beside
other work (load 15 to 28), in a worktree whose model was already built.
The step times add up to 16,291 s, against 22,765 s in the CI run of
71fe67e with the default job count.  The longest step is `verilator-behav-losses` at
762 s (1,180 s for `icarus-fpga-losses` before).  The fourteen steps of the
changed scenarios took 5,649 s against 9,422 s (0.60), and the other
scenario steps, whose simulation did not change, 8,308 s against 10,985 s
(0.76).  Scaled by that ratio for the lighter load, the changed scenarios
took 0.79 of their former time, in line with the cut in simulated time.

## Not checked

`make test` was not run with 15 jobs, so the twenty-minute aim is not
shown.  The scenarios were not run in the coverage build, so the effect on
the line coverage figure is not known.  The full-length scenarios were not
changed or run.

## CI runs after the change

`.ci/run` ran on clean clones with an empty HOME.  The run of 84571ed failed
because `flow-selftest`, which then held the thirteen testbench plant runs
from power-up, passed its 600 s limit beside the other steps.  Those runs
moved into the step `tb-selftest` (c6af043), which took 303 s alone and
passed in the next CI run.

| Commit  | Machine                                | Steps        | Wall, min | CPU, min | Longest step                |
|---------|----------------------------------------|--------------|----------:|---------:|-----------------------------|
| 3046618 | beside `make full`                     | 67 pass      |      40.8 |      375 | icarus-fpga-losses          |
| 1705765 | beside a netlist and two long runs     | 67 pass      |      22.4 |      269 | icarus-fpga-losses, 871 s   |
| 84571ed | beside a netlist run                   | 66 pass, 1 fail | 25.1   |      313 | flow-selftest, time-out     |
| c6af043 | alone                                  | 68 pass      |      27.1 |      352 | icarus-fpga-losses, 1,025 s |

The same unit testbench, `unit-core`, took 466 s at 1705765 and 582 s at
c6af043, so the machine itself ran about 25 % slower in the last run, and
the wall times of these runs are not comparable with each other.
