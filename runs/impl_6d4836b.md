# Implementation runs of the capture clock check and status crossing

`make impl` ran from clean clones with an empty HOME: synthesis, place and
route on seeds 1 to 4 with the capture regions and the region repair, and
the per-seed reports with the TXE# check.  The first run was of 70246fe, the
first form of the capture clock check and of `capture_status_cdc`.  The
second was of 6d4836b, whose RTL is final: the status word crosses whole,
with the gray-coded count used while the capture reset is seen.  Later
commits change tests and documents only.  Both ran beside two unit and
top-level test sessions of up to six jobs.

## Run of 70246fe

Every clock met its constraint on every seed with no hold violation, and
the TXE#, edge clock and region checks passed.  The crossing check failed
on every seed, because the handshake of the status fields added a clock
pair, its acknowledge from core to cap_l and cap_r, that the bounds table
did not name:

```
cdc_report: core rise -> cap_l rise: reported in the log, not in the bounds table
cdc_report: core rise -> cap_r rise: reported in the log, not in the bounds table
```

Both rows were added to `flow/cdc_bounds.tsv` and the clock plan, and
`flow/cdc_report.py` with the new table passed on the four routed logs of
that run.  36 of 40 steps passed; the netlist digest was 0e3587ad...

## Run of 6d4836b

All 40 steps passed in 27 minutes.  The netlist digest is
ec616852...1672d233.

| Clock, MHz | seed 1 | seed 2 | seed 3 | seed 4 | target |
|------------|-------:|-------:|-------:|-------:|-------:|
| core       |  78.83 |  78.59 |  82.05 |  69.16 |  53.33 |
| cap_l      | 149.59 | 142.80 | 161.11 | 148.37 | 120.00 |
| cap_r      | 153.37 | 152.11 | 156.49 | 145.12 | 120.00 |
| sys        | 108.37 | 110.82 | 104.42 | 104.77 |  80.00 |
| link       | 152.58 | 162.18 | 158.58 | 150.65 | 120.00 |
| host       | 104.08 | 113.58 | 107.56 | 107.62 |  60.00 |
| sup        |  83.61 |  82.00 |  86.77 |  87.63 |  25.00 |

Every clock met its constraint on every seed, with no hold violation after
routing, every routed crossing within its bound and a bitstream from each
seed.  The TXE# check passed on every seed, every edge clock cell was on its
LPF site and every constrained cell in its region without a repair move:

```
cdc_report: every crossing within its bound
hold: build/full_impl/seed4/pnr.log: no hold violation after routing
txe_check: PASS, 0 failures
regions_check: passed
```

The lowest core figure is 69.16 MHz on seed 4, 30 % above 53.33 MHz,
against 77.13 MHz in the run of e651c63.  Its path runs from reg_port's
rbus_addr into a window memory (14.46 ns, 7 levels, 12.62 ns of routing),
the register-bus read of known issues 2 and 38; the core logic of the new
units is about 20 flops of the status crossing.  Seeds 1 to 3 give 78.59 to
82.05 MHz.  In the run of 70246fe the core figures were 79.69 to 86.81 MHz.
Seeds routed in 796 to 1,392 s.

| Packed cell  |   used | device |
|--------------|-------:|-------:|
| TRELLIS_COMB | 39,474 | 83,640 |
| TRELLIS_FF   | 30,661 | 83,640 |
| DP16KD       |    159 |    208 |
| MULT18X18D   |     68 |    156 |

Against e651c63 the design grew by 320 TRELLIS_COMB and 147 flip-flops.
The reset-domain check of the run's netlist gave 0 findings over 9,857
crossing endpoints, and the same netlist digest came from `flow/synth.sh`
in the working tree before the commit.  The picture `impl_6d4836b_seed1.png` shows the placement of
seed 1 by unit.
