==========================================================
PET Readout Chip Prototype: Pin and Bank Plan
==========================================================

.. sectnum::

The prototype uses the LFE5U-85F-8BG381 (CABGA381).  The two ADCs sit on the
left and right edges, where the banks have edge clocks, IDDRX2F gearing and
true LVDS outputs.  The USB bridge, the ADC control pins, the oscillator and
the LEDs use the 3.3 V banks at the top.  The LPF (``constraints/pet_proto.lpf``)
holds the same assignment; sites and pin functions are those of the Trellis
database of the device.

Banks
=====

The use and supply of every bank are listed below.

====  ======  ======  =================================================================
Bank  Edge    VCCIO   Use
====  ======  ======  =================================================================
0     top     3.3 V   USB FIFO; usb_clk on PCLKT0_0
1     top     3.3 V   ADC SPI and resets, status LEDs; osc_clk on URC_GPLL1T_IN, which
                      feeds PLL_CORE (upper right) and the sup clock directly
2     right   2.5 V   ADC B (bit clock, frame lane, 13 data lanes), event link data and
                      forwarded clock on true LVDS pairs
3     right   2.5 V   ADC B (3 data lanes)
6     left    2.5 V   ADC A (2 data lanes), sys_clk on LLC_GPLL0T_IN for PLL_SYS (lower
                      left), sync_in
7     left    2.5 V   ADC A (bit clock, frame lane, 14 data lanes)
8     bottom  -       configuration only
====  ======  ======  =================================================================

Every LVDS port is one pair: the LPF places the port on the true pin (PIO A
or C) and the complement pin is taken with it.  LVDS inputs use A/B or C/D
pairs; the two LVDS outputs use A/B pairs of bank 2, the only pairs with true
LVDS drivers.  Every LVDS input (the 36 ADC pairs, sys_clk and sync_in) is
terminated on the die with 100 ohm across the pair (``DIFFRESISTOR=100`` in
its IOBUF line), which all four left and right banks provide, so the board
must not fit a termination resistor of its own.  The two link outputs are
terminated at the receiver.

Ports
=====

Every board port of ``pet_proto_top`` is listed below.  Site gives the row,
column and PIO letter of the pad.

==================  =====  ==========  ====  ========  ===========  ==============  ========
Port                Pin    Complement  Bank  Site      DQS group    Pin function    Standard
==================  =====  ==========  ====  ========  ===========  ==============  ========
sys_clk             P3     P4          6     R92C0C    LDQ89        LLC_GPLL0T_IN   LVDS    
sync_in             J4     J5          6     R50C0A    LDQ53        GR_PCLK6_0      LVDS    
adc_a_dclk          F2     E2          7     R44C0C    LDQ41        PCLKT7_0        LVDS    
adc_a_fclk          G3     F3          7     R44C0A    LDQ41        PCLKT7_1        LVDS    
adc_a_data[0]       A4     A5          7     R11C0A    LDQ17        ULC_GPLL0T_IN   LVDS    
adc_a_data[1]       B5     C5          7     R11C0C    LDQ17        -               LVDS    
adc_a_data[2]       C4     B4          7     R14C0A    LDQ17        -               LVDS    
adc_a_data[3]       A3     B3          7     R14C0C    LDQ17        -               LVDS    
adc_a_data[4]       E4     D5          7     R17C0A    LDQS17       -               LVDS    
adc_a_data[5]       C3     D3          7     R17C0C    LDQ17        -               LVDS    
adc_a_data[6]       F4     E3          7     R20C0A    LDQ17        -               LVDS    
adc_a_data[7]       E5     F5          7     R20C0C    LDQ17        -               LVDS    
adc_a_data[8]       A2     B1          7     R35C0A    LDQ41        -               LVDS    
adc_a_data[9]       B2     C2          7     R35C0C    LDQ41        VREF1_7         LVDS    
adc_a_data[10]      C1     D1          7     R38C0A    LDQ41        -               LVDS    
adc_a_data[11]      D2     E1          7     R38C0C    LDQ41        -               LVDS    
adc_a_data[12]      H4     G5          7     R41C0A    LDQS41       GR_PCLK7_1      LVDS    
adc_a_data[13]      H5     H3          7     R41C0C    LDQ41        GR_PCLK7_0      LVDS    
adc_a_data[14]      G2     F1          6     R47C0A    LDQ53        PCLKT6_1        LVDS    
adc_a_data[15]      H2     G1          6     R47C0C    LDQ53        PCLKT6_0        LVDS    
adc_b_dclk          J20    K20         2     R44C126C  RDQ41        PCLKT2_0        LVDS    
adc_b_fclk          J19    K19         2     R44C126A  RDQ41        PCLKT2_1        LVDS    
adc_b_data[0]       E16    F16         2     R11C126C  RDQ17        -               LVDS    
adc_b_data[1]       E18    F18         2     R14C126C  RDQ17        -               LVDS    
adc_b_data[2]       F17    G18         2     R17C126A  RDQS17       -               LVDS    
adc_b_data[3]       G16    H16         2     R17C126C  RDQ17        -               LVDS    
adc_b_data[4]       H18    H17         2     R20C126A  RDQ17        -               LVDS    
adc_b_data[5]       J17    J16         2     R20C126C  RDQ17        -               LVDS    
adc_b_data[6]       K16    K17         2     R29C126A  RDQS29       -               LVDS    
adc_b_data[7]       C20    D19         2     R35C126A  RDQ41        -               LVDS    
adc_b_data[8]       D20    E19         2     R35C126C  RDQ41        VREF1_2         LVDS    
adc_b_data[9]       E20    F19         2     R38C126A  RDQ41        -               LVDS    
adc_b_data[10]      F20    G20         2     R38C126C  RDQ41        -               LVDS    
adc_b_data[11]      G19    H20         2     R41C126A  RDQS41       GR_PCLK2_1      LVDS    
adc_b_data[12]      J18    K18         2     R41C126C  RDQ41        GR_PCLK2_0      LVDS    
adc_b_data[13]      L20    M20         3     R47C126A  RDQ53        PCLKT3_1        LVDS    
adc_b_data[14]      L19    M19         3     R47C126C  RDQ53        PCLKT3_0        LVDS    
adc_b_data[15]      L16    L17         3     R50C126A  RDQ53        GR_PCLK3_0      LVDS    
link_data           C18    D17         2     R11C126A  RDQ17        URC_GPLL0T_IN   LVDS    
link_clk            D18    E17         2     R14C126A  RDQ17        -               LVDS    
osc_clk             A19    -           1     R0C121A   -            URC_GPLL1T_IN   LVCMOS33
adc_spi_sclk        A12    -           1     R0C76A    -            -               LVCMOS33
adc_spi_mosi        A13    -           1     R0C76B    -            -               LVCMOS33
adc_spi_miso        B13    -           1     R0C78A    -            -               LVCMOS33
adc_spi_cs_n[0]     C13    -           1     R0C78B    -            -               LVCMOS33
adc_spi_cs_n[1]     D13    -           1     R0C80A    -            -               LVCMOS33
adc_reset_n[0]      E13    -           1     R0C80B    -            -               LVCMOS33
adc_reset_n[1]      A14    -           1     R0C83A    -            -               LVCMOS33
status_led[0]       C14    -           1     R0C83B    -            -               LVCMOS33
status_led[1]       D14    -           1     R0C85A    -            -               LVCMOS33
status_led[2]       E14    -           1     R0C85B    -            -               LVCMOS33
status_led[3]       A15    -           1     R0C103A   -            -               LVCMOS33
usb_clk             B11    -           0     R0C65A    -            PCLKT0_0        LVCMOS33
usb_data[0]         E6     -           0     R0C6A     -            -               LVCMOS33
usb_data[1]         D6     -           0     R0C6B     -            -               LVCMOS33
usb_data[2]         E7     -           0     R0C9A     -            -               LVCMOS33
usb_data[3]         D7     -           0     R0C9B     -            -               LVCMOS33
usb_data[4]         C6     -           0     R0C11A    -            -               LVCMOS33
usb_data[5]         C7     -           0     R0C11B    -            -               LVCMOS33
usb_data[6]         E8     -           0     R0C13A    -            -               LVCMOS33
usb_data[7]         D8     -           0     R0C13B    -            -               LVCMOS33
usb_rxf_n           C8     -           0     R0C15A    -            -               LVCMOS33
usb_txe_n           B8     -           0     R0C15B    -            -               LVCMOS33
usb_rd_n            A7     -           0     R0C18A    -            -               LVCMOS33
usb_wr_n            A8     -           0     R0C18B    -            -               LVCMOS33
usb_oe_n            D9     -           0     R0C20A    -            -               LVCMOS33
usb_siwu_n          E9     -           0     R0C20B    -            -               LVCMOS33
==================  =====  ==========  ====  ========  ===========  ==============  ========

