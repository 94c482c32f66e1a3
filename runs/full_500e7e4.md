# Release run of commit 500e7e4

`make full` ran from a clean clone of commit 500e7e4 with an empty HOME in
123 minutes on 15 cores: synthesis, place and route on seeds 1 to 4 side by side
with the capture regions and the region repair, the per-seed reports, the
unit table, every `full_*` scenario and the port monitor plants in Icarus
(FPGA set) and Verilator (behavioral set), the capture eye sweep, the
four-state run and its self-test, line coverage and the netlist smoke test.
For its first 35 minutes a place-and-route run of seed 1
(`runs/pnr_regions_fix.md`) and later a two-core model study shared the
machine.

Every step passed: 67 of 67 steps of `flow/full.sh`, coverage and the
netlist smoke test (`make full rc=0`).

## Synthesis and place and route

The netlist digest is d0a4343c...c0f373f793d868, the same as the hand-made
run of 26b6589, so synthesis repeated from a clean clone.  Seeds 2 to 4
gave routed JSONs identical byte for byte to those of 26b6589
(`runs/pnr_26b6589.md`), and seed 1 to that of the repair run, so place
and route repeated too.

| Clock, MHz | seed 1 | seed 2 | seed 3 | seed 4 | target |
|------------|-------:|-------:|-------:|-------:|-------:|
| core       |  75.18 |  80.17 |  85.56 |  85.84 |  53.33 |
| cap_l      | 154.39 | 161.79 | 160.26 | 148.39 | 120.00 |
| cap_r      | 139.92 | 132.07 | 133.53 | 138.52 | 120.00 |
| sys        |  97.92 | 106.35 |  99.92 |  95.27 |  80.00 |
| link       | 175.35 | 179.15 | 170.24 | 175.99 | 120.00 |
| host       | 159.90 | 174.19 | 164.53 | 169.18 |  60.00 |
| sup        |  85.08 |  90.20 |  87.47 |  86.03 |  25.00 |

Every clock met its constraint on every seed.  The hold check found no
violation after routing, every routed crossing was within its bound, the 8
edge clock cells were on their LPF sites, the region check passed and a
bitstream was written on each seed.  On seed 1 the region repair moved the
capture A flop of `runs/pnr_26b6589.md` into its region; on seeds 2 to 4
it moved nothing:

```
regions_fix: moved u_io_ring.u_capture_a.u_core.u_train.u_fault_sync.stage1_TRELLIS_FF_Q
  from X18/Y25/SLICEA.FF0 to X16/Y26/SLICEB.FF0 (capture_a)
regions_fix: 1 of 10415 constrained cells were outside their region and were moved
```

Place and route took 2,212, 2,334, 2,016 and 2,876 s (Router1 1,211,
1,315, 1,021 and 1,783 s).  The lowest figures are core 75.18 MHz (41 %
above its clock) and cap_r 132.07 MHz (10 %).

| Worst path | seed |    ns | logic | routing | levels |
|------------|-----:|------:|------:|--------:|-------:|
| core       |    1 | 13.30 |  1.85 |   11.45 |      8 |
| cap_l      |    4 |  6.74 |  2.30 |    4.43 |     13 |
| cap_r      |    2 |  7.57 |  2.68 |    4.90 |     15 |

| Packed cell  |   Used | Device | Estimate |
|--------------|-------:|-------:|---------:|
| TRELLIS_COMB | 36,396 | 83,640 |   49,300 |
| TRELLIS_FF   | 28,523 | 83,640 |          |
| DP16KD       |    127 |    208 |      140 |
| MULT18X18D   |     68 |    156 |       88 |
| EHXPLLL      |      2 |      4 |          |

The unit table of the synthesized netlist:

