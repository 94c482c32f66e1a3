==========================================================
PET Readout Chip Prototype: Release 1.1
==========================================================

.. sectnum::

Release 1.1 is commit afda471 (afda471e19bbe27946aade37abc5870b5b7c0bb0)
of the repository.  Its figures come from one ``make full`` from a clean
clone of that commit (``runs/full_afda471.md``).  Later commits add a host
unit test case, run records, documents and longer time limits of the CI
steps; none of them changes the RTL, the constraints or the flow of the
release.  VERSION reads 0x00010001.

Changes since release 1.0
=========================

Release 1.1 keeps the design of release 1.0 (``doc/release_1.0.rst``) and
adds the items below.

=============================  ==================================================================
Item                           Change
=============================  ==================================================================
Command time-out               the host bridge ends a command whose bytes stop for
                               COMMAND_TIMEOUT host cycles with OE# low (2^24, 279.6 ms) with a
                               TIMED_OUT trailer (status 0x05), so a program stopped inside a
                               command no longer leaves the bridge waiting for the rest
Host program                   ``petctl`` drains, waits 1.05 times the time-out and drains again
                               when it starts and after an answer it cannot decode
CORE_RESET_COUNT               counter at 0x0030 of every core reset, kept through a core reset,
                               so a PLL_CORE unlock is seen after the core runs again
Tests                          time-out cases of the host unit testbench, one of them at 2^24
                               cycles; scenario ``host_resync``; program resynchronization tests
CI                             every scenario in Icarus with the behavioral cells and in
                               Verilator with the FPGA cells; the mutation step takes its
                               unchanged unit runs from their own steps
=============================  ==================================================================

Release figures
===============

The release run gave the figures below.

=============================  ==================================================================
Item                           Result
=============================  ==================================================================
Clocks, seeds 1 to 4           every clock met; lowest core 76.87 MHz (53.33), cap_l 138.83
                               and cap_r 138.50 MHz (120), sys 98.42 MHz (80), link 180.67 MHz
                               (120), host 149.10 MHz (60), sup 87.59 MHz (25)
Hold, crossings, sites         no hold violation after routing, every routed crossing within
                               its bound, every edge clock cell on its LPF site, every region
                               cell inside its region with none moved, a bitstream from each
                               seed
Utilization                    36,777 TRELLIS_COMB, 28,582 FF, 127 DP16KD, 68 MULT18X18D
Full-length scenarios          all 11 pass in Icarus (FPGA set) and Verilator (behavioral set)
Rated load                     252,570 events per second and channel, 0 rejects, link payload
                               173.7 Mb/s (171 required); with two layers 259,388 and 178.5
Line coverage                  98.1 % (limit 90 %)
Four-state run                 no unknown value on 149 probes; planted X found
Netlist smoke test             35 segments and 42 records equal to the model on the synthesized
                               netlist, no undefined link bit
=============================  ==================================================================

Rebuilding
==========

A clean clone of afda471 rebuilds every figure with ``make full``, using
the tools named in the README (Yosys 0.69, nextpnr-ecp5 0.11.1, Icarus
Verilog 13, Verilator 5.046).  The run took 148 minutes on 15 cores, set by the
netlist smoke test (58 minutes of build and 78 of simulation), beside a
``make test`` for its first hour and another later.  The bitstream of seed 1, the committed
seed of ``make pnr``, is the one to load.

Open items
==========

The known issues list every limit in full.  The target that release 1.1
does not meet is the model check that layer B puts no more records on
library phases 0 and 63 than the reference shape (known issue 28).  No
bitstream was loaded on a board, the host program's resynchronization ran
in simulation only, the board interface budgets rest on data sheet figures
marked as assumptions, and the chip RTL has had no standard-cell synthesis
or gate-level timing.  The floorplan document describes seed 1 of release
1.0 and was not redone for this release.