Clock pins and edge clocks
==========================

The clock inputs and their paths are listed below.

============  =====  ==============  ==============================================================
Port          Pin    Function        Path
============  =====  ==============  ==============================================================
sys_clk       P3     LLC_GPLL0T_IN   dedicated input of PLL_SYS (EHXPLL_LL)
osc_clk       A19    URC_GPLL1T_IN   dedicated input of PLL_CORE (EHXPLL_UR), and a primary clock
                                     for sup
usb_clk       B11    PCLKT0_0        primary clock for host
adc_a_dclk    F2     PCLKT7_0        ECLKBRIDGECS of the left side, ECLKSYNCB, ECLK1 of banks 7 and
                                     6, left CLKDIVF index 1
adc_b_dclk    J20    PCLKT2_0        ECLKBRIDGECS of the right side, ECLKSYNCB, ECLK0 of banks 2
                                     and 3, right CLKDIVF index 0
(PLL_CORE)    -      CLKOP 240 MHz   ECLKSYNCB, ECLK1 of bank 2, right CLKDIVF index 1 for the link
============  =====  ==============  ==============================================================

Placement notes
===============

The planned assignment was placed and routed as it stands, with the three
exceptions below, each forced by nextpnr-ecp5 0.11.1 and recorded in the I/O
ring runs (``runs/ioring.md``).

* nextpnr puts a clock that passes an ECLKBRIDGECS on ECLK0 of a right bank
  and on ECLK1 of a left bank.  ADC A therefore runs on ECLK1 of banks 6 and 7,
  not ECLK0.  On the right this agrees with the plan: ADC B on ECLK0, the link
  on ECLK1.
* nextpnr hands out edge clocks in the reverse of the order in which it packs
  the I/O cells, and it packs ODDRX2F cells after DELAYF cells.  Left alone,
  the link took ECLK0 of bank 2 and ADC B could not be promoted.  Each link
  output therefore passes a DELAYG with code 0 (I/O ring, ``u_link_data_delay``
  and ``u_link_clk_delay``), which packs the link cells first, so they are
  assigned last and get ECLK1.  Both outputs get the same fixed delay, so the
  data-to-clock relation of the link is unchanged.
