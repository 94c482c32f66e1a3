# I/O ring runs

The I/O ring is placed and routed alone with the real LPF: `ioring_top`
(flow/ioring) instantiates `io_ring` with both capture sides, the ADC SPI
controller, both PLLs, the edge clocks, the link ODDRX2F cells, the sync input
register and the USB buffers, and puts small stand-in logic on every fabric
clock so that nothing is removed.  Command: `flow/ioring/run.sh` (yosys
`synth_ecp5`, nextpnr-ecp5 0.11.1 `--85k --package CABGA381 --speed 8
--placer static --seed 1`, no timing or fabric edge clock waivers, then
ecppack).  The verdict script fails on any missed clock and on a missing
clock entry.

## Run 1: crash during edge clock promotion

nextpnr stopped while promoting edge clocks:

```
Info: Promoted 'u_io_ring.eclk_link' to bank 2 ECLK0.
Info: Promoted 'u_io_ring.eclk_a' to bank 7 ECLK1.
Info: Promoted 'u_io_ring.eclk_a' to bank 6 ECLK1.
terminate called after throwing an instance of 'std::out_of_range'
```

The packer puts a clock that comes through an ECLKBRIDGECS on ECLK0 of a
right bank (ECLK1 on the left).  It assigns edge clocks in the reverse of
the order in which it created the I/O logic cells, and it creates ODDRX2F
cells after DELAYF cells, so the link clock came first and took ECLK0 of
bank 2.  ADC B then had no legal edge clock; the error message that should
have said so threw the exception itself.

Fix: each link output passes a DELAYG with code 0.  The DELAYG makes the
packer create the link cells in its DELAYF pass, before the capture lanes, so
they are assigned last and get ECLK1.  Both link outputs carry the same fixed
delay.

## Run 2: constant on the bridge input

```
ERROR: Unable to route edge clock source '$PACKER_GND_NET' to pin
'u_io_ring.u_bridge_b.CLK1' using dedicated routing.
```

The unused CLK1 input of each ECLKBRIDGECS was tied low.  Fix: CLK1 is left
unconnected.  The promotion now follows the plan:

```
Info: Promoted 'u_io_ring.eclk_a' to bank 7 ECLK1.
Info: Promoted 'u_io_ring.eclk_a' to bank 6 ECLK1.
Info: Promoted 'u_io_ring.eclk_b' to bank 2 ECLK0.
Info: Promoted 'u_io_ring.eclk_b' to bank 3 ECLK0.
Info: Promoted 'u_io_ring.eclk_link' to bank 2 ECLK1.
```

## Run 3: routed, but the FIFO memory was trimmed

Run 3 routed and met every clock, but used only 6 RAMW slices against 96
expected for two 8 x 192 FIFOs.  The stand-in checksum in `ioring_top` folded
the samples with a non-blocking assignment in a loop, so only channel 15
reached a flop and synthesis removed the rest of the memory.  Fix: the
channels are folded combinationally first.

## Runs 4 to 6: routed and met

Runs 5 and 6 follow timing work on the capture fabric (registered sweep
strobes, a registered lane-offset verdict, registered long-timer compares),
which was driven by the out-of-context target of 160 MHz.  The figures of the
four routed runs are listed below.

| Run | Change                               | cap_l MHz | cap_r MHz | sys MHz | LUT4  | FF    | RAMW |
|-----|--------------------------------------|-----------|-----------|---------|-------|-------|------|
| 3   | first routed run                     | 130.45    | 139.08    | 190.77  | 6,443 | 2,741 | 6    |
| 4   | all 16 channels folded               | 138.06    | 141.10    | 163.11  | 8,009 | 3,461 | 96   |
| 5   | registered sweep strobes             | 149.88    | 154.58    | 197.51  | 8,351 | 3,473 | 96   |
| 6   | registered offset verdict and timers | 160.03    | 167.59    | 194.06  | 8,517 | 3,551 | 96   |

Run 6, the current RTL:

```
$glbnet$clk_cap_l     160.03 MHz  target   120.00 MHz  met
$glbnet$clk_cap_r     167.59 MHz  target   120.00 MHz  met
$glbnet$clk_core      410.00 MHz  target    53.33 MHz  met
$glbnet$clk_host      252.78 MHz  target    60.00 MHz  met
$glbnet$clk_link      563.06 MHz  target   120.00 MHz  met
$glbnet$clk_sup       204.04 MHz  target    25.00 MHz  met
$glbnet$clk_sys       194.06 MHz  target    80.00 MHz  met
TRELLIS_IO 67/365  IOLOGIC 37/224  EHXPLLL 2/4  ECLKSYNCB 3/10
ECLKBRIDGECS 2/2  CLKDIVF 3/4  DCCA 7/56
```

PLL_SYS was placed at EHXPLL_LL and PLL_CORE at EHXPLL_UR, next to their
dedicated input pins.  ecppack wrote a bitstream for every routed run.  The
placement of run 6 is shown in `ioring.png` (used bels red): the capture
fabric sits between the two ADC edges.

## Run 7: placement constraints on the edge clock cells

To fix the edge clocks by constraint, the synthesized I/O ring (the RTL of
run 8, then still with a reset on the USB I/O registers) was given BEL
attributes that swap the right side (u_div_b on CLKDIV1, u_div_link on
CLKDIV0, u_eclk_link on ECLKSYNC0_BK2) and packed again with `--pack-only`.  nextpnr-ecp5 0.11.1 printed no warning and put every cell
back where its packing order leads:

