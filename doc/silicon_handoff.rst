==============================================================
PET Readout Chip Prototype: Silicon Hand-off of the Chip RTL
==============================================================

.. sectnum::

The chip RTL (``pet_chip``) is written once for the prototype and for
silicon.  It holds the chip core, the event link transmitter, trace capture,
the register port, the time base and supervision.  The prototype shell
around it (ADC capture, speed bridge, host bridge, PLLs and I/O cells) stays
with the FPGA and is not handed off.  In silicon the segment port is driven
by the chip's ADC interface at 80 MHz with a continuous stream, so samples
fill every core cycle (specification Section 5.4).  This document lists the
files, the resets and the state they keep, the cells that the silicon
library must supply, the rules that keep the RTL free of the FPGA, and the
model and vectors that a silicon testbench can reuse.

Chip top
========

The port groups of ``pet_chip`` are listed below.  Their signals are given
in the unit interfaces and the sections named.

================================  =============  ===============================================
Group                             Domain         Defined in
================================  =============  ===============================================
Clocks and power-on reset         -              specification Sections 2.1 and 10
Supervision levels (PLL locks,    asynchronous   specification Section 9.1
frame locks, host clock toggle)
Domain resets                     sup to each    specification Section 10
Time base (sync register, time)   sys            specification Section 4
Seal, drop and mask               sys, sup       specification Sections 5.2 and 9.6
Segment port                      core           specification Section 5.4
Link symbol port                  link           specification Section 7.4
Register queues                   host, core     specification Section 8.3
Register bus to the shell         core           unit interfaces, Register bus
Status (recording, segment drop,  core           unit interfaces, link_tx and timebase and
link sending, any flag)                          supervisor
================================  =============  ===============================================

The power-on reset is an input.  On the prototype it comes from a counter
in the shell that relies on the flop values loaded at configuration, so a
silicon power-on reset cell must drive it.  The chip RTL itself holds no
initial values.

Supervision takes a loss of frame lock from the fall of ``frame_lock_a`` and
``frame_lock_b`` alone, so these inputs must fall when the clock of the ADC
interface stops.  On the prototype the shell's capture clock check clears
them while a side's bit clock is out of range (specification, Section 3.8),
and the silicon ADC interface must do the same.

Files
=====

The chip is compiled from the two file lists below, read with
``flow/filelist.sh chip behav_lib``, which fails on a missing file.  The
FPGA wrapper set (``flow/files_fpga_lib.f``) has identical ports and belongs
to the prototype.

============================  ===================================================  =====
File list                     Contents                                             Files
============================  ===================================================  =====
``flow/files_chip.f``         crossing and reset cells (``rtl/common``)            4
                              chip core, event link, registers and trace, time     26
                              base and supervision, chip top (``rtl/chip``)
``flow/files_behav_lib.f``    behavioral wrapper cells (``lib/behav``)             4
============================  ===================================================  =====

The crossing and reset cells are ``cdc_sync2`` (two-flop level
synchronizer), ``reset_cell`` (domain reset, Section 3),
``cdc_handshake_bus`` and ``cdc_gray_fifo``.  Their synchronizer flops are
ordinary RTL flops.  The silicon flow must keep each pair adjacent with no
logic between them and apply its own metastability rule, which was not done
here.  The clock crossings are listed in the clock and reset plan (Clock
crossings).

``reg_port`` holds the two register queues, each a ``cdc_gray_fifo`` of 16
slots that holds 15 words (requests 50 bits, answers 35 bits).  Their storage
is a register array that the FPGA maps to distributed RAM and a standard-cell
flow builds from 1,360 flops.  The slot at the write pointer is written in
every cycle, and the spare slot is never read (specification Section 2.5).
A word is written in the source clock and read without a register in the
destination clock two synchronizer stages after its pointer step, so the
silicon flow must hold the array's write-to-read path below one source
period, as the gray pointers.  The queue sides take these resets:
the request queue host reset and core reset, the answer queue kept core
reset and host reset (specification Section 8.3).  The host side of the
queues (command tag and core-reset view) is in the prototype's
``host_bridge``, so a silicon host interface must follow the same rules.

