# Release run of commit 6fe5103

`make full` ran from a clean clone of commit 6fe5103 with an empty HOME on
15 cores: synthesis, place and route on seeds 1 to 4 with the capture
regions and the region repair, the per-seed reports with the TXE# check,
the unit table, every `full_*` scenario and the port monitor plants in
Icarus (FPGA set) and Verilator (behavioral set), the capture eye sweep,
the four-state run and its self-test, line coverage and the netlist smoke
test.  The netlist run of 44eb023 (`runs/full_44eb023.md`) ran beside it
for its first 80 minutes and a `make test` of 6fe5103 for its first hour,
so the step times below are those of a loaded machine.

Every step passed: 71 of 71 steps of `flow/full.sh`, coverage and the
netlist smoke test (`make full rc=0`, 147.8 minutes, set by the netlist
smoke test).  This commit is release 1.2.

## Synthesis and place and route

The netlist digest is d7b76f82...39bea812.  The synthesis step of the
`make test` of the same commit gave the same digest from another clean
clone.

| Clock, MHz | seed 1 | seed 2 | seed 3 | seed 4 | target |
|------------|-------:|-------:|-------:|-------:|-------:|
| core       |  90.33 |  93.27 |  94.40 |  85.67 |  53.33 |
| cap_l      | 144.43 | 155.81 | 140.02 | 138.35 | 120.00 |
| cap_r      | 160.49 | 162.21 | 150.42 | 164.02 | 120.00 |
| sys        | 102.40 | 103.30 | 105.22 | 102.21 |  80.00 |
| link       | 161.68 | 183.15 | 172.35 | 172.86 | 120.00 |
| host       | 121.83 | 104.29 | 120.93 | 121.30 |  60.00 |
| sup        |  84.59 |  91.46 |  90.11 |  88.20 |  25.00 |

Every clock met its constraint on every seed.  The hold check found no
violation after routing, every routed crossing was within its bound, the 8
edge clock cells were on their LPF sites, the region check passed and a
bitstream was written on each seed.  The region repair moved nothing:

```
regions_fix: 0 of 10423 constrained cells were outside their region and were moved
regions_check: capture_a: 5214 cells inside X2..X17 Y8..Y53
regions_check: capture_b: 5209 cells inside X109..X124 Y8..Y53
```

The TXE# check passed on every seed, with these lowest slacks over the ten
loads of TXE# against the budget of the pin plan:

| Seed | Setup slack, ns | Hold slack, ns |
|-----:|----------------:|---------------:|
| 1    | 4.510 | 1.575 |
| 2    | 4.864 | 1.370 |
| 3    | 4.481 | 1.237 |
| 4    | 4.697 | 1.269 |

Place and route took 2,289, 2,899, 3,325 and 1,858 s (Router1 1,416, 2,050,
2,424 and 905 s).  Against release 1.1 (`runs/full_afda471.md`), the lowest
core figure went from 76.87 to 85.67 MHz, the lowest cap_l from 138.83 to
138.35 MHz, the lowest cap_r from 138.50 to 150.42 MHz, and the host clock,
whose unit is new, from 149.10 to 104.29 MHz against 60 MHz.

| Worst path | seed |    ns | logic | routing | levels |
|------------|-----:|------:|------:|--------:|-------:|
| core       |    4 | 11.67 |  2.03 |    9.65 |      9 |
| cap_l      |    4 |  7.23 |  2.21 |    5.02 |     10 |
| cap_r      |    3 |  6.65 |  2.30 |    4.34 |     14 |

On seed 4 the core path runs from `reg_port`'s bus address register
through the slave decode back to its read data, 83 % routing (known issue
2).  On seed 3 it is a multiplier's coefficient register to its product.