* The unused CLK1 input of each ECLKBRIDGECS is left unconnected, because
  nextpnr cannot route a constant to it over dedicated edge clock wiring.

The edge clock sites cannot be fixed by constraint.  nextpnr-ecp5 0.11.1
places ECLKBRIDGECS, ECLKSYNCB and CLKDIVF while it promotes the edge clocks
and overwrites any BEL attribute on them without a warning (I/O ring run 7).
The assignment is therefore checked instead: ``flow/io_cells_check.py`` reads
the packed netlist and the nextpnr log of every pack-only run in CI and of
the I/O ring run, and fails unless each edge clock and each CLKDIVF is where
the clock plan (Edge clocks) puts it.  The sites are listed below.

============  ========================  =====================  ==================
Cell          Site                      Edge clock             Fabric clock
============  ========================  =====================  ==================
u_bridge_a    X0/Y46/ECLKBRIDGECS1      -                      -
u_eclk_a      X0/Y46/BRGECLKSYNC1       ECLK1 of banks 7, 6    -
u_div_a       X0/Y46/CLKDIV1            -                      clk_cap_l
u_bridge_b    X126/Y46/ECLKBRIDGECS0    -                      -
u_eclk_b      X126/Y46/BRGECLKSYNC0     ECLK0 of banks 2, 3    -
u_div_b       X126/Y46/CLKDIV0          -                      clk_cap_r
u_eclk_link   X126/Y46/ECLKSYNC1_BK2    ECLK1 of bank 2        -
u_div_link    X126/Y46/CLKDIV1          -                      clk_link
============  ========================  =====================  ==================

I/O timing
==========

USB FIFO
--------

Every synchronous pin of the USB FIFO is registered in its IOLOGIC:
usb_data in, out and its drive enable, RXF#, RD#, WR# and OE# (``usb_io``).
The input registers take RXF# and data through the zero-hold input delay
(DELAYG, ``SCLK_ZEROHOLD``, 59 taps).  Placement cannot change the timing of
these pins, so their budget below rests on data sheet figures alone.
``flow/io_cells_check.py`` confirms after packing that every one of these
registers sits in the IOLOGIC of its pin.

