# Implementation run of commit 2d52243

`make impl` (flow/full.sh with FULL_SCOPE=implementation) ran from a clean
clone of commit 2d52243 with an empty HOME: synthesis, place and route on
seeds 1 to 4 with the capture regions and the region repair, and the
per-seed reports with the TXE# check.  It carries the reset classes, the
gray FIFO with an always-written slot, the two-step commits, the handshake
launch and the request path without the epoch.  The RTL of every later
commit of this work is the same.  A `make full` of abe24ad
(`runs/full_abe24ad.md`), other simulations and a `make test` ran
beside it, so the run took 51.8 minutes on a loaded machine.

All 40 steps passed.  The netlist digest is 91961dc8...de6bc735.

| Clock, MHz | seed 1 | seed 2 | seed 3 | seed 4 | target |
|------------|-------:|-------:|-------:|-------:|-------:|
| core       |  88.18 |  89.09 |  90.69 |  89.61 |  53.33 |
| cap_l      | 152.79 | 146.26 | 141.52 | 144.72 | 120.00 |
| cap_r      | 158.15 | 147.62 | 158.23 | 162.60 | 120.00 |
| sys        |  93.82 | 102.81 |  96.89 |  99.79 |  80.00 |
| link       | 168.24 | 157.08 | 160.67 | 163.29 | 120.00 |
| host       |  97.74 |  92.37 |  96.60 |  90.87 |  60.00 |
| sup        |  86.33 |  86.32 |  88.92 |  88.61 |  25.00 |

Every clock met its constraint on every seed, with no hold violation after
routing, every routed crossing within its bound, every edge clock cell on
its LPF site and a bitstream from each seed.  The synchronous reset nets and
the qualifier paths (rst_n as data into the commit flops and the qualified
pushes) are ordinary paths in their own clock, so they are within these
figures.  The region repair moved nothing:

```
regions_fix: 0 of 10421 constrained cells were outside their region and were moved
hold: build/full_impl/seed1/pnr.log: no hold violation after routing
cdc_report: every crossing within its bound
```

Against the release run of 6fe5103 the lowest core figure rose from 85.67
to 88.18 MHz, cap_l from 138.35 to 141.52 and cap_r fell from 150.42 to
147.62 MHz, while sys fell from 102.21 to 93.82, host from 104.29 to 90.87
and link from 161.68 to 157.08 MHz.  The worst core path is 11.03 to 11.34
ns, of which 9.1 to 9.4 ns is routing.  The sys and host figures were not
traced to a path.

The TXE# check passed on every seed.  The lowest setup slack was 4.262 ns
(seed 1) and the lowest hold slack 1.199 ns (seed 4, the registered copy of
TXE#), against 4.481 and 1.237 ns in the release run of 6fe5103.

| Packed cell  |   used | device |
|--------------|-------:|-------:|
| TRELLIS_COMB | 37,251 | 83,640 |
| TRELLIS_FF   | 28,831 | 83,640 |
| TRELLIS_RAMW |    317 | 10,455 |
| DP16KD       |    127 |    208 |
| MULT18X18D   |     68 |    156 |

Seed 1 placement, coloured by unit as in `doc/floorplan.rst`:

![placement of seed 1](impl_2d52243_seed1.png)

Not run here: the simulations, coverage, the four-state run and the netlist
smoke test, which a `make full` of the release commit runs.
