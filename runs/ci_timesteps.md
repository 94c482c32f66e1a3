# Time steps of the top-level testbench

After the start-up change (`runs/ci_startup.md`), `make test` still took 27.1
minutes and 352 CPU-minutes at c6af043, and a Verilator scenario took as
long as the same scenario in Icarus (`verilator-behav-smoke` 362 s,
`icarus-fpga-smoke` 451 s).  A profile of the Verilator smoke run, alone on
the machine, showed that the run was spent in the scheduler, not in the
design:

```
35.50%  Vtb_top___024root___eval_triggers_vec__act
13.64%  Vtb_top___024root___eval_act
 8.39%  VlTriggerScheduler::resume
 6.58%  VlTriggerScheduler::moveToResumeQueue
 5.42%  Vtb_top___024root___eval_nba
```

Verilator evaluates all of its 640 or so trigger expressions in every time
step, so the cost of a run follows the number of distinct time steps.  Most
of them came from the ADC lanes.  Every lane had its own skew, drawn from
2,001 levels, so each of the 36 lanes changed at its own times, and each
change made two more time steps, at the input buffer's and the input delay's
outputs.  On top of that, every frame woke all eight slot processes of
every lane, of which only one had work, and a process woke for each of the
six bits of a lane even where the bit did not change.  The PLL model polled
its lock every nanosecond, and its two unused outputs ran as clocks.

## Changes

| Change | Files |
|--------|-------|
| A lane's slot process waits on its own slot, so a frame wakes 18 processes per ADC instead of 144 | `tb/adc_model.v` (Verilator form) |
| A bit equal to the one queued before it on its lane wakes no process | `tb/adc_model.v` (Verilator form) |
| The PLL lock watchdog sleeps until 1.5 reference periods after the last edge instead of waking every nanosecond; a disabled output stays low without a process | `sim/ecp5/EHXPLLL.v` |
| Each lane skew is -1, -1/2, 0, 1/2 or 1 times `lane_skew` (0.2 ns by default), so lanes with the same skew share their time steps | `tb/tb_top.v` |
| The skews come from a linear congruential generator of the testbench and are logged, because `$random(seed)` gives other numbers in Verilator, and none negative, so Verilator drew only 0, 1/2 and 1 at 301f7b1 (8930765) | `tb/tb_top.v` |

The lock now drops exactly 1.5 reference periods after the last edge,
where before it dropped at the first whole nanosecond after that, so up to
1 ns later.  The lane waveforms are otherwise unchanged for a given set of
skews: the first two changes only remove wakes that changed nothing.  With
the first three changes, the first 50 lines of the testbench, host model and
link receiver in the Verilator log of `smoke` were identical to those of the
CI run of c6af043 (no lock is lost in `smoke`).  The capture unit testbench keeps its own skews, drawn
from 1,001 levels, and its phase sweeps.

## Runs

`smoke` alone on the machine, wall time of the simulation as `flow/top_sim.sh`
prints it:

| Testbench | Verilator, behavioral set (s) | Icarus, FPGA set (s) |
|-----------|------------------------------:|---------------------:|
| c6af043 (the first run under `perf record`) | 318 | 435 |
| slot wakes and unchanged bits | 244 | not run |
| the same, with every lane skew 0 (`+lane_skew=0`), as a bound | 128 | not run |
| all four changes (301f7b1) | 151 | 395 |

Icarus schedules each bit as a delayed nonblocking assignment and has no
per-step trigger pass, so it gained only 9 %.  Its profile is spent in the
interpreter's own work (type casts behind variable loads, event scheduling),
which the testbench cannot change.

## make test

`.ci/run` ran on a clean clone with an empty HOME, alone on the machine.  The
first run, at 301f7b1, failed both Verilator builds: a comment line of
`tb/tb_top.v` started with the word Verilator, which Verilator takes as a
pragma (`%Error-BADVLTPRAGMA`).  The comment was reworded in 12882ed, and the
run of 12882ed passed every step.

| Commit  | Steps   | Wall, min | CPU, min | Longest steps |
|---------|---------|----------:|---------:|---------------|
| c6af043 | 68 pass |      27.1 |      352 | icarus-fpga-losses 1,025 s, verilator-behav-losses 879 s |
| 12882ed | 68 pass |      18.5 |      259 | icarus-fpga-losses 900 s, icarus-fpga-link_hold 732 s, verilator-behav-losses 369 s |
| deae827 | 68 pass |      20.2 |      272 | icarus-fpga-losses 877 s, icarus-fpga-link_hold 700 s, icarus-fpga-regmap 655 s |

The generator of 8930765 gives both simulators the same skews:

```
tb: lane skews in ns, A -0.10 -0.10 0.00 0.20 -0.20 0.10 -0.10 -0.20 0.20 -0.20 -0.10 0.10 0.00 -0.20 0.00 0.20 0.10, B -0.20 -0.20 -0.10 -0.20 0.10 -0.20 0.20 -0.20 0.00 0.20 -0.20 0.10 -0.20 0.10 -0.10 0.00 0.00
```

With them `smoke` checked 78 segments and 114 records in both simulators,
in 336 s in Icarus and 176 s in Verilator beside other runs.

## Not checked

The full-length scenarios, the coverage build and the netlist run use the
same testbench and were run again only in `make full` of 8930765
(`runs/full_8930765.md`).
Icarus still gives the longest steps, and `icarus-fpga-losses` is above six
minutes.