The engines and the event builder form their products with the Verilog
multiply operator.  The FPGA maps them to 66 MULT18X18D (64 in the
engines, 2 in the event builder, run record of commit b993655), and a
standard-cell synthesis builds them from logic.

Resets and kept state
=====================

Each domain reset is the output of a ``reset_cell`` in ``supervisor``, a
register on the domain's own clock.  The cell takes two request levels from
sup.  The asynchronous request clears the domain at once and needs no clock.
The synchronous request passes two synchronizer flops and then clears the
cell's release chain at a clock edge.  Release passes the same two flops in
both cases.  A reset that can come with a stopped or failing clock, such as
a PLL unlock, is asserted asynchronously.  A reset forced through
RESET_CONTROL while its clock runs (sys, cap_l, cap_r, core and link) is
asserted synchronously.  The host, sys monitor and kept core resets are
asserted asynchronously only.  Specification Section 10 gives the causes,
the latencies and the state after each reset.

The chip state that a core reset leaves alone, but that takes a write from
logic the core reset clears, is listed below with its protection.

===============================  =================  ==================================================
State                            Reset              Protection
===============================  =================  ==================================================
SYNC_NEXT_TIME, SYNC_LOG2P,      kept core          two-step commit in ``sup_regs``
CAL_LOG2, BOUND_LOG2
CORE_RESET_COUNT clear           kept core          two-step commit in ``sup_regs``
Library memories, write mirror   none, kept core    two-step commit in ``core_library``, the rest of
and blank-slot flags                                the write on the kept core reset
Answer queue write pointer and   none               gray pointer only, slot written in every cycle,
slots                                               push qualified by the core reset
===============================  =================  ==================================================

A two-step commit stages the write's data and address in registers without
reset and its strobe in a flop on the kept core reset.  One cycle later a
single commit flop on the kept core reset takes the staged strobe and the
core reset output as data, and the setting or memory is written from the
staged values when that flop is set.  A core reset that reaches the staging
edge holds the commit off, and one that reaches the commit edge leaves only
that flop to settle, so the write is whole or absent.  A committed setting
takes effect in the second core cycle after its register bus cycle, a
library write passes its read-modify-write after the commit, and
``reg_port`` queues the write's answer only after the commit edge.

The protection rests on the structure of the netlist, so the silicon flow
must keep it as listed below.

* Each commit flop stays one flop, with no duplication, and no retiming
  moves logic across the staging and commit registers.
* The gray pointers of ``cdc_gray_fifo`` stay registers in gray code with no
  binary copy, and the array gains no write enable from the push.
* The paths from a reset cell's output flop to the commit flops and to the
  ``wr_en`` qualifier of the answer queue are timed as ordinary paths in the
  domain's clock.  The clear pins and the data inputs that take a domain
  reset are driven from the same reset cell output, through buffers only.
* The request and release flops of the reset cell follow the metastability
  rule of the synchronizer pairs (Section 2).

The reset-domain crossings of the design are listed and checked on the FPGA
netlist (clock and reset plan, Reset-domain crossings).  The check reads
the ECP5 flop modes, so a silicon netlist needs a check of its own.

Wrapper cells
=============

Memories, clock gates and clock dividers enter the chip only through the
wrapper cells of specification Section 1.2.  The behavioral set models them
with the port timing of a memory compiler's macros.

Instances
---------

The chip instantiates ``cell_sram_2p`` 64 times and no other wrapper cell.
The instances are listed below, found in the elaborated ``pet_chip`` with
the cells kept as black boxes (Yosys 0.69, commit 04f5857), with the offset
history and the wider sample queue of the two-layer RTL (afc7e40) added.
Every instance writes and reads on the core clock.