TXE# is the exception.  It leaves its IOLOGIC without a register, through a
fixed input delay (DELAYG, ``USER_DEFINED``, 120 taps), and passes exactly
one LUT into the D inputs of the WR# output register and the eight data
output registers, so the flag of an edge chooses the byte loaded at that
edge (Transfer rate, below).  The fabric takes its registered copy of TXE#
in a flip-flop on the same delayed net.  nextpnr-ecp5 0.11.1 packs an input
register into the IOLOGIC only as the single load of its pad or input delay,
and a pad that feeds its input delay may feed nothing else, so the copy
cannot stay in the IOLOGIC (run record TXE# Path, Arrangement).  This path depends on
placement and routing and is checked on every routed seed (TXE# path,
below).

The figures used are listed below.  The bridge figures are those of the
FT232H data sheet (FT245 Synchronous FIFO Interface Mode, signal timing
table), which match the FT2232H.  The FPGA figures are those of the ECP5 and
ECP5-5G Family Data Sheet (External Switching Characteristics, general I/O
pin parameters with a primary clock and no PLL) for speed grade 8.  Neither
table was at hand when this budget was drawn up, so every figure is marked
[A] and must be confirmed against the current revision of each data sheet.

==========================================  ===========  =============
Figure                                      Symbol       Value
==========================================  ===========  =============
Bridge clock period (CLKOUT)                T            16.67 ns [A]
Bridge clock-to-out, RXF#, TXE#, data       t_co         1.0 to 7.15 ns [A]
Bridge setup, RD#, WR#, OE#, data           t_su,B       8.0 ns [A]
Bridge hold, RD#, WR#, OE#, data            t_h,B        0 ns [A]
FPGA clock-to-out, output register          t_CO         5.4 ns max [A]
FPGA input register setup and hold          t_SU, t_H    0, 2.7 ns [A]
FPGA input register with input delay        t_SU_DEL,    1.2, 0 ns [A]
                                            t_H_DEL
Board trace, any bus line or usb_clk        t_b          0.2 to 1.0 ns [A]
==========================================  ===========  =============

Times are counted from the rising CLKOUT edge at the bridge pin.  The FPGA
data sheet figures are referred to the clock at the FPGA's clock pin, which
lags CLKOUT by one trace.  The budget is derived below.

==========================================  ==============================  ==========
Quantity                                    Derivation                      Value
==========================================  ==============================  ==========
Input, latest arrival at the FPGA           7.15 + 1.0                      8.15 ns
Input, earliest change at the FPGA          1.0 + 0.2                       1.2 ns
Input setup slack                           16.67 + 0.2 - 8.15 - 1.2        7.52 ns
Input hold slack                            1.2 - 1.0 - 0                   0.20 ns
Input hold slack without the delay          1.2 - 1.0 - 2.7                 -2.50 ns
Output, latest arrival at the bridge        1.0 + 5.4 + 1.0                 7.4 ns
Output setup slack at the bridge            16.67 - 7.4 - 8.0               1.27 ns
Output hold slack at the bridge             0.2 + t_CO,min + 0.2 - 0        > 0.4 ns
==========================================  ==============================  ==========

The data sheet gives no minimum t_CO, so the output hold slack is bounded by
the two traces alone.  The drive enable changes only with a full idle cycle
on each side of a bus turn (specification Section 8.1), so its turn-on and
turn-off times have a period of margin.  The input hold slack of 0.20 ns is
the smallest figure of this budget and requires the zero-hold delay.
Without the IOLOGIC output register, fabric routing would add to t_CO and
take the output setup slack below zero.

The ``usb_corner`` scenario runs the bridge model at this corner.  Flags and
data are unknown from 0.2 ns (1.2 - 1.0) to 7.95 ns (8.15 - 0.2) after the
model's clock edge, which the testbench applies at the FPGA clock pin
without a trace.  The model also requires RD#, WR#, OE# and written data to
be stable 8.0 ns before its edge.  The simulation models of the I/O cells
carry their own assumed delays, not the silicon's, so the scenario checks the
protocol across the window, not the silicon timing.  The model of the TXE#
delay gives 3.4 ns, so TXE# settles at the output registers 4.8 ns before
the next edge even at the end of the window.

TXE# path
~~~~~~~~~

TXE# of edge m is launched by the bridge after edge m-1.  It must reach the
nine output registers and the flip-flop copy before the setup time of edge
m, and its next change, launched after edge m, must come after the hold
time of edge m.  The path is the bridge's clock-to-out,
the board trace, the input delay, and the routed delay R from the delay cell
to the register, which is the route to the LUT, the LUT and the route to the
register (the route alone for the copy).  The clock reaches each register
after the board trace and the insertion delay C of usb_clk from its pin
(B11, PCLKT0_0, no PLL).  The figures beyond those above are listed below.

==========================================  ===========  ====================
Figure                                      Symbol       Value
==========================================  ===========  ====================
Input delay tap (DELAYG)                    t_tap        25 ps [A]
Input delay, 120 taps                       t_del        3.00 ns
Clock tree beyond the nextpnr model         t_tree       1.68 to 2.40 ns [A]
Min/max ratio of delays given as one value  -            0.70 [A]
LUT4, any input to F                        t_LUT        0.153 to 0.180 ns
IOLOGIC output register setup and hold      t_SU,O,      0.10, 0 ns [A]
                                            t_H,O
Flip-flop setup and hold                    t_SU,F,      0, 0.232 ns [A]
                                            t_H,F
==========================================  ===========  ====================

nextpnr-ecp5 gives a minimum and a maximum delay for every routing pip, so
R and the routed part of C come from the routed design as a range.  It routes
usb_clk from its DCC to the branch wires of the primary clock without any
delay, so the routed C (0.35 to 0.38 ns) leaves the clock tree out.  The
input register hold time without delay, t_H = 2.7 ns, is the clock insertion
at an IOLOGIC less the data path from the pad into it.  nextpnr routes
0.30 ns of that difference (0.35 ns of clock, 0.05 ns from pad to IOLOGIC),
so t_tree is 2.40 ns at most, and 0.70 of it, 1.68 ns, at least.  The input
buffers of usb_clk and TXE# are not in the nextpnr model either.  For hold,
t_tree takes up their difference, and the setup slack leaves several
nanoseconds for the TXE# buffer.  The cell
figures are those of nextpnr-ecp5 for speed grade 8, which its Python
interface does not give, so the check holds them as constants.  The data
sheet gives no setup and hold for a register fed from the fabric, so the
nextpnr figures stand in for it.  nextpnr leaves DEL_VALUE out of its
timing, and the check adds 25 ps per tap.

The slacks of each path are derived as listed below.

============  ============================================================
Quantity      Derivation
============  ============================================================
Setup slack   T + t_b,min + C_min - t_SU - t_co,max - t_b,max - t_del - R_max
Hold slack    t_co,min + t_b,min + t_del + R_min - t_b,max - C_max - t_H
============  ============================================================

The input delay is sized for hold with no routed delay at all.  With
R_min = 0, C_max = 2.40 + 0.38 ns and the flip-flop's hold time, hold needs
t_del of at least 1.0 + 2.78 + 0.232 - 1.0 - 0.2 = 2.82 ns, that is 113 taps.
120 taps (3.00 ns) leave 0.18 ns more, so no placement can break hold, and
the setup slack is then 7.65 ns less R_max.  DEL_VALUE has a range of 0 to
127 taps.

``flow/txe_check.py`` runs in the nextpnr run that routes each seed
(``--post-route``).  It finds the TXE# net at the fabric output of the TXE#
IOLOGIC, requires that every load is one of the nine LUTs or the flip-flop
copy, that each LUT has TXE# on an input and drives the D input of one of the
nine output registers, and that each of the nine is reached.  It then sums
the pips of each route, computes both slacks and writes ``txe_check.txt`` to
the seed's folder.  A negative slack, a missing path or delay or an
unparsed DEL_VALUE fails the run.  The figures of its test design (USB pins
with a byte source and sink, ``tests/cases/txe_check``) are listed below.

=====================  ====  =================  ================  ====================
Run                    Seed  Worst setup slack  Worst hold slack  Worst hold, LUT path
=====================  ====  =================  ================  ====================
txe_check self-test    1     4.81 ns            1.08 ns (copy)    1.89 ns
txe_check test design  2     5.23 ns            1.04 ns (copy)    1.85 ns
txe_check test design  3     5.26 ns            1.13 ns (copy)    1.99 ns
=====================  ====  =================  ================  ====================

``flow/txe_check_selftest.sh`` routes the test design three times: as it
is, which must pass, with the nine LUTs placed in the far corner of the
device, which must fail setup (-8.3 to -7.6 ns), and with DEL_VALUE 0, which
must fail hold (-2.1 to -0.5 ns).

Transfer rate
~~~~~~~~~~~~~

Edges of usb_clk at the output registers are numbered m.  The bridge takes a
byte at edge m when WR# and TXE# are both low at that edge.  WR# and the data
it samples at edge m were loaded into the output registers at edge m-1, and
TXE# of edge m is the level the bridge drives after edge m-1.  That level
reaches the nine output registers before edge m (TXE# path, above), so what
they load at edge m follows from the flag of the same edge, as listed below.

================  =========  ==========  ==============================================
WR# at the pin    TXE# at m  Byte moved  Loaded at edge m
================  =========  ==========  ==============================================
low, byte n       low        n           next byte not moved, WR# low, or WR# high if
                                         none
low, byte n       high       none        byte n again, WR# low
high              any        none        next byte not moved, WR# low, or WR# high if
                                         none
================  =========  ==========  ==============================================

A refused byte therefore stays at the pin until it moves, and a byte is
replaced only at the edge at which it moved, so every byte moves exactly
once and in order for any pattern of TXE#, and WR# may stay low at every
edge.  The stream below shows single-edge refusals and one of two edges.

=====  ===  ===  ===  ===  ===  ===  ===  ===  ===
Edge   0    1    2    3    4    5    6    7    8
=====  ===  ===  ===  ===  ===  ===  ===  ===  ===
WR#    0    0    0    0    0    0    0    0    0
Data   a    b    b    c    c    c    d    e    e
TXE#   0    1    0    1    1    0    0    1    0
Moved  a    -    b    -    -    c    d    -    e
=====  ===  ===  ===  ===  ===  ===  ===  ===  ===

Both values a register may load, the one for TXE# low and the one for TXE#
high, are set up in the fabric from registers during the cycle before the
edge, and only the final choice between them depends on TXE#.  The fabric
learns the outcome of edge m one cycle later, from its registered copy of
TXE#, and updates the transmit buffer then (``usb_port``).  The FPGA thus
sends one byte at every edge at which TXE# is low (60 MB/s) for as long as
the transmit buffer holds bytes.

In the receive direction the bridge chooses the byte, and it presents the
next byte only after one has moved.  A refused RD# therefore loses or
reorders nothing, and RD# may stay low at every edge.  The input registers
take RXF# and data at edge m, and the port sees them in the cycle after it.
RD# is set for edge m+2 only when the four-byte receive buffer has room for
that byte and for the byte of edge m+1.  Bytes reach the FPGA at one per
cycle (60 MB/s) for as long as the command decoder takes them.

Register commands no longer wait for a handshake per word: the host bridge
pushes the words of a command into the register queues as fast as they
come (specification Section 8.3), so a burst moves at the pin rate in both
directions.  The rates measured at the pins are listed below in bytes per
host cycle, each over the span from the first to the last byte that moved
in its direction.  With refusals, the figure is the bytes moved divided by
the edges of that span at which the bridge's flag (RXF# to the FPGA, TXE#
from it) was low.  The ``usb_rate`` and ``full_usb_rate`` scenarios refuse
at random in each direction, starting a refusal of 1 to 4 edges at 10 % of
the edges (``+usb_holdoff=10 +usb_holdoff_run=4``).
``usb_rate_no_refusals`` and the host unit testbench's rate script run
without refusals.  The figures come from the runs in ``runs/usb_rate.md``
(Full rate of the register port), and a run fails below its floor.

==========================================  =====================  ============  =====
Stream                                      Run                    Rate          Floor
==========================================  =====================  ============  =====
256 zero words after an unmapped word,      usb_rate_no_refusals   0.999         0.98
with the trailer, from the FPGA
256 reads of ID, one command                usb_rate_no_refusals   0.999         0.90
Library write, 1,024 words, one command     usb_rate_no_refusals   1.000         0.90
4,096-word read, one command                host unit test         0.999         0.90
The three register streams, refused         usb_rate               0.999, 1.000  0.90
Whole trace read, 16,384 words in one       full_usb_rate          0.999         0.90
command, refused
==========================================  =====================  ============  =====

A command whose code is unknown gives a trailer at once, and the bus turns
towards the FPGA for the next code byte after each trailer, so a stream of
such trailers moves 0.605 bytes per cycle (64 codes in the host unit
test, floor 0.35).  No target covers it.  The
whole trace read takes about 84,000 host cycles (1.4 ms) under the refusals
of ``full_usb_rate``.

ADC SPI
-------

The SPI clock is 1.5625 MHz, eight sup cycles high and eight low (320 ns
each).  The select falls with the first MOSI bit 320 ns before the first
rising SPI clock edge, MOSI changes with each falling edge and the select
rises with the last falling edge, so every change lies 320 ns from the rising
edge on which the ADC samples.  The controller takes
MISO on the sup edge that raises the SPI clock, 320 ns after the falling edge
on which the ADC drives it.  Every path of the bus is therefore one half SPI
period long less the output and input delays of the fabric and the traces,
about 300 ns in all, against ADC setup, hold and output delays of a few
nanoseconds [A].  The SPI registers belong to ``adc_spi`` and are not moved
into the IOLOGIC.

Sync input
----------

The sync pulse is taken by the input register of its own pin
(``u_sync_reg``), clocked by sys without an input delay.  The pulse is one
sys period long and both of its edges come at the same time after a rising
edge of sys_clk, because the clock distribution launches it on that clock.
Times below are counted from the rising edge of sys_clk at the FPGA's pins.
PLL_SYS feeds CLKOP back through the clock tree, so the register's clock
edge is aligned with that pin edge (specification Section 2.2).

The register figures are those of the USB budget above (input register
without input delay).  They are the data sheet's figures for a primary
clock, while this register is clocked through PLL_SYS, for which the data
sheet gives figures of its own.  Those were not at hand, so the window is
marked [A] and must be derived again from the PLL figures of the current
data sheet revision.  Board skew between sys_clk and sync_in is left to
the board and is not part of this budget.

==========================================  ==============================  ==============
Quantity                                    Derivation                      Value
==========================================  ==============================  ==============
sys period                                  T                               12.5 ns
Register setup and hold                     t_SU, t_H                       0, 2.7 ns [A]
Earliest pulse edge after a rising edge     t_H                             2.7 ns
Latest pulse edge after a rising edge       T - t_SU, the edge excluded     below 12.5 ns
Window width                                T - t_SU - t_H                  9.8 ns
Centre of the window                        (t_H + T - t_SU) / 2            7.6 ns
==========================================  ==============================  ==============

A pulse whose edges lie in the window is captured at the next rising edge,
which is the edge E of specification Section 4.2, so its latency to the
time counter is exactly three sys cycles.  An edge at the rising edge itself
or less than t_H after it is outside the window, and the register may then
take the pulse one cycle early, one cycle late or not at all.

In the top-level testbench the simulation model of ``u_sync_reg`` holds
every change of its input to this window and takes an unknown value on a
violation, and the sync monitor requires such a violation for every pulse
placed outside the window and none for any other pulse.  The model compares
times in whole picoseconds, so the window it checks runs from 2,700 ps to
12,499 ps after the edge.

ADC data lanes
--------------

Each lane, the frame lane included, passes its LVDS input buffer, a DELAYF
and an IDDRX2F clocked by the side's edge clock.  The bit clock reaches the
IDDRX2F through its input buffer, the side's ECLKBRIDGECS and ECLKSYNCB, and
the data through its input buffer and the DELAYF.  Training sets the DELAYF
of every lane on its own (specification Section 3.3), so the static skew of a
lane against the bit clock does not narrow the eye.  It only moves the eye
within the delay range, which the training sweeps once.  The eye is narrowed
by what changes from bit to bit and by what changes after training.

The figures used are listed below.  The lane skew at the FPGA pins is the
specification's (Section 3.1), and this budget divides it between the ADC and
the board.  The ADC jitter is assumed until the ADC's data sheet (serial
output timing) is at hand.  The IDDRX2F window is the example of the ECP5 and
ECP5-5G High-Speed I/O Interface technical note (Section 5.13, receive
centered interface at 400 MHz), which refers to the ECP5 and ECP5-5G Family
Data Sheet (External Switching Characteristics) for the current figures.
Those were not at hand for 240 MHz, and the example is used as an upper
bound.  The DELAYF step is the typical value assumed in the project's
simulation model of DELAYF, because the data sheet figure could not be
confirmed here.  No figure for the delay cell over temperature was at hand,
so the drift after training is assumed as well.