| Packed cell  |   Used | Device | Estimate |
|--------------|-------:|-------:|---------:|
| TRELLIS_COMB | 37,193 | 83,640 |   49,300 |
| TRELLIS_FF   | 28,694 | 83,640 |          |
| TRELLIS_RAMW |    317 | 10,455 |          |
| DP16KD       |    127 |    208 |      140 |
| MULT18X18D   |     68 |    156 |       88 |
| EHXPLLL      |      2 |      4 |          |

The units that changed in the synthesized netlist:

| Unit                           |   LUT4 |    FF | release 1.1 LUT4 / FF |
|--------------------------------|-------:|------:|----------------------:|
| Sync, clock monitor, registers | 12,605 | 5,462 |        12,662 / 5,462 |
| Host bridge, trace capture     |  1,637 |   638 |         1,117 / 526   |

The register queues are counted with the registers, and `usb_port` with
the host bridge.  The other units have the counts of release 1.1.  The
placement of seed 1 by unit is `full_6fe5103_seed1.png`.

## Full-length scenarios

| Scenario              | Icarus FPGA set | Verilator behavioral set |
|-----------------------|----------------:|-------------------------:|
| full_rated            | pass, 4,749 s   | pass, 3,547 s            |
| full_rated_layers     | pass, 4,935 s   | pass, 3,523 s            |
| full_usb_rate         | pass, 4,139 s   | pass, 3,906 s            |
| full_link_hold        | pass, 6,104 s   | pass, 4,430 s            |
| full_trace_wrap       | pass, 3,061 s   | pass, 2,742 s            |
| full_trace_middle     | pass, 3,770 s   | pass, 2,845 s            |
| full_reset_each_long  | pass, 1,529 s   | pass, 765 s              |
| full_reset_each_short | pass, 1,414 s   | pass, 662 s              |
| full_reset_sup        | pass, 1,169 s   | pass, 645 s              |
| full_reset_long_cap_r | pass, 1,183 s   | pass, 591 s              |
| full_reset_long_sup   | pass, 1,193 s   | pass, 658 s              |

`full_rated` replayed 106 segments and checked 10,973 records in Icarus
and 10,974 in Verilator, with 252,732 and 252,755 events per second and
channel, 0 rejects, 0 overruns, 0 drops, link FIFO high-water 4, backlog
high-water 16, engines 80.7 % busy and 173.9 Mb/s.  The two simulators
differ by one record because their runs differ by a few nanoseconds
(known issue 17).  `full_rated_layers` gave 11,242 records, 258,927 events
per second and channel and 178.1 Mb/s in both.  Release 1.1 gave 252,570
and 259,388; the register writes before recording now come at other
cycles.

`full_usb_rate` read the whole trace, 16,384 words in one command, at
0.999 bytes per accepted edge in both simulators (83,817 host cycles in
Icarus, 84,390 in Verilator, with random refusals), and a 256-word read of
one register and of an unmapped address at 0.999.  `full_link_hold` lost
2,109 markers in each simulator, every one counted in MARKERS_LOST.

## Other steps

| Step                  | Result |
|-----------------------|--------|
| Port monitor plants   | 25 of 25 in each simulator; the 301-cycle link reset placed core's first write at edge 15 in both, so the other lengths were not run |
| Capture eye sweep     | 168 of 168 clock-to-data offsets lock on both sides |
| Four-state run        | 167 probes, 572,976 checks, no unknown value |
| Four-state self-test  | planted X found |
| Coverage              | 3,111 of 3,181 lines, 97.8 % (limit 90 %), 25 scenarios and the host unit testbench passing |
| Netlist smoke test    | pass on the synthesized netlist (57,527 cells, built with the testbench's parameter values) in Icarus: 35 segments and 62 records equal to the model, 215,551 link bits, none undefined; cell models 13,980 checks, 0 errors; build 3,554 s, simulation 4,396 s |

## Not checked

Hold is checked by nextpnr-ecp5's own analysis only, and the netlist run
has no pad delays.  The Murphi model of the register queues is not part of
`make full`; its runs are in `runs/register_queues_model.md`.  No bitstream
of this run was loaded on a board.
