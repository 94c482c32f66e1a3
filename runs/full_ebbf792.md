# Release run of commit ebbf792

`make full` ran from a clean clone of commit ebbf792 with an empty HOME and
FULL_JOBS=10 on a newly laid 15-core machine: synthesis, place and route on
seeds 1 to 4 with the capture regions and the region repair, the per-seed
reports with the TXE# check, the unit table, every `full_*` scenario and the
port monitor plants in Icarus (FPGA set) and Verilator (behavioral set),
every short scenario in its two pairs (Icarus behavioral set and Verilator
FPGA set), the capture eye sweep, the Murphi models with their mutants, the
four-state run and its self-test, line coverage and the netlist smoke test.
Beside it ran the unit tests `rdc` and `supervisor` several times, two
out-of-context place and route runs (`runs/ooc_timing.md`) and the
reset-domain crossing check below, so the step times are those of a
lightly loaded machine.

Every step passed: 124 of 124 steps of `flow/full.sh`, coverage and the
netlist smoke test, in 100.8 minutes (1,024 CPU-minutes), set by the
netlist smoke test (1,354 s of build and 4,451 s of simulation).  This
commit is release 1.3.

```
CPU time of the steps: 51310 s (855 minutes)
124 passed, 0 failed, 0 skipped
full: coverage pass
full: netlist smoke pass

real	100m50.647s
```

## Synthesis and place and route

The netlist digest is c308a5f6...94f0bf05.  The synthesis step of the
`.ci/run` of 6473765, whose RTL is that of ebbf792, gave the same digest
from another clean clone.

| Clock, MHz | seed 1 | seed 2 | seed 3 | seed 4 | target |
|------------|-------:|-------:|-------:|-------:|-------:|
| core       |  85.57 |  86.59 |  92.67 |  84.81 |  53.33 |
| cap_l      | 145.58 | 144.20 | 145.16 | 148.68 | 120.00 |
| cap_r      | 136.86 | 141.34 | 135.80 | 137.08 | 120.00 |
| sys        | 101.28 | 103.94 |  99.14 | 102.66 |  80.00 |
| link       | 163.59 | 164.20 | 169.43 | 172.59 | 120.00 |
| host       |  96.67 |  96.80 |  98.50 |  93.13 |  60.00 |
| sup        |  85.98 |  89.31 |  87.99 |  87.77 |  25.00 |

Every clock met its constraint on every seed.  The synchronous reset nets
and the qualifier paths of the reset-domain crossing work are
register-to-register paths of their clocks, so they are among the paths
that met.  The hold check
found no violation after routing, every routed crossing was within its
bound, the edge clock cells were on their LPF sites, the region check
passed and a bitstream was written on each seed.  The region repair moved
one flop on seed 2 and nothing on the other seeds:

```
regions_fix: moved u_io_ring.u_capture_b.u_core.u_fifo.sample_90_TRELLIS_FF_Q from X108/Y32/SLICEC.FF0 to X109/Y35/SLICEA.FF0 (capture_b)
regions_fix: 1 of 10429 constrained cells were outside their region and were moved
regions: capture_a X2..X17 Y8..Y53: 5214 cells, 3394 LUTs
regions: capture_b X109..X124 Y8..Y53: 5215 cells, 3395 LUTs
```

The TXE# check passed on every seed (`txe_check: PASS, 0 failures`), with
these lowest slacks over the ten loads of TXE# against the budget of the
pin plan:

| Seed | Setup slack, ns | Hold slack, ns |
|-----:|----------------:|---------------:|
| 1    | 4.370 | 1.165 |
| 2    | 4.288 | 1.175 |
| 3    | 4.345 | 1.223 |
| 4    | 4.472 | 1.300 |

Place and route took 1,675, 1,580, 1,427 and 2,063 s (Router1 1,036, 847,
790 and 1,351 s).  Against release 1.2 (`runs/full_6fe5103.md`), the lowest
core figure went from 85.67 to 84.81 MHz, the lowest cap_l from 138.35 to
144.20 MHz, the lowest cap_r from 150.42 to 135.80 MHz, sys from 102.21 to
99.14, link from 161.68 to 163.59, host from 104.29 to 93.13 and sup from
84.59 to 85.98 MHz.

| Worst path | seed |    ns | logic | routing | levels |
|------------|-----:|------:|------:|--------:|-------:|
| core       |    4 | 11.79 |  2.02 |    9.78 |      9 |
| cap_l      |    2 |  6.94 |  2.14 |    4.79 |      9 |
| cap_r      |    3 |  7.36 |  2.20 |    5.17 |     10 |

On seed 4 the core path runs from `reg_port`'s bus address register
through the slave decode into the trace capture's write data, 83 % routing
(known issue 2).  The capture paths on both sides end at the training's
retry counter.

| Packed cell  |   Used | Device | Estimate |
|--------------|-------:|-------:|---------:|
| TRELLIS_COMB | 37,158 | 83,640 |   49,300 |
| TRELLIS_FF   | 28,831 | 83,640 |          |
| TRELLIS_RAMW |    317 | 10,455 |          |
| DP16KD       |    127 |    208 |      140 |
| MULT18X18D   |     68 |    156 |       88 |
| EHXPLLL      |      2 |      4 |          |