==========================================  ===========  ===============================
Figure                                      Symbol       Value
==========================================  ===========  ===============================
Unit interval, 480 Mb/s                     UI           2.083 ns
Bit clock against the data at the ADC       -            edges centred in the data eye
                                                         [A]
Lane skew at the FPGA pins, ADC and board   t_SK         within +/-0.20 ns of the bit
                                                         clock [A]
ADC data-to-clock skew, part of t_SK        t_SK,ADC     +/-0.15 ns [A]
Board skew of a lane against the bit        t_SK,B       +/-0.05 ns [A]
clock, part of t_SK
ADC data jitter against the bit clock,      t_J          0.15 ns peak to peak [A]
with edge rate and crosstalk at the pins
IDDRX2F setup and hold, centred GDDRX2      t_SU, t_HO   0.32, 0.32 ns [A]
input at 400 MHz
DELAYF step                                 t_STEP       25 ps [A]
Drift of the data path against the clock    t_DR         +/-0.10 ns [A]
path after training
==========================================  ===========  ===============================

The training is given by ``capture_train`` as listed below.

==========================================  =================================================
Property                                    Value
==========================================  =================================================
Codes swept                                 0 to 127, all lanes of a side together
Dwell per code                              64 cap cycles, 256 bits of every lane
Data lane stable at a code                  every word 1 0 1 0, or every word 0 1 0 1 (Q0 to
                                            Q3)