```
CLKDIVF   u_io_ring.u_div_b      X126/Y46/CLKDIV0
CLKDIVF   u_io_ring.u_div_link   X126/Y46/CLKDIV1
ECLKSYNCB u_io_ring.u_eclk_link  X126/Y46/ECLKSYNC1_BK2
```

The packer sets the site of ECLKBRIDGECS, ECLKSYNCB and CLKDIVF while it
promotes the edge clocks and overwrites a user BEL, so no constraint in the
RTL or the LPF can hold them.  Fix: `flow/io_cells_check.py` reads the
packed netlist and the log and fails unless every promotion and every
CLKDIVF matches the clock plan; it runs in the CI pack step and in this
flow.  Swapping the two bank 2 promotion lines of a log made it fail with
`bank 2 ECLK0: eclk_link, clock plan eclk_b`.

## Run 8: USB registers in the IOLOGIC, LVDS termination

The USB FIFO pins are now registered in their I/O cells (`usb_io`, with
the zero-hold input delay on RXF#, TXE# and data), and every LVDS input has
`DIFFRESISTOR=100`.  Command: `flow/ioring/run.sh 1`, which now also writes
the routed netlist, runs `flow/io_cells_check.py` and draws `ioring.png`.
The check failed at first because the routed netlist carries placement as
NEXTPNR_BEL rather than BEL; after that fix it passed on the same run:

```
usb:   13 of 13 pins with their registers in the IOLOGIC
eclk:  5 edge clock promotions and 3 CLKDIVF checked against the clock plan
```

ecppack wrote the bitstream, and the text configuration holds
`PIOx.DIFFRESISTOR 100` for all 38 LVDS inputs.  The figures of run 6 and
run 8 are listed below.

| Run | cap_l MHz | cap_r MHz | sys MHz | host MHz | LUT4  | FF    | IOLOGIC | SIOLOGIC |
|-----|-----------|-----------|---------|----------|-------|-------|---------|----------|
| 6   | 160.03    | 167.59    | 194.06  | 252.78   | 8,517 | 3,551 | 37      | -        |
| 8   | 166.78    | 168.46    | 210.66  | 212.72   | 8,417 | 3,552 | 37      | 13       |

Run 6 printed no SIOLOGIC line in its summary; the USB pins then had no
registers in their I/O cells.  The edge clock promotion is unchanged:

```
Info: Promoted 'u_io_ring.eclk_a' to bank 7 ECLK1.
Info: Promoted 'u_io_ring.eclk_a' to bank 6 ECLK1.
Info: Promoted 'u_io_ring.eclk_b' to bank 2 ECLK0.
Info: Promoted 'u_io_ring.eclk_b' to bank 3 ECLK0.
Info: Promoted 'u_io_ring.eclk_link' to bank 2 ECLK1.
```

`ioring.png` is the placement of run 8.

## Run 9: LPF LOCATE on the edge clock cells

A second way to fix the sites was tried on the synthesized I/O ring of run 8:
`LOCATE COMP` statements in a copy of the board LPF with the right side
swapped as in run 7, then `nextpnr-ecp5 --pack-only`.  The packer accepted
them without a warning, kept each site as a LOC attribute and placed the
cells by its packing order again:

```
CLKDIVF   u_io_ring.u_div_link   X126/Y46/CLKDIV1       LOC CLKDIV0
CLKDIVF   u_io_ring.u_div_b      X126/Y46/CLKDIV0       LOC CLKDIV1
ECLKSYNCB u_io_ring.u_eclk_link  X126/Y46/ECLKSYNC1_BK2 LOC ECLKSYNC0_BK2
```

The packer sets the edge clock of a bridged clock from the bridge's side
(ECLK0 on the right, ECLK1 on the left), so ADC A and ADC B cannot move.  The
link clock takes the first free edge clock of bank 2 in packing order.  Run 1
shows the other order: the link took ECLK0 and the pack stopped.  The
dividers and the link ECLKSYNCB follow their edge clock.  A netlist change
can therefore break the pack but not move an edge clock.

Fix: the board LPF now locates all eight cells on the sites of the clock
plan, and `flow/io_cells_check.py` fails a packed design in which a cell is
off its LPF site or has no LOCATE.  On this run it passed
(`sites: 8 edge clock cells on their LPF sites`); with the two right-side
CLKDIVF sites swapped in the LPF it failed:

```
FAIL  u_io_ring.u_div_b: CLKDIVF at X126/Y46/CLKDIV0, LPF site X126/Y46/CLKDIV1
FAIL  u_io_ring.u_div_link: CLKDIVF at X126/Y46/CLKDIV1, LPF site X126/Y46/CLKDIV0
io_cells_check: 2 errors
```

`flow/constraints_check.py` accepts a LOCATE on a site only for an edge clock
site; a planted `CLKDIVX` site failed it.  The placement itself is still the
packer's: no constraint that nextpnr-ecp5 0.11.1 reads can move these cells.

## Not checked

* No bitstream was loaded on a board.  The edge clock insertion delays and
  the IDDRX2F pipeline depth of the silicon are not reported by nextpnr, so
  the arc position rests on the model values of the clock plan until the
  write-phase bins are read on hardware.
* sys90 has no entry in the fmax report, because no path starts and ends on
  it; its crossings to sys are listed in the clock plan from the cross-domain
  path reports, which nextpnr prints but does not check.
* Only seed 1 was run.  The on-chip termination was written into the
  bitstream but not measured.
