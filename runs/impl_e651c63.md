# Implementation run of commit e651c63

`make impl` ran from a clean clone of commit e651c63 with an empty HOME:
synthesis, place and route on seeds 1 to 4 with the capture regions and the
region repair, and the per-seed reports with the TXE# check.  Its RTL is
the window RTL of this work in its final form (flag bit 5 on the snapshot's
first sample only, the sample of a cutting write stored); later commits
change the wrapper cells' lint pragmas, tests and documents only.  Top-level
scenario work, a `make test` and the window's planted faults ran beside it,
so the run took about 110 minutes, of which seed 1 routed for 95.

All 40 steps passed.  The netlist digest is fed55235...6712f716.

| Clock, MHz | seed 1 | seed 2 | seed 3 | seed 4 | target |
|------------|-------:|-------:|-------:|-------:|-------:|
| core       |  77.13 |  84.13 |  82.24 |  77.20 |  53.33 |
| cap_l      | 149.93 | 142.82 | 153.19 | 142.98 | 120.00 |
| cap_r      | 141.02 | 147.84 | 154.82 | 154.80 | 120.00 |
| sys        | 102.65 |  96.20 |  95.08 |  96.11 |  80.00 |
| link       | 169.84 | 164.53 | 163.45 | 173.82 | 120.00 |
| host       | 105.31 | 105.20 | 100.37 | 101.90 |  60.00 |
| sup        |  83.48 |  78.04 |  85.31 |  82.50 |  25.00 |

Every clock met its constraint on every seed, with no hold violation after
routing, every routed crossing within its bound and a bitstream from each
seed.  The TXE# check passed on every seed.  The region repair moved one
capture flop back into its region on each of two seeds:

```
regions_fix: moved u_io_ring.u_capture_a.u_core.u_fifo.window_last_TRELLIS_FF_Q_3 from X18/Y26/SLICEC.FF0 to X16/Y24/SLICEA.FF1 (capture_a)
hold: build/full_impl/seed1/pnr.log: no hold violation after routing
cdc_report: every crossing within its bound
txe_check: PASS, 0 failures
```

The worst core paths are 11.89 to 12.97 ns, of which 10.05 to 11.13 ns is
routing; on seed 1 the path starts at reg_port's rbus_addr, the register
bus read of known issue 2.  Against the implementation run of 1e477da the
lowest core figure rose from 74.60 to 77.13 MHz; against the release run of
ebbf792 it fell from 84.81 MHz.  Seed 1 routed for 95 minutes against 44 to
51 for the others on the loaded machine, as seed 3 did in the run of
1e477da; the router converged on both without intervention.

| Packed cell  |   used | device |
|--------------|-------:|-------:|
| TRELLIS_COMB | 39,154 | 83,640 |
| TRELLIS_FF   | 30,514 | 83,640 |
| DP16KD       |    159 |    208 |
| MULT18X18D   |     68 |    156 |

The picture `impl_e651c63_seed1.png` shows the placement of seed 1 by unit.