Frame lane stable at a code                 every word equal to the word three cycles
                                            earlier, frame starts all on even or all on odd
                                            bits
Run                                         consecutive stable codes of one kind
Shortest run accepted                       16 codes (15 steps, 0.375 ns)
Code chosen                                 (L - 1) / 2 codes, rounded down, below the last
                                            code of the longest run of L codes, the run
                                            ending at the higher code on a tie
Sampling point against the eye centre       within one step when the whole eye lies in the
                                            range, because each end of the run is known to
                                            one step
Retraining                                  after a capture reset or a loss of frame lock
                                            only
==========================================  =================================================

In the deskew pattern every bit sent with a rising bit clock edge is 1.  A
word reads 1 0 1 0 when Q0, taken on a rising edge clock edge, holds such a
bit, and 0 1 0 1 one bit of delay further on.  Both eyes are accepted, so an
eye repeats every UI of delay.  The budget is derived below.

==========================================  ====================================  ==========
Quantity                                    Derivation                            Value
==========================================  ====================================  ==========
Eye at the IDDRX2F                          W = UI - t_J - t_SU - t_HO            1.293 ns
                                            = 2.083 - 0.15 - 0.64
Eye in codes                                W / t_STEP                            51 codes
Delay range                                 R = 127 t_STEP                        3.175 ns
Repeat of the accepted eyes                 UI                                    2.083 ns
Gap between two eyes                        UI - W                                0.790 ns
Offsets without a whole eye in the range    UI + W - R                            0.202 ns
Shortest part chosen, two eyes cut equally  (R - UI + W) / 2                      1.193 ns
at both ends of the range
Margin at each side, eye inside the range   W / 2 - t_STEP - t_DR                 0.52 ns
Margin at the uncut side, shortest part     1.193 / 2 - t_STEP - t_DR             0.47 ns
chosen
Spread of the lanes of one side in codes    2 x 0.20 ns / t_STEP                  16 codes
==========================================  ====================================  ==========

