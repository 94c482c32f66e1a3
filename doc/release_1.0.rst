==========================================================
PET Readout Chip Prototype: Release 1.0
==========================================================

.. sectnum::

Release 1.0 is commit 500e7e4 (500e7e4fe0c726ef0a859554d4243577fd5f035e)
of the repository.  Its figures come from one ``make full`` from a clean
clone of that commit (``runs/full_500e7e4.md``).  Later commits add run
records, documents and a model study tool whose options are off in every
compared record; none of them changes the RTL, the constraints or the
flow of the release.

Contents
========

The release holds the design, its checks and its documents, as listed
below.

=============================  ==================================================================
Part                           Content
=============================  ==================================================================
Chip RTL                       16 channels with baseline, trigger, circular buffer, four
                               correlation search engines, amplitude, quality and event
                               builder; two crystal layers with a library slot and a phase
                               offset each (LIB_SLOT, LAYER_SELECT, LAYER_OFFSET); CRC-framed
                               8b/10b event link, trace capture, register port, time base
                               and supervision
Prototype shell                capture of two octal ADCs over 36 LVDS pairs with training over
                               both eyes, speed bridge at two thirds of the silicon rate,
                               USB FIFO host bridge at 60 MB/s to and 30 MB/s from the FPGA,
                               ADC SPI, PLLs and I/O ring on the LFE5U-85F-8BG381
Constraints                    board LPF and the two capture regions, with the region repair
                               before routing
Model and libraries            bit-exact model ``petmodel`` with its library generator for
                               peaking times of 3.5 to 5.5 samples
Testbench                      top-level testbench at the pins with board models, unit
                               testbenches and the scenarios of ``tests/cases/top``
Host program                   ``petctl`` over pyftdi on the board, or a pipe to the
                               testbench
Documents                      the hand-off documents of ``doc/handoff.rst``
=============================  ==================================================================

Release figures
===============

The release run gave the figures below.

=============================  ==================================================================
Item                           Result
=============================  ==================================================================
Clocks, seeds 1 to 4           every clock met; lowest core 75.18 MHz (53.33), cap_l 148.39
                               and cap_r 132.07 MHz (120), sys 95.27 MHz (80), link 170.24 MHz
                               (120), host 159.90 MHz (60), sup 85.08 MHz (25)
Hold, crossings, sites         no hold violation after routing, every routed crossing within
                               its bound, every edge clock cell on its LPF site, every region
                               cell inside its region, a bitstream from each seed
Utilization                    36,396 TRELLIS_COMB, 28,523 FF, 127 DP16KD, 68 MULT18X18D
Full-length scenarios          all 11 pass in Icarus (FPGA set) and Verilator (behavioral set)
Rated load                     252,570 events per second and channel, 0 rejects, link payload
                               173.7 Mb/s (171 required); with two layers 259,388 and 178.5
Line coverage                  98.1 % (limit 90 %)
Four-state run                 no unknown value on 148 probes; planted X found
Netlist smoke test             35 segments and 42 records equal to the model on the synthesized
                               netlist, no undefined link bit
Repeatability                  the netlist and every routed design equal those of earlier
                               runs of the same sources byte for byte
=============================  ==================================================================

Rebuilding
==========

A clean clone of 500e7e4 rebuilds every figure with ``make full``, using
the tools named in the README (Yosys 0.69, nextpnr-ecp5 0.11.1, Icarus
Verilog 13, Verilator 5.046).  The run took 123 minutes on 15 cores, set
by the netlist smoke test (28 minutes of build and 89 of simulation).
The bitstream of seed 1, the committed seed of ``make pnr``, is the one to
load.

Open items
==========

The known issues list every limit in full.  The target that release 1.0
does not meet is the model check that layer B puts no more records on
library phases 0 and 63 than the reference shape (known issue 28).  No
bitstream was loaded on a board, the board interface budgets rest on data
sheet figures marked as assumptions, and the chip RTL has had no
standard-cell synthesis or gate-level timing.
