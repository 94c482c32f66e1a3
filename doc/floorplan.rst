==========================================================
PET Readout Chip Prototype: Floorplan
==========================================================

.. sectnum::

The prototype fills the LFE5U-85F with the two capture units at its left
and right edges, beside the ADC banks, and the chip core, the speed bridge
and the register blocks between them.  Two region constraints hold the
capture units beside their banks.  Every other cell is placed freely by
nextpnr-ecp5.  The figures and the picture below come from seed 1, the
committed seed, of the release run of ebbf792 (``runs/full_ebbf792.md``),
release 1.3.  The register port (``reg_port``) carries a request and an
answer queue between the host and core clocks, and the USB pin logic has
its own ``usb_port`` inside the host bridge.

Device grid
===========

nextpnr numbers the tiles by column (X0 to X126, left to right) and row (Y0
to Y95, top to bottom).  The logic tiles and the rows of hard blocks that
cross the die are listed below.

======================  ======  ============  ==================================
Resource                Sites   Columns       Rows
======================  ======  ============  ==================================
Logic tiles (PLC)       10,455  X2 to X124    Y2 to Y93, except the rows below
EBR (DP16KD)            208     X4 to X120    Y22, Y46, Y70, Y82
sysDSP (MULT18X18D)     156     X4 to X119    Y10, Y34, Y58
Left I/O (banks 7, 6)   -       X0            Y11 to Y92
Right I/O (banks 2, 3)  -       X126          Y11 to Y92
Edge clock cells        -       X0, X126      Y46, Y47
======================  ======  ============  ==================================

ADC A enters at X0 between Y11 and Y50 (banks 7 and 6) and ADC B at X126
between Y11 and Y50 (banks 2 and 3), as the Pin and Bank Plan (Section 2,
Ports) lists.  The USB FIFO uses bank 0 at the top left (X6 to X20, its clock
at X65), and the ADC SPI and LED pins use bank 1 at the top (X76 to X103).
TXE# enters its IOLOGIC at X15/Y0.  The LUTs between it and the nine USB
output registers are placed freely, and ``flow/txe_check.py`` times that
path after routing.

Unit placement
==============

The picture shows the placed cells of seed 1 with one colour per unit of
the specification (Section 1.1, Units).  Each tile is drawn as four quarters,
one per slice, coloured by the unit that owns most of its cells.

.. figure:: ../runs/full_ebbf792_seed1.png

   Seed 1 of the release run of ebbf792 with the capture regions.  1 ADC capture and deskew, 2 speed
   bridge, 3 baseline, trigger and circular buffer, 4 correlation search
   engine, 5 amplitude, quality and event builder, 6 event link
   transmitter, 7 sync, clock monitor and registers, 8 host bridge and
   trace capture, 9 I/O ring, clocks and top level.

The position of each unit on that seed is listed below as the median
column and row of its fabric cells, with the range that holds 80 % of them.
These tables and those of the next two sections were taken from the output
of ``flow/floorplan_report.py`` on the routed design of that seed.
Cells of a flattened netlist are assigned to units through their names,
source files and nets (``flow/units.py``), so a few percent of them land in
a neighbouring unit.

===================================  ======  ==============  ==============
Unit                                 Cells   Column          Row
===================================  ======  ==============  ==============
ADC capture, deskew (both sides)     11,712  X46 (X4-X121)   Y29 (Y13-Y47)
Speed bridge                          2,010  X43 (X32-X57)   Y29 (Y21-Y39)
Baseline, trigger, circular buffer    8,538  X27 (X16-X38)   Y51 (Y33-Y68)
Correlation search engine            13,020  X85 (X48-X105)  Y53 (Y38-Y65)
Amplitude, quality, event builder    10,121  X45 (X19-X76)   Y71 (Y39-Y81)
Event link transmitter                1,829  X72 (X52-X93)   Y15 (Y11-Y21)
Sync, clock monitor, registers       17,092  X64 (X43-X84)   Y51 (Y21-Y85)
Host bridge, trace capture            1,948  X41 (X31-X59)   Y16 (Y6-Y43)
===================================  ======  ==============  ==============

The blocks that the capture data passes and the register port are listed
below by instance.

===================  ======  ================  ==============
Block                Cells   Column            Row
===================  ======  ================  ==============
Capture A            5,078   X9 (X3-X15)       Y27 (Y12-Y44)
Capture B            5,075   X116 (X110-X123)  Y31 (Y16-Y48)
Speed bridge         1,485   X41 (X31-X58)     Y29 (Y21-Y41)
Chip core            31,438  X48 (X20-X98)     Y54 (Y37-Y75)
Register port        1,055   X42 (X36-X49)     Y17 (Y8-Y45)
===================  ======  ================  ==============

