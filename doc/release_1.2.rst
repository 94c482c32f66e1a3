==========================================================
PET Readout Chip Prototype: Release 1.2
==========================================================

.. sectnum::

Release 1.2 is commit 6fe5103 (6fe510321e465f2c8da1baafb6a728307228e0ed)
of the repository.  Its figures come from one ``make full`` from a clean
clone of that commit (``runs/full_6fe5103.md``).  Later commits add run records and documents
and change neither the RTL, the constraints nor the flow of the release.
VERSION reads 0x00010002.

Changes since release 1.1
=========================

Release 1.2 keeps the design of release 1.1 (``doc/release_1.1.rst``) and
adds the items below.

=============================  ==================================================================
Item                           Change
=============================  ==================================================================
USB transmit at full rate      ``usb_port`` moves one byte per host cycle in both directions;
                               TXE# passes its 120-tap input delay and one LUT into the WR# and
                               eight data output registers, and ``flow/txe_check.py`` times that
                               path after routing on every seed
Register queues                ``reg_port`` carries a 16-deep request queue and a 16-deep answer
                               queue between the host and core clocks and performs one access
                               every three core cycles, so register streams, library writes and
                               trace reads run at the USB rate; a failing word drops the rest of
                               its command by tag, and the host side counts outstanding words
Queue rules                    the failure state clears while the request queue flushes, the
                               request queue waits for the answer queue's host side to leave its
                               flush and stay out of it for 14 host cycles, and its write enable
                               waits in the same way
Supervision                    a pulse report in flight when a forced sys reset is decided no
                               longer sets the time VALID in supervision alone (``sup_time``)
Model                          Murphi model of the queued register crossing, four design runs
                               and ten rule mutants
Tests                          host unit cases at the pins for rates, refusals, resets inside
                               bursts and the review cases H3 to H5, the flush testbench,
                               top-level rate floors, 14 port monitor checks of the queues with
                               their plants, planted faults F027 to F030, CORE_RESET_COUNT
                               saturation, the time-out window under refusals and BL of ACT
                               entries against the model
Host program                   ``host_program`` waits 10.5 sync periods after its
                               resynchronization, and ``trace dump`` reads the whole trace in one
                               command
=============================  ==================================================================

Release figures
===============

The release run gave the figures below.

=============================  ==================================================================
Item                           Result
=============================  ==================================================================
Clocks, seeds 1 to 4           every clock met; lowest core 85.67 MHz (53.33), cap_l 138.35
                               and cap_r 150.42 MHz (120), sys 102.21 MHz (80), link 161.68
                               MHz (120), host 104.29 MHz (60), sup 84.59 MHz (25)
Hold, crossings, sites         no hold violation after routing, every routed crossing within
                               its bound, every edge clock cell on its LPF site, every region
                               cell inside its region with none moved, a bitstream from each
                               seed
TXE# path                      the TXE# check passed on every seed, lowest setup slack 4.481 ns
                               and hold slack 1.237 ns
Utilization                    37,193 TRELLIS_COMB, 28,694 FF, 317 TRELLIS_RAMW, 127 DP16KD,
                               68 MULT18X18D
Full-length scenarios          all 11 pass in Icarus (FPGA set) and Verilator (behavioral set)
Rated load                     252,732 (Icarus) and 252,755 (Verilator) events per second and
                               channel, 0 rejects, link payload 173.9 Mb/s (171 required);
                               with two layers 258,927 and 178.1
USB rate                       the whole trace in one command at 0.999 bytes per accepted
                               edge with random refusals, in both simulators
Port monitor plants            25 of 25 cases in each simulator, 20 of them planted faults
Line coverage                  97.8 % (limit 90 %)
Four-state run                 no unknown value on 167 probes; planted X found
Netlist smoke test             35 segments and 62 records equal to the model on the synthesized
                               netlist, no undefined link bit
=============================  ==================================================================

Rebuilding
==========

A clean clone of 6fe5103 rebuilds every figure with ``make full``, using
the tools named in the README (Yosys 0.69, nextpnr-ecp5 0.11.1, Icarus
Verilog 13, Verilator 5.046).  The run took 148 minutes on 15 cores, set by
the netlist smoke test (59 minutes of build and 73 of simulation), beside
the netlist run of another ``make full`` and, for its first hour, a
``make test``.  The bitstream of seed 1, the committed seed of ``make pnr``,
is the one to load.  The Murphi model of
the register queues runs with ``make model`` and is not part of
``make full``.

Open items
==========

The known issues list every limit in full.  The target that release 1.2
does not meet is the model check that layer B puts no more records on
library phases 0 and 63 than the reference shape (known issue 28), and the
CI time of ``make test`` exceeds the twenty minutes aimed at (known issue
22).  No bitstream was loaded on a board, the host program's board
transport has not been run, the board interface budgets rest on data sheet
figures marked as assumptions, and the chip RTL has had no standard-cell
synthesis or gate-level timing.
