# Release run of commit afda471

`make full` ran from a clean clone of commit afda471 with an empty HOME on
15 cores: synthesis, place and route on seeds 1 to 4 side by side with the
capture regions and the region repair, the per-seed reports, the unit
table, every `full_*` scenario and the port monitor plants in Icarus (FPGA
set) and Verilator (behavioral set), the capture eye sweep, the four-state
run and its self-test, line coverage and the netlist smoke test.  A
`make test` of the same commit ran beside it for its first hour and another
of e3b9b57 later, so the step times below are those of a loaded machine.

Every step passed: 67 of 67 steps of `flow/full.sh`, coverage and the
netlist smoke test (`make full rc=0`, 147.6 minutes, set by the netlist
smoke test).

## Synthesis and place and route

The netlist digest is aa6165a4...298f569f2cba.  The synthesis step of the
`make test` of e3b9b57, which has the same RTL, gave the same digest from
another clean clone.

| Clock, MHz | seed 1 | seed 2 | seed 3 | seed 4 | target |
|------------|-------:|-------:|-------:|-------:|-------:|
| core       |  78.34 |  77.85 |  76.87 |  88.57 |  53.33 |
| cap_l      | 138.83 | 148.37 | 144.59 | 151.91 | 120.00 |
| cap_r      | 139.66 | 142.55 | 150.63 | 138.50 | 120.00 |
| sys        |  98.42 | 111.92 | 102.33 | 107.39 |  80.00 |
| link       | 193.91 | 181.88 | 181.75 | 180.67 | 120.00 |
| host       | 149.10 | 151.61 | 169.12 | 153.40 |  60.00 |
| sup        |  87.59 |  87.78 |  87.90 |  87.99 |  25.00 |

Every clock met its constraint on every seed.  The hold check found no
violation after routing, every routed crossing was within its bound, the 8
edge clock cells were on their LPF sites, the region check passed and a
bitstream was written on each seed.  The region repair moved nothing:

```
regions_fix: 0 of 10416 constrained cells were outside their region and were moved
regions_check: capture_a: 5210 cells inside X2..X17 Y8..Y53
regions_check: capture_b: 5206 cells inside X109..X124 Y8..Y53
```

Place and route took 1,577, 1,879, 2,491 and 1,922 s (Router1 674, 1,028,
1,599 and 1,060 s).  Against release 1.0 (`runs/full_500e7e4.md`), the
lowest core figure went from 75.18 to 76.87 MHz, the lowest cap_l from
148.39 to 138.83 MHz and the lowest cap_r from 132.07 to 138.50 MHz; the
host clock, whose unit changed, went from 159.90 to 149.10 MHz at its lowest
against 60 MHz.

| Worst path | seed |    ns | logic | routing | levels |
|------------|-----:|------:|------:|--------:|-------:|
| core       |    3 | 13.01 |  2.02 |   10.99 |      9 |
| cap_l      |    1 |  7.20 |  2.48 |    4.72 |     14 |
| cap_r      |    4 |  7.22 |  2.48 |    4.74 |     15 |

On seed 3 the core path runs from `reg_port`'s address register through
the slave decode back to its read data register, 85 % routing (known issue
2); on seed 1 it ends in a speed-bridge register.

| Packed cell  |   Used | Device | Estimate |
|--------------|-------:|-------:|---------:|
| TRELLIS_COMB | 36,777 | 83,640 |   49,300 |
| TRELLIS_FF   | 28,582 | 83,640 |          |
| DP16KD       |    127 |    208 |      140 |
| MULT18X18D   |     68 |    156 |       88 |
| EHXPLLL      |      2 |      4 |          |

The units that changed in the synthesized netlist:

| Unit                           |   LUT4 |    FF | release 1.0 LUT4 / FF |
|--------------------------------|-------:|------:|----------------------:|
| Sync, clock monitor, registers | 12,662 | 5,462 |        12,544 / 5,426 |
| Host bridge, trace capture     |  1,117 |   526 |         1,072 / 502   |

The other units have the counts of release 1.0.  The placement of seed 1 by
unit is `full_afda471_seed1.png`.

## Full-length scenarios

| Scenario              | Icarus FPGA set | Verilator behavioral set |
|-----------------------|----------------:|-------------------------:|
| full_rated            | pass, 5,375 s   | pass, 4,264 s            |
| full_rated_layers     | pass, 5,363 s   | pass, 4,268 s            |
| full_usb_rate         | pass, 5,113 s   | pass, 4,508 s            |
| full_link_hold        | pass, 7,214 s   | pass, 4,875 s            |
| full_trace_wrap       | pass, 4,582 s   | pass, 4,278 s            |
| full_trace_middle     | pass, 5,338 s   | pass, 4,365 s            |
| full_reset_each_long  | pass, 1,527 s   | pass, 747 s              |
| full_reset_each_short | pass, 1,488 s   | pass, 634 s              |
| full_reset_sup        | pass, 1,231 s   | pass, 601 s              |
| full_reset_long_cap_r | pass, 1,238 s   | pass, 602 s              |
| full_reset_long_sup   | pass, 1,204 s   | pass, 630 s              |

The rated-load figures equal those of release 1.0 in both simulators:
`full_rated` 106 segments, 10,966 records checked, 252,570 events per
second and channel, 0 rejects, link FIFO high-water 4, backlog high-water
16, engines 80.7 % busy, 173.7 Mb/s; `full_rated_layers` 11,262 records,
259,388 events per second and channel, 178.5 Mb/s.  `full_usb_rate` read
the whole trace at 0.234 bytes per host cycle from and 0.073 to the FPGA
and wrote a library at 0.274, with 44 commands and no failure.
`full_link_hold` lost 2,085 markers in Icarus and 2,109 in Verilator, every
one counted in MARKERS_LOST.

## Other steps

| Step                  | Result                                                          |
|-----------------------|-----------------------------------------------------------------|
| Port monitor plants   | 9 of 9 in each simulator                                        |
| Capture eye sweep     | 168 of 168 clock-to-data offsets lock on both sides             |
| Four-state run        | 149 probes, 516,159 checks, no unknown value                    |
| Four-state self-test  | planted X found                                                 |
| Coverage              | 3,098 of 3,158 lines, 98.1 % (limit 90 %), 25 scenarios and the host unit testbench passing |
| Netlist smoke test    | pass on the synthesized netlist (56,905 cells, built with the testbench's parameter values) in Icarus: 35 segments and 42 records equal to the model, 216,183 link bits, none undefined; cell models 13,980 checks, 0 errors; build 3,477 s, simulation 4,695 s |

## Not checked

Hold is checked by nextpnr-ecp5's own analysis only, and the netlist run
has no pad delays.  The routed designs were not compared with a second run
of the same netlist and seed.  No bitstream of this run was loaded on a
board.