Where the eyes lie in the range depends on the offset D, the delay of the
bit clock from its pin to the IDDRX2F less the delay of the lane from its pin
to the IDDRX2F at code 0.  The 1 0 1 0 eyes are centred at D plus an even
number of UI and the 0 1 0 1 eyes at D plus an odd number, so the cases
below take D modulo UI.

==================================  ========================  ===========  ==========================
Case                                D modulo UI               Share of UI  Sampling point
==================================  ========================  ===========  ==========================
Whole eye inside the range          0 to R - UI - W/2 and     90 %         eye centre, margin 0.52 ns
                                    W/2 to UI, 0 to 0.445 ns               each side
                                    and 0.647 to 2.083 ns
Two eyes cut, one by code 0 and     R - UI - W/2 to W/2,      10 %         centre of the longer part
one by code 127                     0.445 to 0.647 ns                      inside the range, 1.193 to
                                                                           1.293 ns long, margin 0.47
                                                                           to 0.52 ns
==================================  ========================  ===========  ==========================

No D leaves a lane without a run of 16 codes, so a side locks at every D.
The eye in the second case is cut by at most 0.10 ns, and the sampling
point lies at most 0.05 ns from the eye centre.

The ranges rest on the step.  A whole eye lies inside the range for every D
when 127 t_STEP is at least UI + W, that is for a step of 26.6 ps or more.
The longer cut part holds a run of 16 codes at every D when 97 t_STEP is at
least UI - W, that is for a step of 8.2 ps or more.  Both limits must be
checked against the data sheet's DELAYF figures before the board is laid
out.

The frame lane's eye sets the write phase.  The write phase of the clock
plan holds while the frame lane takes the 1 0 1 0 eye at D or the 0 1 0 1
eye at D + UI, which the gearbox reads one bit later.  Taken without modulo,
this holds for D from -1.54 to 2.63 ns, where the longest run changes to
the 1 0 1 0 eye at D + 2 UI below and to the 0 1 0 1 eye at D - UI above.
Outside these limits the write phase moves by 2 UI (4.17 ns), more than one
bin of the phase detector, so D of the frame lanes must be confirmed within
them once the device delays are known.

Every data lane of a side lies within one bit of the frame lane, because
two chosen codes differ by at most R and two lanes by at most 0.40 ns, and
R + 0.40 ns is less than 2 UI.  The frame lane read one bit later adds one
bit, so a lane bit offset takes -1 to +2 bits.

nextpnr does not report the edge clock and input delays, so D is not known
for the device.  With the delays of the simulation models (input buffer
0.5 ns, bridge 0.3 ns, ECLKSYNCB 0.6 ns, DELAYF 0.4 ns at code 0), D is
0.5 ns, near the middle of the limits above.  The model eye is 1.883 ns wide
with the model's IDDRX2F window of 0.1 ns on each side.  The capture
testbench sweeps D over 2 UI and one step more in steps of 25 ps on every
lane of both sides (``tb/unit/capture/run.sh eye``), with lane skews drawn
within +/-0.20 ns and the IDDRX2F window set to 0.395 ns on each side, which
gives the eye W of this budget.  Both sides locked with the right stamps at
every point, and every lane sampled within one code of the centre of the
expected run, a whole eye at most 21 ps from its centre (run record of the
capture eye sweep).  The same sweep with the model's own IDDRX2F window
locked at every point as well.

On the board, the DELAYF codes and run lengths cannot be read, because no
register holds them.  A cut eye does not show until bit errors appear.
Every code is watched for 256 bits of each lane, so the run edges lie where
errors occur more often than about once in 256 bits, and rarer errors near
the edges are not seen by the training.

Event link output
-----------------

link_data and link_clk leave through two ODDRX2F cells on the same edge
clock (ECLK1 of bank 2, PLL_CORE CLKOP at 240 MHz) and the same clk_link,
each followed by a DELAYG at code 0 and a true LVDS driver.  Both pins lie on
A/B pairs of DQS group RDQ17 in bank 2 (C18 and D18).  The clock cell sends
1 0 1 0, so every clock edge coincides with a data transition.  This is an
aligned transmit interface, with the clock at 0 degrees of the data eye.
The receiving module samples the data on both clock edges after a delay of
about half a UI (90 degrees of the 240 MHz clock), as the specification
leaves to it (Section 7.3).  The link clock is forwarded, so the receiver
needs no clock recovery and follows any offset of the 25 MHz oscillator.

The figures used are listed below.  The output skew is the example of the
ECP5 and ECP5-5G High-Speed I/O Interface technical note (Section 5.13,
transmit aligned interface at 400 MHz), which refers to the ECP5 and
ECP5-5G Family Data Sheet (External Switching Characteristics) for the
current figures.  It is taken to cover the two DELAYG cells, whose codes are
equal.  The duty cycle is that of the data sheet's PLL output (sysCLOCK PLL
Timing), which was not at hand.  The board figures are rules of this budget.