| Unit                               |   LUT4 |    FF | EBR | MULT | est LUT4 |
|------------------------------------|-------:|------:|----:|-----:|---------:|
| ADC capture, deskew                |  7,266 | 3,703 |   0 |    0 |    2,400 |
| Speed bridge                       |    976 |   815 |  48 |    0 |    4,000 |
| Baseline, trigger, circular buffer |  3,728 | 3,392 |  16 |    0 |   14,400 |
| Correlation search engine          |  3,465 | 7,989 |  40 |   64 |   14,000 |
| Amplitude, quality, event builder  |  4,819 | 5,213 |   3 |    4 |    5,000 |
| Event link transmitter             |  1,473 |   614 |   4 |    0 |    1,500 |
| Sync, clock monitor, registers     | 12,544 | 5,426 |   0 |    0 |    2,500 |
| Host bridge, trace capture         |  1,072 |   502 |  16 |    0 |    5,500 |
| I/O ring, clocks and top level     |    321 |   295 |   0 |    0 |          |

The placement of seed 1 by unit is `full_500e7e4_seed1.png`.

## Full-length scenarios

| Scenario              | Icarus FPGA set | Verilator behavioral set |
|-----------------------|----------------:|-------------------------:|
| full_rated            | pass, 4,058 s   | pass, 2,663 s            |
| full_rated_layers     | pass, 4,091 s   | pass, 2,790 s            |
| full_usb_rate         | pass, 4,314 s   | pass, 3,030 s            |
| full_link_hold        | pass, 5,587 s   | pass, 3,511 s            |
| full_trace_wrap       | pass, 3,894 s   | pass, 2,754 s            |
| full_trace_middle     | pass, 4,200 s   | pass, 2,789 s            |
| full_reset_each_long  | pass, 798 s     | pass, 408 s              |
| full_reset_each_short | pass, 697 s     | pass, 380 s              |
| full_reset_sup        | pass, 662 s     | pass, 356 s              |
| full_reset_long_cap_r | pass, 684 s     | pass, 315 s              |
| full_reset_long_sup   | pass, 722 s     | pass, 365 s              |

Both simulators gave the same rated-load figures:

| Figure                              | full_rated | full_rated_layers |
|-------------------------------------|-----------:|------------------:|
| segments replayed                   |        106 |               106 |
| records checked against the model   |     10,966 |            11,262 |
| events per second and channel       |    252,570 |           259,388 |
| rejects, overruns, dropped segments |      0 0 0 |             0 0 0 |
| link FIFO high-water (of 1,024)     |          4 |                 4 |
| backlog high-water (of 48)          |         16 |                18 |
| engine occupancy                    |     80.7 % |            82.9 % |
| link payload, Mb/s (required 171)   |      173.7 |             178.5 |

`full_usb_rate` read the whole trace (65,556 bytes from the FPGA) at 0.234
bytes per host cycle from and 0.073 to the FPGA, wrote a library at 0.274
to the FPGA and read register bursts at 0.272 and 0.406, with 44 commands
and no failure in either simulator.  `full_link_hold` lost 2,085 markers in
Icarus and 2,109 in Verilator, every one counted in MARKERS_LOST (1,191 and
1,167 received of 3,276 segments replayed).

## Other steps

| Step                        | Result                                                      |
|-----------------------------|-------------------------------------------------------------|
| Port monitor plants         | 9 of 9 in each simulator                                    |
| Capture eye sweep           | 168 of 168 clock-to-data offsets lock on both sides, 0 misses |
| Four-state run              | 148 probes, 513,120 checks, no unknown value                |
| Four-state self-test        | planted X found                                             |
| Coverage                    | 3,069 of 3,129 lines, 98.1 % (limit 90 %), 24 scenarios and the host unit testbench passing |
| Netlist smoke test          | pass on the synthesized netlist (57,198 cells) in Icarus: 35 segments and 42 records equal to the model, 216,183 link bits, none undefined; cell models 13,980 checks, 0 errors; build 1,690 s, simulation 5,342 s |

## Not checked

Hold is checked by nextpnr-ecp5's own analysis only, and the netlist run
has no pad delays.  No bitstream of this run was loaded on a board.
