# TXE# path: arrangement and input delay

TXE# now chooses, through one LUT, between the two values that the WR#
and data output registers may load at the same edge (pin and bank plan,
I/O timing, USB FIFO, Transfer rate).  These runs decided how TXE# leaves
its pad and how long its fixed input delay is.  All of them use
nextpnr-ecp5 0.11.1 and yosys 0.69 on the LFE5U-85F-8BG381, with usb_clk on
B11 and TXE# on B8 as in the board LPF.

## Arrangement

The first two runs used a small design of TXE#, usb_clk, nine IOLOGIC
output registers behind one LUT each, and a 40-tap DELAYG in
`USER_DEFINED` mode.

| Run | TXE# pad feeds                                  | Result        |
|-----|-------------------------------------------------|---------------|
| A   | DELAYG, whose output feeds IFS1P3BX and 9 LUTs  | packing fails |
| B   | DELAYG (then IFS1P3BX) and 9 LUTs directly      | packing fails |
| C   | DELAYG, whose output feeds 9 LUTs and a fabric flip-flop | routes |

```
A: ERROR: Failed to pack flipflop 'u_r' with 'syn_useioff' set into IOLOGIC.
B: ERROR: DELAYG 'u_d' must be connected directly to top level input or output
```

The packer takes an input flip-flop into the IOLOGIC only when it is the
single load of the pad or delay net, and a DELAYG only when its input comes
from the pad alone.  In run C the delayed signal leaves the IOLOGIC on its
INDD output and keeps its tap count (`DELAY.DEL_VALUE` 40 in the routed
netlist).  C is the nearest arrangement to the rule: TXE# passes one LUT
into the nine output registers, and the registered copy of TXE# is a fabric
flip-flop on the same delayed net instead of the IOLOGIC input register.
The copy then has a routed path of its own, which the check times like the
other nine.

## What nextpnr gives

The same design was routed with `DEL_VALUE` 0 and 120 and written as SDF.

* The two SDF files are identical.  nextpnr has no arc from the pad through
  the delay to INDD (the IOLOGIC shows only a placeholder `CLK -> INDD`
  of 0.5 ns), so the check adds 25 ps per tap [A] itself.
* Every routed delay has a minimum and a maximum, from the pip classes of
  the speed grade, for example `u_ib$IOL/INDD d_LUT4_Z/D (1022:1126:1230)`.
  No ratio is needed for them.
* The primary clock has zero delay in nextpnr's timing
  (`$gbuf$clk/CLKO ... (0:0:0)`, and `getNetinfoRouteDelay` returns 0).
  Its pips give 0.25 ns from the pad to the DCC and 0.10 ns of branch
  and clock-mux pips.  The routed net starts at the branch wire
  (`G_HPBX0000`), so the distribution from the DCC to the branches has no
  delay at all.  The check takes that part from the data sheet's input
  hold time (2.40 ns at most, 0.70 of it at least [A]).
* The Python interface has no cell delays, so the LUT, flip-flop and IOLOGIC
  figures are constants taken from the SDF (LUT 0.153 to 0.180 ns,
  IOLOGIC setup 0.10 ns, flip-flop hold 0.232 ns).
* The bindings' iterators over `users` and `wires` work in a `for`
  statement but not in a comprehension.

## Input delay

Hold must close with no routed delay at all, so that no placement can break
it.  For the flip-flop copy this takes 1.0 + 2.78 + 0.232 - 1.0 - 0.2 =
2.82 ns, or 113 taps.  A first route at 60 taps, before the check added the
clock tree, passed with 0.35 ns of clock insertion, which is how the missing
tree was found.  Routes at 100 taps showed the copy as the tightest path,
and 120 taps were chosen.

| DEL_VALUE | Seed | Worst setup slack | Worst hold slack        | Verdict |
|----------:|-----:|------------------:|-------------------------|---------|
|   0       | 1    | 8.19 ns           | -2.08 ns (copy)         | FAIL    |
| 100       | 1    | 5.49 ns           | 0.59 ns (copy)          | PASS    |
| 120       | 1    | 4.81 ns           | 1.08 ns (copy)          | PASS    |
| 120       | 2    | 5.23 ns           | 1.04 ns (copy)          | PASS    |
| 120       | 3    | 5.26 ns           | 1.13 ns (copy)          | PASS    |

The row at 100 taps was routed with an earlier revision of `usb_port`
that kept all nine bits of the previous pin value instead of WR# alone,
so its placement differs from the others.

The test design is `tests/cases/txe_check` (`usb_io`, `usb_port` and an
echo of received bytes), routed with the board LPF.  From the report of
seed 1 at 120 taps:

```
input delay        DEL_VALUE 120, 3.000 ns
usb_data[1]              1.332.. 1.591 0.153.. 0.180 0.833.. 1.069 2.030.. 2.750   4.810   2.768
usb_data[7]              0.823.. 1.021 0.153.. 0.180 0.460.. 0.638 2.030.. 2.750   5.811   1.886
copy u_usb_io.txe_registered_TRELLIS_FF_Q 0.900.. 1.049 0.000.. 0.000 0.000.. 0.000 2.054.. 2.784   6.725   1.084
txe_check: PASS, 0 failures
```

## Self-test

`flow/txe_check_selftest.sh` routes the test design three times on three
cores and took 24 to 29 s in four runs.  With the nine LUTs put in the far
corner of the device every output path fails setup (-8.3 to -7.6 ns), and
with `DEL_VALUE` 0 every path fails hold (-2.1 to -0.5 ns).

```
FAIL  usb_wr_n: setup slack -7.842 ns
FAIL  copy u_usb_io.txe_registered_TRELLIS_FF_Q: hold slack -2.082 ns
txe_check_selftest: 28 s, PASS
```

## Not checked

* The whole design was not routed with the check.  `pet_proto_top` and
  `host_bridge` do not yet connect `usb_txe_n_now`, and until they do the
  check fails on every seed for want of the nine LUT paths.
* The clock tree figure rests on the data sheet's input hold time and a
  ratio, both [A].  No figure of the silicon was at hand.
* The tap delay of 25 ps [A] is used for both the minimum and the maximum.
* `flow/io_cells_check.py` still expects an IOLOGIC input register and 59
  taps on TXE#.
