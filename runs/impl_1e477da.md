# Implementation run of commit 1e477da

`make impl` ran from a clean clone of commit 1e477da with an empty HOME:
synthesis, place and route on seeds 1 to 4 with the capture regions and the
region repair, and the per-seed reports with the TXE# check.  It is the
first run with the sample window (Section 14 of the specification) and the
speed bridge's hand-over.  Its RTL precedes 239be52 and 7cdff35, which
change the window's strobe outputs, the bridge seg_ready flop and the
snapshot length register.  Unit testbenches and top-level simulations ran
beside it, so the run took 80 minutes.

All 40 steps passed.  The netlist digest is 6ea18661...8149eff58.

| Clock, MHz | seed 1 | seed 2 | seed 3 | seed 4 | target |
|------------|-------:|-------:|-------:|-------:|-------:|
| core       |  80.15 |  74.60 |  75.32 |  80.99 |  53.33 |
| cap_l      | 132.57 | 161.29 | 169.69 | 165.70 | 120.00 |
| cap_r      | 160.72 | 155.52 | 156.74 | 158.08 | 120.00 |
| sys        |  94.80 |  97.78 |  96.42 |  96.87 |  80.00 |
| link       | 172.44 | 175.16 | 178.67 | 178.99 | 120.00 |
| host       |  95.30 |  95.47 | 104.17 | 100.24 |  60.00 |
| sup        |  82.92 |  85.12 |  87.01 |  81.45 |  25.00 |

Every clock met its constraint on every seed, with no hold violation after
routing, every routed crossing within its bound and a bitstream from each
seed.  The TXE# check passed on every seed and the region repair moved
nothing:

```
regions_fix: 0 of 10432 constrained cells were outside their region and were moved
hold: build/full_impl/seed1/pnr.log: no hold violation after routing
cdc_report: every crossing within its bound
txe_check: PASS, 0 failures
```

The lowest core figure fell from 84.81 MHz in the release run of ebbf792 to
74.60 MHz.  The worst core path of seed 2 (13.41 ns, 7 levels, 11.75 ns of
routing) runs from reg_port's rbus_addr through the window's mode decode
into its snapshot store enable, a path that the window added.  Seed 3 needed
75 minutes of routing against 26 to 29 for the others; its router started
with 178,873 arcs and still had 17,000 overused wires after 314,000
iterations, and it converged without intervention.

| Packed cell  |   used | device |
|--------------|-------:|-------:|
| TRELLIS_COMB | 39,210 | 83,640 |
| TRELLIS_FF   | 30,501 | 83,640 |
| DP16KD       |    159 |    208 |
| MULT18X18D   |     68 |    156 |

The 32 EBR of the window bring the block RAMs from 127 to 159.  The picture
`impl_1e477da_seed1.png` shows the placement of seed 1 by unit.