Every block is selected by its instance prefix.  Synthesis names some
cells of the register slaves after the register port's bus nets
(``bus_status``, for example), so the prefix also selects them, and their
number changes from one netlist to the next (9,521 cells in the release
run of 6fe5103, 1,055 here).  On this seed the register port lies beside
the host bridge at the top of the die, with its tail reaching the
registers; ``flow/units.py`` assigns most of its cells to the registers.

Distance from capture to core
=============================

The capture data leaves each side through its alignment FIFO in the sys
domain, is recorded by the speed bridge and replayed into the chip core.
The distances between the medians of these blocks on seed 1 are listed
below in tiles (column plus row difference).

=========  ===================  ================
Side       To the speed bridge  To the chip core
=========  ===================  ================
Capture A  34                   66
Capture B  77                   91
=========  ===================  ================

Capture B lies 75 columns from the bridge, more than half the width of
the die, so its sys-side outputs cross most of it.  Every routed crossing of both
sides stays within its bound on all four seeds (``flow/cdc_report.py``).

EBR and multiplier rows
=======================

Seed 1 uses 127 of the 208 EBR and 68 of the 156 MULT18X18D.  The rows in
use and their owners are listed below.

==========  ===  ====  ==========  ====================================================
Block       Row  Used  Columns     Units
==========  ===  ====  ==========  ====================================================
DP16KD      Y22  42    X4-X98      speed bridge, event link, host bridge and trace
DP16KD      Y46  40    X6-X109     speed bridge, circular buffer, search engine, host
                                   bridge and trace
DP16KD      Y70  34    X13-X118    circular buffer, search engine, event builder
DP16KD      Y82  11    X37-X114    search engine, event builder
MULT18X18D  Y34  16    X36-X118    search engine, event builder
MULT18X18D  Y58  52    X4-X119     search engine
==========  ===  ====  ==========  ====================================================

Row Y10 of sysDSP blocks is unused on this seed.  The EBR and multiplier
placement is left to the placer, which moves them from seed to seed.

Region constraints
==================

The regions in use are listed below.  ``flow/pnr.sh`` applies them by
default through ``flow/regions.py`` from ``constraints/pet_proto_regions.tsv``,
and an empty ``PNR_REGIONS`` places without them.  A region
holds the flip-flops of its capture clock, the flip-flops named by their
driver under the capture instance, and the logic that feeds only those
flip-flops.  Other cells may also be placed inside a region.

=========  ==============  =========  ======  =====
Region     Columns         Rows       Cells   LUTs
=========  ==============  =========  ======  =====
capture_a  X2 to X17       Y8 to Y53  5,214   3,394
capture_b  X109 to X124    Y8 to Y53  5,215   3,395
=========  ==============  =========  ======  =====

With the regions, the lowest capture figure of seeds 1 to 4 rose from
127.44 to 136.31 MHz and the lowest core figure fell from 72.16 to 70.72
MHz, every clock still meeting its constraint (``runs/floorplan_regions.md``).
On the four seeds of the release run of ebbf792 the lowest capture figure
is 135.80 MHz (cap_r, seed 3) and the lowest core figure 84.81 MHz (seed
4), every clock meeting its constraint (``runs/full_ebbf792.md``).
``flow/regions_check.py`` fails a routed design in which a constrained cell
lies outside its region.

nextpnr-ecp5's static placer does not always keep a constrained cell in its
region: on seed 1 of 26b6589 it left one capture A flop, the first stage of
the training's fault-flag synchronizer, at X18/Y25, one column outside
(``runs/pnr_26b6589.md``).  Before routing, ``flow/regions_fix.py``
(``--pre-route`` of ``flow/pnr.sh``) moves each such flop to the nearest
free site of its region whose slice stays legal, and prints the move, which
the region check repeats.  It moves only a flop whose data enters on the
slice's M input; any other escaped cell is tied to its slice partner and
stops the run.  In the release run of ebbf792 it moved one capture B flop
of the alignment FIFO (``sample_90``) from X108/Y32 to X109/Y35 on seed 2,
and nothing on the other seeds.  The repair was not tried on the ``reg_port`` region below,
whose escapes were never examined cell by cell.

A region that held ``reg_port`` in the middle of its slaves raised the
lowest core figure from 72.16 to 78.20 MHz, but nextpnr left 2 to 12 of its
192 cells outside it on every seed, so it is not used
(``runs/floorplan_regions.md``).