| Unit (synthesized)                 |   LUT4 |    FF | EBR | MULT | est LUT4 |
|------------------------------------|-------:|------:|----:|-----:|---------:|
| ADC capture, deskew                |  7,090 | 3,715 |   0 |    0 |    2,400 |
| Speed bridge                       |  1,023 |   818 |  48 |    0 |    4,000 |
| Baseline, trigger, circular buffer |  3,728 | 3,392 |  16 |    0 |   14,400 |
| Correlation search engine          |  3,466 | 8,021 |  40 |   64 |   14,000 |
| Amplitude, quality, event builder  |  4,772 | 5,213 |   3 |    4 |    5,000 |
| Event link transmitter             |  1,479 |   606 |   4 |    0 |    1,500 |
| Sync, clock monitor, registers     | 12,767 | 5,571 |   0 |    0 |    2,500 |
| Host bridge, trace capture         |  1,627 |   626 |  16 |    0 |    5,500 |
| I/O ring, clocks and top level     |    325 |   297 |   0 |    0 |          |
| Total                              | 36,277 | 28,259 | 127 |  68 |   49,300 |

The placement of seed 1 by unit is `full_ebbf792_seed1.png`, and
`doc/floorplan.rst` takes its unit positions from that seed.

![placement of seed 1](full_ebbf792_seed1.png)

## Reset-domain crossing check of the release netlist

`flow/rdc_check.sh` is a step of `make test`, not of `make full`.  It was
run by hand on the netlist of this run (`build/full/synth/pet_proto_top.json`
of the clone) against the listing of the clock plan of ebbf792:

```
rdc_check: PASS, 0 findings, 9228 crossing endpoints, 38.4 s
```

## Full-length scenarios

| Scenario              | Icarus FPGA set | Verilator behavioral set |
|-----------------------|----------------:|-------------------------:|
| full_rated            | pass, 2,139 s   | pass, 1,301 s            |
| full_rated_layers     | pass, 2,087 s   | pass, 1,278 s            |
| full_usb_rate         | pass, 2,851 s   | pass, 1,427 s            |
| full_link_hold        | pass, 3,600 s   | pass, 1,816 s            |
| full_trace_wrap       | pass, 1,318 s   | pass, 824 s              |
| full_trace_middle     | pass, 1,469 s   | pass, 859 s              |
| full_reset_each_long  | pass, 447 s     | pass, 224 s              |
| full_reset_each_short | pass, 357 s     | pass, 189 s              |
| full_reset_sup        | pass, 289 s     | pass, 186 s              |
| full_reset_long_cap_r | pass, 305 s     | pass, 169 s              |
| full_reset_long_sup   | pass, 297 s     | pass, 182 s              |

The times are simulation times.  `full_rated` replayed 106 segments and
checked 10,969 records in both simulators, with 252,639 events per second
and channel, 0 rejects, 0 overruns, 0 drops, link FIFO high-water 4,
backlog high-water 16, engines 80.7 % busy and 173.8 Mb/s against 171.
`full_rated_layers` gave 11,214 records, 258,282 events per second and
channel and 177.6 Mb/s in both.  Release 1.2 gave 252,732 (Icarus) and
258,927; the register accesses before recording now come at other cycles.

`full_usb_rate` read the whole trace, 16,384 words in one command, at
0.999 bytes per accepted edge in both simulators (83,818 host cycles in
Icarus, 84,390 in Verilator, with random refusals), and 256-word reads of
one register and of an unmapped address at 1.000 and 0.999.
`full_link_hold` lost 2,112 markers in each simulator, every one counted in
MARKERS_LOST (1,164 received + 2,112 lost = 3,276 replayed).

## Short scenarios in both pairs

All 25 short scenarios passed in Icarus with the behavioral set and in
Verilator with the FPGA set, `link_hold` among them.

## Other steps

| Step                  | Result |
|-----------------------|--------|
| Port monitor plants   | 25 of 25 in each simulator; the 301-cycle link reset placed core's first write at link edge 15, so the other lengths were not run |
| Capture eye sweep     | 168 of 168 clock-to-data offsets lock on both sides |
| Models                | 41 of 41 Murphi runs as required: 12 design runs of the gray FIFO cell, the register queues and the speed bridge pass, 29 rule mutants fail |
| Four-state run        | 178 probes, 613,918 checks, no unknown value |
| Four-state self-test  | planted X found |
| Coverage              | 3,178 of 3,235 lines, 98.2 % (limit 90 %), 26 scenarios in Verilator and the host unit testbench passing |
| Netlist smoke test    | pass on the synthesized netlist (57,701 cells, built with the testbench's parameter values) in Icarus: 35 segments and 65 records equal to the model, 215,583 link bits, none undefined; cell models 13,980 checks, 0 errors; build 1,354 s, simulation 4,451 s |

## Not checked

Hold is checked by nextpnr-ecp5's own analysis only, and the netlist run
has no pad delays.  The reset-domain crossing check ran by hand beside the
run, as above.  No bitstream of this run was loaded on a board.
