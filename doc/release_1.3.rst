==========================================================
PET Readout Chip Prototype: Release 1.3
==========================================================

.. sectnum::

Release 1.3 is commit ebbf792 (ebbf7922a7dd2c7bbcdb4d812fbd2a0c3bae6392)
of the repository.  Its figures come from one
``make full`` from a clean clone of that commit (``runs/full_ebbf792.md``)
and, for the CI time, one ``.ci/run`` from a clean clone of the same commit
(``runs/ci_time.md``).  Later commits add run records, documents and unit
tests (a second reset of one side of the gray FIFO cell, the pulse report
test at three oscillator offsets) and change neither the RTL, the
constraints, the model nor the flow of the release.  VERSION reads
0x00010003.

Changes since release 1.2
=========================

Release 1.3 keeps the design of release 1.2 (``doc/release_1.2.rst``) and
adds the items below.

=============================  ==================================================================
Item                           Change
=============================  ==================================================================
Reset classes                  every domain reset comes from a ``reset_cell``; a forced reset
                               through RESET_CONTROL is asserted at its domain's clock edge,
                               and the sup reset, PLL unlocks, range and frame-lock losses
                               assert asynchronously; classes, latencies and the state after
                               each reset are in the specification (Section 10);
                               ``reset_sync`` left the design
Kept state                     two-step commits for the kept time settings, the
                               CORE_RESET_COUNT clear, library writes and the training count;
                               the handshake bus's held word loads under ``rst_n`` with its
                               request a cycle later, the speed bridge's busy flag is
                               registered before its synchronizer, the ADC SPI pattern request
                               has its own synchronizer and the USB output byte is gated by
                               ``rst_n``
Gray FIFO cell                 gray-only pointers, the slot at the write pointer written every
                               cycle, 15 words in 16 slots; answer and link pushes qualified by
                               the core reset, request pushes by the host reset with the word
                               from host bridge registers without reset; the epoch bit of the
                               register queues removed
Event link                     the /T/ leaves the crossing one link edge after its last word is
                               taken, so a forced link reset cannot cut at the pins a frame
                               that core counts as sent
Reset-domain crossing check    ``flow/rdc_check.py`` lists every reset-domain crossing of the
                               synthesized netlist, checks each against the listing of the
                               clock plan and its protection, and fails on an unlisted
                               crossing, a missing protection or an unparsed input; its
                               self-test fails on planted designs
Models                         Murphi model of the gray FIFO cell at flop level with partial
                               updates inside a reset edge and two resets of each side within
                               a flush; the register-queue model with two core resets; both
                               with their mutants in ``make test``
Tests                          core resets at every cycle around answer pushes and kept writes
                               (unit ``rdc``), a clearing write of CORE_RESET_COUNT at every
                               cycle around an increment, a pulse report in each stage of
                               supervision's pipe at a forced sys reset, planted faults for
                               four checks of the host unit testbench, planted-fault rows in
                               the new logic (24 active rows)
CI                             scenarios paired by what they need (behavioral cells with
                               unknowns in Icarus, or a poison word in Verilator, for resets,
                               library writes and trace reads); planted-fault steps no longer
                               wait for the unit steps and stop at their first failure;
                               ``make full`` runs every short scenario in both pairs
VERSION                        reads 0x00010003
=============================  ==================================================================

Release figures
===============

The release run gave the figures below.

=============================  ==================================================================
Item                           Result
=============================  ==================================================================
Clocks, seeds 1 to 4           every clock met; lowest core 84.81 MHz (53.33), cap_l 144.20
                               and cap_r 135.80 MHz (120), sys 99.14 MHz (80), link 163.59
                               MHz (120), host 93.13 MHz (60), sup 85.98 MHz (25)
Hold, crossings, sites         no hold violation after routing, every routed crossing within
                               its bound, every edge clock cell on its LPF site, every region
                               cell inside its region (one flop moved in by the region repair
                               on seed 2), a bitstream from each seed
TXE# path                      the TXE# check passed on every seed, lowest setup slack 4.288 ns
                               and hold slack 1.165 ns
Reset-domain crossings         the check of the release netlist found every one of 9,228
                               crossing endpoints listed with its protection, 0 findings
Utilization                    37,158 TRELLIS_COMB, 28,831 FF, 317 TRELLIS_RAMW, 127 DP16KD,
                               68 MULT18X18D
Full-length scenarios          all 11 pass in Icarus (FPGA set) and Verilator (behavioral set)
Short scenarios                all 25 pass in Icarus (behavioral set) and Verilator (FPGA set)
Rated load                     252,639 events per second and channel in both simulators,
                               0 rejects, link payload 173.8 Mb/s (171 required); with two
                               layers 258,282 and 177.6
USB rate                       the whole trace in one command at 0.999 bytes per accepted
                               edge with random refusals, in both simulators
Port monitor plants            25 of 25 cases in each simulator, 20 of them planted faults
Models                         12 design runs pass and 29 rule mutants fail as required
Line coverage                  98.2 % (limit 90 %)
Four-state run                 no unknown value on 178 probes; planted X found
Netlist smoke test             35 segments and 65 records equal to the model on the synthesized
                               netlist, no undefined link bit
CI time                        ``.ci/run`` of ebbf792 from a clean clone alone on the machine:
                               91 passed, 0 failed in 16.7 minutes and 217 CPU-minutes
=============================  ==================================================================

Rebuilding
==========

A clean clone of ebbf792 rebuilds every figure with ``make full``, using
the tools named in the README (Yosys 0.69, nextpnr-ecp5 0.11.1, Icarus
Verilog 13, Verilator 5.046) and rumur for the models.  The run took 101
minutes on 15 cores, set by the netlist smoke test (23 minutes of build
and 74 of simulation), beside a few unit tests and two out-of-context runs.
The bitstream of seed 1, the committed seed of ``make pnr``, is the one to
load.  The reset-domain crossing check is a step of ``make test``; for the
release it was also run by hand on the netlist of the release run.

Open items
==========

The known issues list every limit in full.  The target that release 1.3
does not meet is the model check that layer B puts no more records on
library phases 0 and 63 than the reference shape (known issue 28).  The
gray FIFO cell relies on every domain reset lasting at least 15 sup
cycles: a second reset within a flush shorter than about four peer edges
breaks it, as its unit test shows at the link crossing's clocks (known
issue 34).  The reset-domain crossing check looks at one clock edge, and no
simulation shows a partial update inside an edge (known issue 36).  Whether
the silicon ODDRX2F's reset clears the word it is sending is not modelled
(known issue 37).  No bitstream was loaded on a board, the host program's
board transport has not been run, the board interface budgets rest on data
sheet figures marked as assumptions, and the chip RTL has had no
standard-cell synthesis or gate-level timing.