==========================================  ===========  ===============================
Figure                                      Symbol       Value
==========================================  ===========  ===============================
Unit interval, 480 Mb/s                     UI           2.083 ns
Data transition against the clock edge at   t_DIB,       +/-0.16 ns [A]
the FPGA pins                               t_DIA
Edge clock duty cycle                       -            45 to 55 % [A]
Board skew between the two pairs up to the  t_SK,B       +/-0.05 ns [A]
receiver's pins
Data jitter against the clock from board,   t_J          0.10 ns peak to peak [A]
connector and cable
==========================================  ===========  ===============================

Times are counted from a link_clk edge at the receiver's pins, and the
shortest bit follows from a 45 % duty cycle.  The budget is derived below.

==========================================  ====================================  ==========
Quantity                                    Derivation                            Value
==========================================  ====================================  ==========
Shortest bit                                0.45 x 4.167                          1.875 ns
Data valid from                             t_DIA + t_SK,B + t_J / 2              0.26 ns
                                            = 0.16 + 0.05 + 0.05
Data valid until, shortest bit              1.875 - 0.26                          1.615 ns
Eye at the receiver, shortest bit           1.615 - 0.26                          1.355 ns
Sampling point of the receiver              UI / 2                                1.042 ns
Setup margin at that point                  1.042 - 0.26                          0.78 ns
Hold margin at that point                   1.615 - 1.042                         0.57 ns
==========================================  ====================================  ==========

The receiving module must therefore sample 1.042 ns after every edge of
link_clk, rising and falling, with its setup time and the error of its
delay within 0.78 ns and its hold time and that error within 0.57 ns.  It
must terminate both pairs with 100 ohm and align the bit stream on the
K28.5 comma (specification Section 7.3).

The simulation models give both outputs the same delays, so the simulated
skew is zero.  The testbench's receiver (``tb/link_receiver.v``) samples
0.5 ns after each clock edge, inside the model eye, and checks the protocol,
not this budget.

System clock and oscillator inputs
----------------------------------

sys_clk enters on P3 (LLC_GPLL0T_IN), the dedicated input of PLL_SYS, which
feeds CLKOP back through the clock tree.  osc_clk enters on A19
(URC_GPLL1T_IN), the dedicated input of PLL_CORE, and also drives the sup
clock directly.  The PLL settings are those of the clock plan (PLL settings).

The figures used are listed below.  The frequencies are the
specification's (Section 2.1), which also states the VCO range (Section
2.2).  The PLL figures are those of the ECP5 and ECP5-5G Family Data Sheet
(sysCLOCK PLL Timing), which was not at hand, so the input range, PFD
range, VCO range, input jitter and input duty cycle are assumed and must be
confirmed.  The source figures are requirements on the board's clock
distribution and oscillator.

==========================================  ===================  ===================
Figure                                      sys_clk              osc_clk
==========================================  ===================  ===================
Frequency                                   80 MHz               25 MHz
I/O standard and termination                LVDS25, 100 ohm on   LVCMOS33, none
                                            the die
PLL input frequency range                   8 to 400 MHz [A]     8 to 400 MHz [A]
PLL PFD frequency range                     3.125 to 400 MHz     3.125 to 400 MHz
                                            [A]                  [A]
PLL VCO range                               400 to 800 MHz [A]   400 to 800 MHz [A]
PLL input period jitter accepted            0.2 ns peak to       0.2 ns peak to
                                            peak [A]             peak [A]
PLL input duty cycle accepted               40 to 60 % [A]       40 to 60 % [A]
Source period jitter at the pin             0.1 ns peak to       0.1 ns peak to
                                            peak [A]             peak [A]
Source duty cycle at the pin                45 to 55 % [A]       45 to 55 % [A]
Source stability over an outage             -                    2 ppm [A]
                                                                 (specification
                                                                 Section 9.5)
==========================================  ===================  ===================

The operating points derived from the PLL settings are listed below.

==========================================  ====================================  ==========
Quantity                                    Derivation                            Value
==========================================  ====================================  ==========
PLL_SYS PFD                                 80 MHz / CLKI_DIV 1                   80 MHz
PLL_SYS VCO                                 80 MHz x CLKOP_DIV 8                  640 MHz
PLL_CORE PFD                                25 MHz / CLKI_DIV 5                   5 MHz
PLL_CORE VCO                                240 MHz x CLKOP_DIV 2                 480 MHz
sys_clk frequency always in range for the   9 to 11 monitor edges per 1 us        about 72
clock monitor                               window, one edge per 8 sys cycles     to 88 MHz
Jitter margin at each input                 0.2 - 0.1                             0.1 ns
==========================================  ====================================  ==========

The system clock also samples both ADCs (specification Section 3.1), whose
aperture needs a far cleaner source than the PLL input accepts, so the ADC
sets the sys_clk jitter in practice.  PLL_SYS output jitter and its static
phase offset move the sys edge against the pin edge.  They take from the
sync window (Section 5.3, 9.8 ns wide), from the arc margins of 4.6 and
4.8 ns (clock plan, Write phase and arc) and from the phase detector bins
of 3.125 ns, and none of them is in nextpnr's timing analysis.  The phase
detector also samples on the falling edges of sys and sys90, so the duty
cycle of the PLL outputs moves half of the bin edges.  It is set by the
even output dividers and was not measured.  The jitter of
PLL_CORE reaches the link data and the forwarded clock alike, so it moves the
bit edges but not the data against the clock.  The sup clock runs on the
oscillator pin without a PLL and uses its rising edges only, so its duty
cycle matters only against the minimum pulse width of the clock network.