==========================================  =====  ==========  =======  ============  =============
Instance                                    Count  Words       Bits     ``STYLE``     Use
==========================================  =====  ==========  =======  ============  =============
``engine[e].unit.bank[b].memory``           32     512         36       block         library of
                                                                                      the engines
``library_write.mirror[m].memory``          8      512         36       block         library write
                                                                                      mirror
``channel[c].unit.window_buffer``           16     1,024       13       block         circular
                                                                                      buffers
``dispatch.admit_history``                  1      1,024       5        block         admission
``dispatch.event_queue.memory``             1      512         65       block         event queue
``dispatch.group_queue.memory``             1      32          235      distributed   sample queue
``offset_history``                          1      16          16       distributed   layer offsets
``builder.order_queue.memory``              1      32          65       distributed   event builder
``builder.output_queue.memory``             1      32          72       distributed   event builder
``u_link_tx.u_fifo.u_mem``                  1      1,024       72       block         link FIFO
``u_trace_capture.u_mem``                   1      4,096       72       block         trace memory
Total                                       64                                        1,369,472 bits
==========================================  =====  ==========  =======  ============  =============

``STYLE`` selects the FPGA resource only.  The behavioral cell ignores it,
and the silicon flow chooses a macro or flops for each instance.

Memory port timing
------------------

The port timing that the behavioral ``cell_sram_2p`` carries is listed
below.  The chip was verified with it, and a memory macro must meet it.

========================================  ======================================================
Property                                  Behavioral cell
========================================  ======================================================
Write port                                ``wr_en``, ``wr_addr`` and ``wr_data`` taken at the
                                          rising edge of ``wr_clk``
Read port                                 ``rd_en`` and ``rd_addr`` taken at the rising edge of
                                          ``rd_clk``
Read latency                              data used in the cycle after the read enable
Old read data held after the edge         0.1 ns, unknown from then to the access time
New read data valid after the edge        1.2 ns (access time)
Read data between reads                   kept until the next read enable
Read and write of one address at one      unknown read data
edge
Clocks                                    two ports, one clock for every instance of the chip
========================================  ======================================================

The chip never reads an address in the cycle in which it writes it
(specification Section 1.2), and a breach would make the read data unknown
in the behavioral runs.  The access time and hold are seen only by flops on
another clock or edge, so the RTL runs do not test the access time against
the logic behind the memory.  With the core
at 80 MHz in silicon, a 12.5 ns cycle holds the access time, the logic
after the read data and the setup of the next flop.  The setup and hold of
the macro's inputs and that logic path are left to the silicon timing run,
which was not done.

Clock gates and dividers
------------------------

``cell_clock_gate`` and ``cell_clock_divider`` are present in both sets with
identical ports but are not instantiated by the chip, so the chip places no
timing requirement on them.  The behavioral gate latches ``enable`` or
``test_enable`` while the clock is low and passes the clock while the latch
holds 1, as an integrated clock gate of a standard-cell library does.  A
later use needs the enable settled before the rising clock edge.  The
behavioral divider is a divided clock, high for the first half of each
period.  ``cell_sram_1p`` is in both sets and unused as well.

Target independence
===================

The chip RTL must compile unchanged for silicon.  The rules below are
enforced by ``flow/chip_rules.sh``, CI step ``chip-rules``.

=====================================================  ====================================================
Rule                                                   How it is checked
=====================================================  ====================================================
No ``ifdef``, ``ifndef``, ``elsif`` or ``undef``       text of every file of ``rtl/chip`` and
                                                       ``rtl/common``, comments and strings removed
No identifier tied to a target (TARGET, FPGA, ASIC,    text of every file of ``rtl/chip`` and
SILICON, VENDOR, ECP5, LATTICE, XILINX, INTEL,         ``rtl/common``
ALTERA, SIMULATION, SYNTHESIS, TECHNOLOGY, PLATFORM)
No ECP5 primitive instantiated                         names read from the ECP5 cell library of the
                                                       Yosys installation, matched in every file of
                                                       ``rtl/chip`` and ``rtl/common``
