# Place and route of the full-rate host port (commit 4917292)

Commit 4917292 holds the full-rate host port: `usb_port` with TXE# through
its 120-tap input delay and one LUT into the nine USB output registers, and
`reg_port` with the request and answer queues.  It was synthesized once
(netlist digest cea39fb3...0b39f4c) and placed and routed on seeds 1 to 4
side by side from a clean clone with `flow/pnr.sh`, which now runs
`flow/txe_check.py` after routing.  The RTL equals that of the release
candidate except the VERSION register.

## Timing

Every clock met its constraint on every seed, and the TXE# check passed on
each.

| Clock, MHz | seed 1 | seed 2 | seed 3 | seed 4 | target | afda471 lowest |
|------------|-------:|-------:|-------:|-------:|-------:|---------------:|
| core       |  85.58 |  72.91 |  82.43 |  85.70 |  53.33 |  76.87 |
| cap_l      | 151.13 | 145.39 | 147.43 | 150.35 | 120.00 | 138.83 |
| cap_r      | 155.98 | 158.40 | 148.10 | 150.17 | 120.00 | 138.50 |
| sys        | 100.97 | 101.03 | 105.63 |  98.93 |  80.00 |  98.42 |
| link       | 186.05 | 193.76 | 181.36 | 176.68 | 120.00 | 180.67 |
| host       | 119.20 | 111.97 | 111.21 | 114.65 |  60.00 | 149.10 |
| sup        |  80.12 |  86.31 |  88.06 |  78.79 |  25.00 |  87.59 |

The host clock fell from 149 to 111 MHz at its lowest, against 60 MHz, with
the decoder and the queue host side in `host_bridge`.  The core's worst
path on seed 2 still runs from `reg_port`'s address register through the
slave decode, 85 % routing (known issue 2):

```
core       72.91    53.33    13.72    2.02    11.70       85%      9
      from u_pet_chip.u_reg_port.rbus_addr_TRELLIS_FF_Q_10
      to   u_pet_chip.u_chip_core.library_write.request_index_TRELLIS_FF_Q_2
```

No seed had a hold violation after routing, every routed crossing was
within its bound with the queue rows of the bounds table, and the 13 USB
pins kept their registers in the IOLOGIC with TXE# unregistered there.

## TXE# path

The lowest slacks over the ten paths (nine LUT paths and the flip-flop
copy) were as below, in ns.

| Seed | Setup | Hold |
|-----:|------:|-----:|
| 1 | 4.692 | 1.033 |
| 2 | 4.707 | 1.540 |
| 3 | 4.736 | 1.204 |
| 4 | 4.409 | 1.181 |

The flip-flop copy holds the smallest hold slack on every seed, because it
has no LUT in its path.  Seed 1 reads:

```
path                             route           LUT         route         clock   setup    hold
usb_wr_n                 1.061.. 1.292 0.153.. 0.180 0.612.. 0.809 2.030.. 2.750   5.369   2.276
usb_data[2]              1.217.. 1.490 0.153.. 0.180 1.039.. 1.288 2.030.. 2.750   4.692   2.859
txe_check: PASS, 0 failures
```

## Size

37,062 TRELLIS_COMB, 28,690 FF and 317 distributed RAM write ports, against
36,777, 28,582 and 295 at afda471.  The queues take 22 of the new RAM
ports.  `pnr_4917292_seed1.png` shows seed 1 by unit.

## Out of context

`flow/ooc.sh` on the same commit: `reg_port` 191.28 MHz core and 189.90 MHz
host against 71 and 80 MHz, `host_bridge` with `usb_port` 154.08 MHz against
80 MHz.

## Not checked

The TXE# budget takes the clock tree beyond nextpnr's model from the data
sheet's input register hold time (known issue 6).  No seed was placed with
the TXE# LUTs constrained; their spread is what the placer chose.
