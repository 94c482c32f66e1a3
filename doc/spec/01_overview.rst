Design
======

The prototype runs the readout chip's RTL on an LFE5U-85F-8BG381 (speed grade
8, CABGA381).  Two octal 12-bit ADCs replace the chip's analog front end.
They sample at 80 MHz from the detector-wide synchronous clock.  ADC A is
captured on the left edge of the die and ADC B on the right edge.  Both sides
are put on one sample grid and stamped with the 80 MHz time counter.  A speed
bridge records 2,048-sample segments of all 16 channels into double buffers
and replays them into the chip core at 53.33 MHz, so two-thirds of the input
is processed.  The core finds pulses, runs an exhaustive least-squares phase
search over 64 reference shapes on four correlation engines, builds one
64-bit record per pulse and sends the records in CRC-protected 8b/10b frames
on one LVDS pair at 480 Mb/s with a forwarded clock.  The host reaches the
registers and the trace memory through a 60 MHz USB FIFO bridge.

The chip RTL (``rtl/chip``) is written once for silicon and prototype.  The
prototype shell (``rtl/proto``) holds ADC capture, the speed bridge, the host
bridge, the PLLs and the I/O cells.  The chip sees the shell through the
segment port (Section 5.4), the register port (Section 8.3) and the link
symbol port (Section 7.4).  Memories, clock gates and clock dividers of the
chip are instances of wrapper cells (Section 1.2).

Figures marked [A] in this document are assumed properties of parts outside
the FPGA (ADC, clock distribution, USB bridge, board).  They are collected in
the external interface budgets of ``doc/interface.rst``.

Units
-----

The units, their clock domains and their estimated sizes are listed below.
The LUT, EBR and multiplier figures are the requirement's estimates and are
neither padded nor cut; measured figures are kept in ``runs/``.

=====================================  =====  ======  ====  ======  ======================
Unit                                   Count  LUT4    EBR   MULT18  Domains
=====================================  =====  ======  ====  ======  ======================
ADC capture, deskew                    2      2,400   0     0       cap_l, cap_r, sys
Speed bridge                           16     4,000   64    0       sys, core
Baseline, trigger, circular buffer     16     14,400  16    16      core
Correlation search engine              4      14,000  32    64      core
Amplitude, quality, event builder      1      5,000   8     8       core
Event link transmitter                 1      1,500   4     0       core, link
Sync, clock monitor, registers         1      2,500   0     0       sys, sup, core
Host bridge, trace capture             1      5,500   16    0       host, core
Total                                         49,300  140   88
=====================================  =====  ======  ====  ======  ======================

The device has 83,640 LUT4, 208 EBR, 156 MULT18X18D and four PLLs.

Wrapper cells
-------------

The chip RTL instantiates memories, clock gates and clock dividers only
through the cells below.  The FPGA set (``lib/fpga``) and the behavioral set
(``lib/behav``) have identical ports; a file list selects one.  The chip RTL
contains no ``ifdef``, no target-dependent ``generate`` and no vendor
primitive.

=====================  ==================================  ======================================  ==========================================
Cell                   Ports                               FPGA set                                Behavioral set
=====================  ==================================  ======================================  ==========================================
cell_sram_2p           write port, registered read port    DP16KD, PDPW16KD or distributed RAM     read data unknown until 1.2 ns after the
                       (one or two clocks)                 by inference (``STYLE``)                edge, unknown on a same-address collision
cell_sram_1p           one read-or-write port              DP16KD by inference                     as above
cell_clock_gate        clk, enable, test_enable,           clock passes, ``gated_enable`` is the   latch-based gate, ``gated_enable`` tied 1
                       gated_clk, gated_enable             flop clock enable
cell_clock_divider     clk, rst_n, divided_clk,            input clock with a one-in-N enable      real divided clock, enable tied 1
                       divided_enable
=====================  ==================================  ======================================  ==========================================

Logic behind a gate or divider is clocked by ``gated_clk`` (``divided_clk``)
and enabled by ``gated_enable`` (``divided_enable``), so both sets give the
same cycle behavior.  Read data of ``cell_sram_2p`` is valid in the cycle
after the read enable.  The chip never reads an address in the cycle in which
it writes it.  A user that guarantees this sets ``COLLISION_FREE`` of
``cell_sram_2p``, and the FPGA set then leaves out the logic that synthesis
otherwise adds to return the old word on such a collision.  The sample window
(Section 14) sets it; the chip RTL leaves it at 0.
