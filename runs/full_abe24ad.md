# make full of commit abe24ad

`make full` ran from a clean clone of commit abe24ad with an empty HOME and
FULL_JOBS=10, beside other simulations, a `make test` of the same
tree and, for its last hour, the implementation run of 2d52243
(`runs/impl_2d52243.md`), so its 167 minutes are those of a loaded machine.
abe24ad holds the reset classes, the gray FIFO with an always-written slot,
the two-step commits, the crossing check and the new CI pairing, but not yet
the handshake launch, the speed bridge and SPI fixes, the request path
without the epoch or the removal of `reset_sync.v`.  It is the first `make
full` that runs every short scenario in both pairs.

All 123 steps of flow/full.sh passed, and so did the netlist smoke test.
The coverage step failed, because `reset_sync.v` was still in the file list
but no longer in the design:

```
coverage: no line records for rtl/common/reset_sync.v
```

The coverage script run by hand on the same merged report, with that file
left out of its required list, gave 3,176 of 3,231 lines, 98.3 %, limit 90 %.
Commit c71c6e9 removed the file from the design.

| Clock, MHz | seed 1 | seed 2 | seed 3 | seed 4 | target |
|------------|-------:|-------:|-------:|-------:|-------:|
| core       |  82.46 |  87.28 |  77.73 |  89.56 |  53.33 |
| cap_l      | 140.49 | 141.68 | 140.19 | 155.62 | 120.00 |
| cap_r      | 155.09 | 157.65 | 153.14 | 153.47 | 120.00 |
| sys        | 103.35 | 102.24 | 104.12 |  99.16 |  80.00 |
| link       | 151.42 | 161.21 | 177.40 | 166.58 | 120.00 |
| host       | 104.98 |  96.35 |  96.14 |  99.71 |  60.00 |
| sup        |  83.82 |  84.31 |  86.27 |  85.87 |  25.00 |

Every clock met its constraint on every seed with no hold violation, every
routed crossing was within its bound, every edge clock cell was on its LPF
site and the region repair moved nothing.  The TXE# check passed on every
seed, lowest setup slack 4.077 ns (seed 1) and hold slack 1.091 ns (seed
2).  Seed 3's core figure, 77.73 MHz, is the lowest of this work; its worst
core path is 12.86 ns with 11.21 ns of routing.

| Run | Result |
|-----|--------|
| 11 `full_*` scenarios, Icarus FPGA set and Verilator behavioral set | pass |
| 25 short scenarios, Icarus behavioral set and Verilator FPGA set | pass |
| `full_rated` | 252,663 (Icarus) and 252,639 (Verilator) events/s/channel, 173.8 Mb/s against 171 |
| Port monitor plants | 25 of 25 in each simulator |
| Capture eye sweep | 168 of 168 points locked |
| Four-state run | 158 probes, 532,736 checks, no unknown value; planted X found |
| Netlist smoke test | pass (5,280 s) |

The netlist digest is 3a2ff4fc...b0b48087.  Seed 1 placement:

![placement of seed 1](full_abe24ad_seed1.png)