Both wrapper sets hold the same files, modules,        module headers of ``lib/fpga`` and ``lib/behav``
parameters and ports
``pet_chip`` elaborates with the chip files, the       Verilator lint, once with each wrapper set
crossing cells and one wrapper set alone
=====================================================  ====================================================

The check is seen to fail on its own test inputs (``tests/cases/chip_rules``)
in CI step ``flow-selftest``: an ``ifdef``, a DP16KD instance, a generate
named for a target, an ``ifdef`` in a copy of ``cdc_sync2.v`` and a wrapper
cell with a changed port.  On the worktree of commit 04f5857, when the text
rules still read ``rtl/chip`` alone, it reported 26 chip files, 4 wrapper
cells per set and 0 violations.

Model and vectors
=================

The bit-exact model ``petmodel`` (``model``, specification Section 13) is
built with ``make -C model``.  It writes the reference library and the
stimulus, computes the expected records and checks a received link bit
stream, and its output is bit-identical on every machine.  The parts that a
silicon testbench can reuse are listed below.

==================================  ========================================================================
Part                                Use
==================================  ========================================================================
``petmodel library``                reference library slot, shipped as ``tests/cases/library_slot.hex`` and
                                    compared with a fresh one in CI step ``library``
``petmodel stimulus``, ``process``  seeded samples of all 16 channels and the records and markers the core
                                    must produce for them
``petmodel encode``, ``check``      the expected link bit stream, and the check of a received stream
                                    against the model (one bit per character, 64 per line)
``tests/cases/core``                14 cases of the core unit testbench, each a stimulus line, register
                                    writes and segment or stream directives
``tb/unit/core``                    ``case.py`` turns a case into register commands and model inputs,
                                    and ``tb_chip_core.v`` drives ``chip_core`` at its segment and
                                    register ports and compares records and counters with the model
``tb/unit/link``,                   unit testbenches of the link transmitter, the supervisor and time base,
``tb/unit/supervisor``,             and the handshake bus, on chip and crossing files with the behavioral
``tb/unit/handshake``               memory cell where a memory is used
``tb/unit/rdc``                     core resets at every cycle around answer pushes, kept-setting writes,
                                    the CORE_RESET_COUNT clear and library writes, on ``reg_port``,
                                    ``sup_regs`` and ``chip_core``; a second reset of either side of the
                                    gray FIFO cell at the clocks of its three users
==================================  ========================================================================

The vectors are not stored.  ``tb/unit/core/run.sh CASE`` builds the model
and writes them into ``build/core/unit/NAME`` (``stimulus.hex``,
``library.hex``, ``half.hex``, ``flat.hex``, ``commands.txt``,
``config.txt`` and the expected ``expected.txt`` and
``counters_model.txt``), then runs the testbench in Icarus with the
behavioral memory cell.  The case ``basic`` passed this way on the worktree
of commit 04f5857 with 175 records and 2 markers equal to the model.

The top-level scenarios (``tests/cases/top``) drive the FPGA shell at the
board pins, so only their host scripts and checkers carry over to a silicon
testbench.

Not done
========

The chip RTL has been verified in RTL simulation and implemented on the
FPGA only.  The items below were not done and are left to the silicon flow.

* No standard-cell synthesis and no memory macro selection.
* No gate-level timing, so no clock period, crossing delay or memory access
  time has been checked against a silicon library.
* No scan insertion, test mode or memory test.  ``test_enable`` of the clock
  gate is the only test port, and it is unused.
* No power figures.
* No silicon clock plan.  The frequencies used are the prototype's, except
  that the core runs at 80 MHz in silicon.
* No gate-level simulation on a silicon netlist.  The only netlist run is
  that of the FPGA netlist (``netlist_smoke``).
* No reset-domain crossing check on a silicon netlist.
