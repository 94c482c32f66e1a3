# Release run of commit 44eb023

`make full` ran from a clean clone of commit 44eb023 with an empty HOME on
15 cores: synthesis, place and route on seeds 1 to 4 with the capture
regions, the per-seed reports and the TXE# check, the unit table, every
`full_*` scenario and the port monitor plants in Icarus (FPGA set) and
Verilator (behavioral set), the capture eye sweep, the four-state run and
its self-test, line coverage and the netlist smoke test.  A second
`make full` and a `make test` of 6fe5103 ran beside it from 21:16 on, so
the later step times are those of a loaded machine.

Every step of `flow/full.sh` passed (71 of 71), and coverage and the
netlist smoke test passed (`make full rc=0`, 167.7 minutes, set by the netlist smoke test).  This is the first run with the
supervision fix of 56dd274: `full_reset_each_long` passed in both
simulators.  It was not made the release because 6fe5103 changed
`reg_port` after it (design review rows 46 and 49); the release run of
that commit is `runs/full_6fe5103.md`.

## Place and route

| Clock, MHz | seed 1 | seed 2 | seed 3 | seed 4 | target |
|------------|-------:|-------:|-------:|-------:|-------:|
| core       |  82.95 |  83.96 |  87.03 |  75.77 |  53.33 |
| cap_l      | 154.56 | 150.31 | 146.80 | 143.72 | 120.00 |
| cap_r      | 131.75 | 136.07 | 131.39 | 141.14 | 120.00 |
| sys        | 103.39 | 101.63 | 101.13 | 109.66 |  80.00 |
| link       | 181.39 | 180.77 | 173.70 | 176.58 | 120.00 |
| host       |  97.72 | 103.68 | 103.95 | 115.77 |  60.00 |
| sup        |  86.62 |  84.31 |  81.75 |  85.73 |  25.00 |

Every clock met its constraint on every seed, with no hold violation, every
routed crossing within its bound, the 8 edge clock cells on their sites and
no region cell moved.  The TXE# check passed on each seed:

| Seed | Lowest setup slack, ns | Lowest hold slack, ns |
|-----:|-----------------------:|----------------------:|
| 1    | 4.523 | 1.378 |
| 2    | 4.144 | 1.177 |
| 3    | 4.783 | 1.177 |
| 4    | 4.681 | 1.519 |

The packed design holds 37,008 TRELLIS_COMB, 28,690 TRELLIS_FF, 317
TRELLIS_RAMW, 127 DP16KD and 68 MULT18X18D.  The core path of seed 4, the
slowest, runs from `reg_port`'s bus address register to the trace memory's
write data, 13.20 ns with 11.18 ns of routing.

## Simulations

All 11 `full_*` scenarios passed in both simulators.  `full_rated` admitted
252,801 events per second and channel with 0 rejects and a link payload of
173.9 Mb/s, `full_usb_rate` read the whole trace at 0.999 bytes per accepted
edge, and `full_link_hold` counted 2,110 lost markers in each simulator.
The port monitor plants passed 25 of 25 in Icarus and 35 of 35 in
Verilator, where neither committed link reset placed core's first write at
edge 13 to 15 and the script took the reset of 297 cycles:

```
plants: core wrote first at link edge 17 in link_reset
plants: core wrote first at link edge 16 in link_reset_301
plants: core wrote first at link edge 15 in link_reset_297
35 passed, 0 failed
```

The eye sweep locked at 168 of 168 offsets, the four-state run found no
unknown value on 167 probes (572,976 checks) and its planted X was found,
and coverage reached 3,118 of 3,174 lines (98.2 %).

The netlist smoke test passed on the synthesized netlist (57,476 cells) in
Icarus: 34 segments and 60 records equal to the model, 215,447 link bits,
none undefined, and the cell models passed 13,980 checks.  Its build took
2,717 s and its simulation 6,893 s on the loaded machine.  The placement of
seed 1 by unit is `full_44eb023_seed1.png`.

## Not checked

The Murphi model of the register queues is not part of `make full`.  No
bitstream of this run was loaded on a board.
