==========================================================
PET Readout Chip Prototype: Known Issues and Limits
==========================================================

.. sectnum::

Each section below gives in full one known issue or limit of the prototype,
its cause and what covers it.  The README lists them in short under the
same numbers.

Hold analysis
=============

Hold is checked only by nextpnr-ecp5's own analysis after routing
(``flow/hold_check.sh``), with its clock-tree delays; it has not been
compared with the vendor's timing tools, which are out of scope.

Core and capture clock limits
=============================

The core clock is limited by the register bus read from ``reg_port``'s
address through the slave decode (about 11 to 15 ns of routing), and the
capture clocks by the training state logic (about ten LUT levels).  The
lowest capture figure of the routed seeds is cap_l at 124.4 MHz (seed 4 of
4cc242f), 3.7 % above its clock; at 8930765 it is cap_l at 127.44 MHz (seed
4), where 6c81bdc gave 140.75 MHz on the same seed with the same RTL and
constraints.  Those 6c81bdc figures cannot be rebuilt: its sources give the
netlist of 8930765 byte for byte, and that netlist gives 72.16 and 127.44
MHz on every rerun of seed 4 (``runs/synth_repeat.md``).  With the capture
regions of ``constraints/pet_proto_regions.tsv``, on the same netlist, the
lowest capture figure over seeds 1 to 4 rose to 136.31 MHz and the lowest
core figure fell to 70.72 MHz (``runs/floorplan_regions.md``).  A region
for ``reg_port`` raised the lowest core figure to 78.20 MHz, but nextpnr
left 2 to 12 of its 192 cells outside it, so it is not used.  nextpnr's
static placer honours regions only in legalisation and refinement.  In the
release run of 6fe5103 the lowest figures of seeds 1 to 4 are core 85.67
MHz, on seed 4 along the ``reg_port`` read path with 83 % routing, and
cap_l 138.35 MHz (``runs/full_6fe5103.md``).  In the release run of
ebbf792 they are core 84.81 MHz, on seed 4 from ``reg_port``'s bus address
through the slave decode with 83 % routing, and cap_r 135.80 MHz
(``runs/full_ebbf792.md``).

Unit sizes against the estimates
================================

ADC capture takes 7,090 LUT4 for both sides against the estimate of 2,400,
and the sync, clock monitor and registers row 12,767 against 2,500, in the
release run of ebbf792 (``runs/full_ebbf792.md``).  In an earlier count of
6,444 and 12,255, 7,809 of that row were the core's counters and register
block, which the unit table attributes to it.  The estimates are the requirement's and were not
used to cut the design.  The per-unit counts come from a second synthesis
with the hierarchy kept, and the unit colours of the placement picture are
assigned partly through nets.

Alignment cut
=============

The arc of the alignment cut rests on the simulation models' delays and the
routed crossing delays; it has not been measured on a board.

Edge clock cell placement
=========================

The edge clock cells (ECLKBRIDGECS, ECLKSYNCB, CLKDIVF) are not placed by a
constraint that nextpnr acts on.  Three ways were tried on the I/O ring with
nextpnr-ecp5 0.11.1: BEL attributes in the netlist (run 7 of
``runs/ioring.md``), LOCATE statements in the LPF (run 9), and the order in
which the packer meets the cells (run 1).  The packer overwrites the first
two and places the cells by the bridge side and its packing order. The board
LPF now locates all eight cells, and ``flow/io_cells_check.py`` fails every
pack (CI step ``pack``, commit 5cc9704) in which a cell is off its LPF site.
Only the link clock depends on the packing order, and the other order stops
the pack, so a netlist change cannot move an edge clock unseen.

Board interface figures and the USB rate
========================================

The USB FIFO and SPI budgets and the on-chip LVDS termination rest on data
sheet figures marked [A] in ``doc/pinout.rst``, which could not be confirmed
against the data sheets here; nothing has been measured on a board.  The
same holds for the ADC lane, event link and clock input budgets of that
document, whose DELAYF step, IDDRX2F window, PLL input jitter and duty
figures are assumed.  The FPGA moves one USB byte per host cycle in both
directions.  The TXE# path into the nine output registers is checked on
every routed seed (``flow/txe_check.py``) against a budget whose clock-tree
insertion, 2.40 ns at most and 0.70 of that at least, is derived from the
data sheet's input register hold time, because nextpnr-ecp5 routes the
primary clock without delay.  The input buffers of usb_clk and TXE# are not
in its model, and the input delay tap is taken as 25 ps at both ends.  The
registered copy of TXE# for the host bridge's own bookkeeping is a fabric
flip-flop, a tenth load of the TXE# net, because nextpnr-ecp5 packs an
IOLOGIC input register only as the single load of its delay.  A stream of
trailers for unknown command codes moves 0.605 bytes per cycle, because each
needs a turn of the bus, and no target covers it.  The 16,384 words of the
whole trace read in ``full_usb_rate`` are not compared; its entries are read
again one by one and checked (``runs/usb_rate.md``).

Core rules outside the model
============================

Two core rules are not in the bit-exact model because they depend on timing:
requests are rejected while the event builder's output queue is full, and an
event whose window expires before its grant is dropped and counted
(OVERRUN_COUNT).  A stop of more than about 34,000 samples also loses
markers, counted in MARKERS_LOST.  ``petmodel check --counts`` accounts for
those records and markers with the counters, but compares the records of the
affected segments only as an ordered subset of the model's, so admission
decisions there are unchecked.  That no record is dropped with a lost marker
rests on an argument, checked only through the REQUEST_COUNT identity.

Domain resets and the port monitor
==================================

The ``reset_*`` scenarios reset each domain alone at the pins in
mid-traffic, short and long: capture A, capture B and link for 2 cycles, 64
sup cycles and 2,400 cycles (``full_reset_long_cap_r`` for the long capture
B reset), core for 2 to 2,000 cycles, host for 2 and 300 cycles and at five
points inside a command (``reset_host_command``), and sup for 2 and 500
oscillator cycles (``full_reset_long_sup``).  A sys reset is applied only
through RESET_CONTROL, because the specification enters it only by the mask
handshake.  ``tb/tb_reset_ports.v`` checks in every cycle that the port
behind a sys, link or capture reset takes no transfer while it is on, that
the sys CONTROL bus takes the transfer waiting at the release at the first
sys edge, and that the value it takes equals the core register.
``reset_sys_arm`` holds a sys reset past the supervisor's release until the
host's SYNC_ARM request rises, so that reset is longer than the supervisor
makes it, and requires the arm at the second sys edge, the earliest for a
RESET_DROPS bus.  The monitor counts every release and first transfer and
reports each release that ends otherwise (Specification, Section 10.2).  A
sys release without a CONTROL transfer in 4,096 sys cycles fails unless core
was in reset, and a link release fails when core wrote after the flush and
nothing was read.  The first link read must fall on edge 23 or later, 7 to 9
link edges after core's first write, and by edge 33 when a frame waited as
the flush ended.  This bound is derived from the RTL; the CI scenarios reach
only its lower end (edge 23 after the long link resets of ``losses`` and
``link_hold``), and the later edges of short resets appear only in
``full_reset_each_short``.  Every check of the monitor is seen to fail on a
planted fault (``runs/port_monitor_plants.md``).  Ten fail in the CI step
``tb-selftest`` in runs from power-up, one of them after a two-cycle link
reset, and each such run must show no other failure.  The checks of the
first link read after core's write need frames waiting in core, so they fail
in ``make full`` only (``flow/plants.sh``, steps ``full-plants-icarus-fpga``
and ``full-plants-verilator-behav``), in the scenarios of
``tests/cases/plants``, which take about four minutes each in Icarus.  These
are the lower bound, both sides of the 7-to-9-edge window, edge 33, the
4,096-cycle window and the overdue read at the end of a run.  The
lower-bound plant reads at edge 22, so it needs core's first write at edge
15 or earlier.  It tries the 300- and 301-cycle link resets of
``tests/cases/plants`` first and otherwise every length from 296 to 307
cycles, because the write edge moves with the phase of the release and
with any change of the register accesses before it.  In the run of 44eb023
it took 297 cycles in Verilator, and in the release runs of 6fe5103 and
ebbf792 the 301-cycle reset placed the write at edge 15 in both
simulators, so the other lengths were not run there.  The count of releases is failed by
changing the monitor's own count, because no design fault reaches it.  The
count of symbols that the crossing accepts in a link reset starts again
whenever the crossing is ready during the flush, so a crossing that stays
ready through the flush is not caught by that check.  A capture release is
watched until its next reset or the end of the run and only reported, and
the first alignment FIFO write after a retraining is not compared with an
earliest cycle. The register access after a capture or link release goes to
a core register, because no register lies behind those resets.  A host reset
can move one USB byte at its first edge, because the strobe registers of the
pins have no reset; the byte is discarded with the cut command (interface
specification, Host reset).  The core side of the link crossing accepts up
to three symbols after a link reset starts, which the flush discards.

The monitor checks both register queues with 14 further checks.  Of their
13 plants, 5 force design signals and 8 change only the monitor's own copy
of a signal, because the same fault in the design derails the host script
before the monitor sees it.  The command tag rule, the spacing of three core
cycles between accesses and a request that is never taken without a flush
are not monitored.

Rated load
==========

``full_rated`` drives 275,000 pulses per second per channel, because a pulse
that lands on a disarmed channel gives no event; 252,732 (Icarus) and
252,755 (Verilator) events per second per channel were admitted in the
release run of 6fe5103 (``runs/full_6fe5103.md``), and 252,639 in both in
the release run of ebbf792 (``runs/full_ebbf792.md``).  The link carried symbols inside frames 74 % of
the time, against the 54 % of Section 12 for full frames, because frames
held about 1.4 records.

Coverage scope
==============

Line coverage counts the top-level scenarios and the host unit testbench,
because the other unit testbenches run in Icarus, which records no coverage.

Fine time at low amplitude and at clipping
==========================================

With 3 counts of noise the model's fine time at 200 counts keeps an S-shaped
bias over the fine phase of up to 0.51 ns per phase bin (mean 0.018 ns).  A
pulse above 3,695 counts on a baseline of 400 clips at 4,095 and its fine
time comes out 2.8 ns early on average.

Handshake bus reset
===================

A handshake bus built with RESET_DROPS drops every transfer pending at the
start of a destination reset and every request whose first synchronizer
flop takes it at an earlier edge of the reset.  A request taken at the
release edge is delivered three edges later, after the reset, with status 0
(Specification, Section 10).  The unit sweep ``tb_handshake_arrival`` places
a request on every edge from six before a reset of 2, 3, 5 or 17 edges to
four after its release, and three planted bus faults fail it
(``runs/reset_drops.md``).  Metastability near the release edge is not
simulated.  The source may sample ``src_reset`` metastably when a
destination reset races the acknowledge; both values are then true.

SIWU# and status LEDs
=====================

The USB SIWU# output is checked high at the pin at every host clock edge of
every scenario (``tb/siwu_monitor.v``), and a planted low cycle fails in the
CI step ``tb-selftest``.  The status LEDs are checked at the pins only in
``smoke`` (time valid, recording, link sending) and ``disturbances`` (any
sticky flag, set and cleared).

Power-on reset
==============

The power-on reset comes from a counter that relies on the flop values
loaded at configuration.

Speed-bridge liveness
=====================

The speed-bridge liveness runs are limited to two losses or resets; no
pipeline model was written, because every ownership decision is taken and
applied on one clock edge.

Holdover
========

In holdover, a noise pulse that falls within the error bound of a multiple
of P would be loaded.

Simulator differences
=====================

The lane skews come from the testbench's own generator and are the same in
both simulators, each -1, -1/2, 0, 1/2 or 1 times ``+lane_skew`` (0.2 ns by
default), so that lanes share time steps (``runs/ci_timesteps.md``).  The
USB host model's hold-off, the ADC frame errors and the random bit of an
IDDRX2F setup or hold violation use ``$random(seed)``, which gives other
numbers in Verilator than in Icarus, and a run of one scenario still differs
between the two simulators by a few nanoseconds (a link reset of the plant
scenarios starts 13 ns apart).

Library slots of the reset configuration
========================================

Library slots 0 and 1 read as zero from power-up until the host writes them,
and keep their contents across core resets (Section 6.9).  The core unit
cases ``blank_slots`` and ``reset_slots`` and the scenario ``layers_reset``
cover both.  The unit testbench applies the power-on reset only at the
start of a run.  ``layers_reset`` makes its PLL_CORE unlock with a 4 %
oscillator step of 0.5 us, and the PLL model restarts its outputs with a
phase jump, so the run needs ``--cut-frames``.

Planted faults
==============

Each planted fault whose line moves must be redrawn
(``tests/mutation/draw.py --redraw``), committed and run again.  Capture
rows run a short set of three capture simulations (``tb/unit/capture/run.sh
short``), so a capture fault that only the drift, relock or other sweep
tests would show is not caught in the step.  No row lies in files that only
the top level reaches (``pet_chip.v``, ``pet_proto_top.v``, ``cdc_sync2.v``,
``usb_io.v``), because a top-level row and its unchanged copy would add
about 480 s to the step, or in the crossing bounds table, which is read only
on routed designs.  F029 and F030 (receive room of ``usb_port``) survived
``smoke`` as drawn, and ``smoke`` then gained two commands back to back, the
second waiting in the receive buffer, which catches both.  No row can be
drawn in ``flow/txe_check.py``, because ``draw.py`` has no operator for
Python files; its self-test plants a long route and a removed delay.  The guard at 24 queued groups is reached only in the core
case ``marker_loss``, and a change of its level is caught only by the
testbench's probe on the guard, because the output queue rule rejects the
same requests at the ports.

Marker loss
===========

Markers are lost, and MARKERS_LOST counts them, only in ``full_link_hold``,
which holds the link in reset for 3,200 us (256,000 ADC sample periods) and
then refuses link FIFO writes for 3,200 us. Its segments of 64 samples open
every 160 samples, so the core replayed 102,400 samples in each hold and
lost 604 and 1,481 markers (``runs/link_hold_1705765.md``).  That split
comes from the received marker times, not from a counter.  The CI scenario
``link_hold`` holds the link for 100 and 300 us, which rejects and counts
records but loses no marker.

Frames aborted ahead of the pins
================================

A link reset can abort a frame whose /S/ has not reached the pins, because
the framer works ahead of the wire (Section 7.5).  The checker passes over
such records only at a break in the stream and only within RECORDS_ABORTED
(``--aborted``, Section 13.4.1), and only ``full_reset_each_long`` gives it
that count; ``losses``, ``full_reset_each_short`` and ``full_reset_sup``
would report such a record as missing.  A reset that cuts a frame on the
wire is taken as a cut frame also where the symbol grid survives it (commit
3b61d09); before, such a frame was discarded as a link error, which failed
the Icarus run of ``full_reset_each_short`` in ``make full`` of 4cc242f and
55763d3.

CI duration
===========

Most top-level scenarios need 400 to 800 us of simulated time.  The longest
CI scenarios, ``losses`` (1,290 us) and ``link_hold`` (1,040 us), spend most
of theirs in five capture retrainings and in the link holds.  Four changes
shortened ``make test``: Verilator builds at -O3 (6a160cb), the first sync
pulse of six scenarios moved from 512 us to 102.4 us or just after both
frame locks with the longest scenarios started first
(``runs/ci_startup.md``, 12 to 26 % less simulated time), the mutation step
and the testbench plant runs started right after the model build (c6af043),
and fewer time steps in the testbench (``runs/ci_timesteps.md``, 301f7b1),
which halved the Verilator runs.  On a clean clone alone on the machine,
``make test`` took 27.1 minutes and 352 CPU-minutes at c6af043, 18.5 minutes
and 259 CPU-minutes at 12882ed, and 20.2 minutes and 272 CPU-minutes at
deae827, whose lane skews take five levels in Verilator too.  Icarus now
gives the longest steps, because its run time is spent in the interpreter
and not in time steps, and the longest, ``icarus-fpga-losses``, took 877 to
900 s, above the six minutes asked of a CI step.  The twenty minutes aimed
at were met at 12882ed and missed by 0.2 minutes at deae827.

At 4c548ca, with twelve more steps (the two-layer, host program and USB
rate scenarios among them), ``make test`` took 20.1 minutes and 277
CPU-minutes alone on the machine, 0.1 minute above the twenty aimed at, and
its longest step, ``icarus-fpga-losses``, took 706 s
(``runs/ci_release_work.md``).  It took 20.4 minutes at 9afc3c5 and, with
the same RTL and test set, 23.4 minutes and 316 CPU-minutes at 59d494b,
again alone on the machine.  The Icarus steps took between 4 % less and
16 % more time than at 9afc3c5 (``icarus-fpga-losses`` 742 and 804 s), the
Verilator steps 5 to 96 % more, and the step times add up to 321 against
277 minutes.  Only the region self-test changed between the two, so the
machine ran slower, but why the Verilator steps slowed most was not traced.

The CI run of 0b70f8a on record failed after 1,562 s, because the mutation
step's core check on an unchanged copy ran past its 600 s limit while the
``unit-core`` step took 670 s.  The mutation step now takes its unchanged
unit runs from their own steps, and the unit limits are 2,700 s.  With the
command time-out tests (the host unit's cut at 2^24 cycles and
``host_resync`` in two pairs), ``make test`` has 82 steps.  It took 34.7
minutes at 09d704d beside two other simulations, 66.9 minutes and 405
CPU-minutes at afda471 beside a ``make full``, and 31.3 minutes and 364
CPU-minutes at e3b9b57 beside the last hour of that ``make full``.
Alone on the machine it took 19.4 minutes and 271 CPU-minutes at 9dba6a1,
with ``unit-core`` at 416 s and the longest step, ``icarus-behav-losses``,
at 576 s, and 23.4 minutes and 319 CPU-minutes at b29c8c7, whose changes
from 9dba6a1 are in the README and this list only.  The machine's speed
varies from run to run, so the twenty minutes are met on a fast run only.

The full-rate host port adds the scenario ``usb_rate_no_refusals`` in two
pairs and the TXE# self-test, so ``make test`` has 85 steps.  At 76f2517 it
passed 85 of 85 in 27.2 minutes and 306 CPU-minutes, alone on the machine
but for the end of one floorplan report, and at 30eeff1 in 52.3 minutes
beside a ``make full``.  At 6fe5103 it passed 85 of 85 in 60.7 minutes and
360 CPU-minutes beside two ``make full`` runs, and at 5229eef, with the same
tests, in 34.2 minutes and 355 CPU-minutes alone on the machine, with the
mutation step at 921 s and ``icarus-behav-losses`` at 696 s against 707 s
and 580 s at 76f2517.  The flush testbench of the host unit tests adds to
both the ``unit-host`` step and the mutation step's host runs.  The 306 CPU-minutes of 76f2517
spread over 15 cores take at least 20.4 minutes, so the twenty minutes
aimed at are not met without removing work.

For release 1.3 each top-level scenario runs in one simulator and cell pair
chosen by what it needs, with ``smoke`` in all four and every scenario in
both pairs in ``make full``, and each planted fault is a step of its own
(``runs/ci_time.md``).  Measured with ``JOBS=6`` on a shared machine the
changed set took 211 CPU-minutes.  With the Murphi models, the reset-domain
crossing check, the unit test ``rdc`` and the new host and supervisor tests
added, ``make test`` at d1c3193 passed 90 steps with one listed miss in 26.4
minutes and 342 CPU-minutes, alone on the machine, against the twenty aimed
at.  The longest step, ``icarus-behav-losses``, took 1,062 s, and the CPU
time alone needs 22.8 minutes on 15 cores.

The planted-fault rows whose check is the host unit or a top-level run then
stopped at their first failure, and the handshake reset testbench got a
5 ms watchdog.  ``make test`` at ebbf792 passed 91 of 91 in 16.7 minutes and
217 CPU-minutes alone on the machine, within the twenty aimed at.  Its
critical path is ``model-build`` and ``icarus-behav-losses`` (784 s), 14.1
minutes, and the step times over 15 cores take at least 14.2 minutes.  What
stays open is the margin: the machine's speed has varied by up to a fifth
between runs of the same set, and a run beside other work takes far longer
(52 to 67 minutes beside a ``make full``).

The sample window adds ``unit-window`` and eleven scenario runs, among them
``verilator-fpga-window_rate`` (847 CPU-s) and
``verilator-fpga-window_rate_no_refusals`` (680 CPU-s).  ``make test`` at
59080ff passed 114 of 114 in 41.7 minutes and 340 CPU-minutes beside an
implementation run and full-length simulations.  340 CPU-minutes over 15
cores cannot end below 23 minutes, so the aim is expected to be missed
alone as well.  That expectation was wrong: the 340 CPU-minutes were
inflated by the load.  ``make test`` at 8c5e3b5, with the window and the
capture clock check, passed 117 steps with one listed miss in 19.3 minutes
and 192 CPU-minutes alone on the machine, within the twenty aimed at but
with less than a minute in hand, so the margin stays open.

Netlist run
===========

The netlist run has no pad delays, because synthesis maps the I/O buffers to
TRELLIS_IO, whose model has none.  It checks no capture stamps, domain
resets or sync latency, because the netlist keeps too few names for those
probes.  Its Icarus build took 2,520 s and the simulation 6,477 s in ``make
full`` of 8930765, so it runs outside CI.

Register-map scenarios
======================

``regmap`` reads the per-channel arrays only at both ends during its held
core reset; ``regmap_reset`` reads and writes every entry. ``regmap_timed``
shows counter saturation on four counters preloaded by ``force`` in the RTL
runs only.  SEGMENTS_RECORDED and RECORDS_SENT start one below the limit,
but REQUEST_COUNT[7] and FRAME_LOSS_COUNT A start at it, so they show
holding at the limit, not counting up to it. ``regmap_timed`` ends while
capture A is still retraining after its frame errors, and the relock is left
to ``disturbances`` and ``losses``. At power-up ``regmap`` reads only word 3
of the trace memory entries, because words 0 to 2 of an entry never written
are unknown. ADC_SPI_COMMAND is left to ``adc_config``, because its writes
start SPI transfers.  A SEG_LENGTH write while recording is tested only in
``config_change`` (64 to 128 and back to 64 samples, no reset near the
writes).  A segment that opens within 400 ns after such a write may take
either length, because the specification gives no bound on the crossing to
sys.  The three register-map scenarios check every replayed segment against
SEG_LENGTH.  A segment without a seen open fails the run, and one opened in
a core reset must have the length sent before it (Section 10).
``regmap_reset`` holds a core reset from the end of a replay to open such a
segment.  A segment cut by a core reset after its marker was sent is not
logged, so a scenario with ``seg_lengths`` fails when a reset cuts a
replay.  The testbench plants that miss an open or take the wrong length
run by hand only (``runs/reset_drops.md``).

Sync input window
=================

The sync input window (``doc/pinout.rst``, Section 5.3) rests on the data
sheet's input register figures for a primary clock, 0 ns setup and 2.7 ns
hold [A], because figures for a register clocked through PLL_SYS were not at
hand.  The model of the sync input register takes X on a violation, which
Verilator turns into 0, so a pulse outside the window is always lost in
simulation, while a device may take it a cycle early or late.  A pulse edge
exactly on the sys edge is refused by the testbench, because a Verilator run
with an earlier version of the model stopped processing events there and the
cause was not found.  The check is set only on the sync input register in
the RTL runs; the netlist run has neither the check nor the sync monitor.

Trace checks
============

Every trace dump is compared entry for entry with the trace capture rules
applied to the inputs of ``trace_capture`` (request and reject masks,
engines busy, BL, link FIFO writes, TRACE_CONTROL writes), which
``tb/trace_probe.v`` logs in every core cycle of the RTL runs.  The request
and reject masks of every ACT entry are also compared with the model's
admission, and BL with the model's BL within a window of L + 1 samples after
the entry's last request, where L is the number of cycles the entry waited,
because BL reaches trace capture two cycles ahead of the masks and the model
has no cycle timing (``runs/trace_backlog.md``).  The window can pass an
error equal to the model's BL one or two samples later, most likely at light
load.  Engines busy, the cycle counts and the ACT entries written only for a
change of the engines-busy set are checked only against the design's own
inputs.  The netlist run logs no inputs.  A condition entry with earlier
entries kept in a wrapped memory is tested only in ``full_trace_middle``, in
``make full``.  Kind 2 is tested only with a burst on top of the rated load
(``trace_reject_reset``), because at the rated load alone no request is
rejected.  The checker writes the entry of the cycle in which TRACE_CONTROL
stops the trace, as the RTL does, which the specification does not settle.

Written-value checks
====================

``flow/scenario_check.py`` checks every written value against the allowed
values of its register (interface specification, Register map, and Section
6.1 for the THRESHOLD levels), and an out-of-range value passes only on a
word whose ``expect_status`` is REFUSED, RESET or UNMAPPED.  Bits outside
the fields are not checked, nor are refusals that depend on state (commit
pending, library slot in use, SPI busy) or the coefficients of a ``library``
command.  ``library`` commands made while recording are not compared with
the configuration file; they reach the checker through the load log
(``loads.txt``).  For the host program the check reads the program's own
transcript, so a program that logs other values than it writes would pass
it, while the link check against the model would still fail.

Layer B phase edges and quality
===============================

With its own library and offset 48, the layer B shape (peaking time 5.25
samples) puts 576 of 16,384 pulses on library phases 0 and 63 without
noise, against 464 for the reference shape, and 1,086 against 846 with 3
counts of noise, where its bias is 0.182 ns against 0.132 ns
(``runs/model_two_layers.md``).  Three attempts were measured in the
model (``runs/model_layer_b_edges.md``).  No offset from 40 to 56 meets the
check.  A refit at m - 1 or m + 1 when the fit lands on an end phase cuts
layer B's end records at 1,000 counts with noise from 1,086 to 566 and its
RMS error from 0.171 to 0.090 ns, and a peak taken from a three-sample sum
with its own offset halves them, but neither, alone or together, meets the
check at every point.  With noise, 70 to 88 % of layer B's end records have
an m one sample off its noise-free value.  Without noise, 512 of 16,384
starts lie nearest phases 0 and 63 for either shape, and the comparison is
decided by fit errors of 1/16 to 3/16 phase at the end-phase boundaries
(the reference puts 464 records there).  Neither rule is in the RTL.  The
model test that asks for no more records on those phases than the
reference stays in ``tests/model/test_layers.py`` as an expected failure.  Quality can differ
from the least-squares residual by up to 92 (layer A) and 125 (layer B) at
3,695 counts, because the norms of the library phases are not exactly 2^18.

Host program
============

The host program's board transport assumes an FT232H, or channel A of an
FT2232H, in synchronous 245 FIFO mode, and has not been run on a board.
Its decoded text is checked by its unit tests only; the top-level checks
compare raw counter values, trace words and written values
(``runs/host_program.md``).  The host bridge is reset only at power-up and
while usb_clk is missing before it first runs.  A command cut part way is
ended by the command time-out with TIMED_OUT, and the program resynchronizes
when it starts and after an answer it cannot decode.  Its resynchronization
takes about 0.31 s on the board and has been run in simulation only, where
its quiet time is 10 us instead of 10 ms.  ``trace dump`` reads every written
entry in one command, but ``host_program`` reads only 34 to 39 entries, so a
wrapped trace has not been read through the program at the top level.

Board user guide
================

The board user guide marks the ECP5 supply levels, power-on reset, ramp
rates, the JTAG cable and the FT232H clocking as assumptions, because the
data sheets were not at hand, and no command of the guide was run on a
board.  FLAGS and every counter except CORE_RESET_COUNT are cleared by a
core reset, so a PLL_CORE unlock leaves no sticky flag; it shows as a step of
CORE_RESET_COUNT, CONFIG_STATE 0, RECORD_ENABLE clear and marker flag bit 6.

Capture eyes
============

Training accepts both eyes of the deskew pattern, and the frame lane's eye
sets the write phase.  For a frame-lane offset D outside -1.54 to 2.63 ns
(pin plan, Section 5.4) the write phase moves by 2 UI (4.17 ns).  D is
0.5 ns with the simulation models and unknown for the device.  Near either
limit, two trainings of one board can choose different eyes, which was not
simulated.  A whole eye fits the DELAYF range at every D only for a step of
26.6 ps or more; at the assumed 25 ps a cut eye is sampled up to 60 ps from
its centre.  The eye sweep (``tb/unit/capture/run.sh eye``, about 57
CPU-minutes) runs in ``make full`` only and widens the IDDRX2F window of the
model to the budget's eye (``runs/capture_eye.md``).

Region escapes
==============

On seed 1 of 26b6589, nextpnr placed one of the 5,206 constrained cells of
capture A, a synchronizer flop of the training's fault flag, at X18/Y25,
one column outside its region and alone in its slice, so the region check
failed on that seed while every clock was met (``runs/pnr_26b6589.md``).
Why the static placer left it there was not traced.  ``flow/regions_fix.py``
now moves such a flop into its region before routing, and seed 1 then
passed the region check with every clock met (``runs/pnr_regions_fix.md``).
In the release run of ebbf792 it moved one capture B flop of the alignment
FIFO on seed 2, one column back into its region, and that seed met every
clock (``runs/full_ebbf792.md``).  The repair moves only flops whose data enters on the slice's M input; any
other escaped cell stops the run, so a seed can still fail on an escape of
another kind.  A ``reg_port`` region was dropped for escapes of 2 to 12 of
192 cells, which were not examined against the repair.

Command time-out
================

The command time-out ends a command 2^24 host cycles (279.6 ms) after its
last byte, counting only cycles with OE# low.  A byte that moves after the
time-out is decoded as a command code, so a host that pauses that long
inside a command loses it and gets BAD_COMMAND trailers for the rest.  The
host unit testbench checks the trailer window at COMMAND_TIMEOUT = 256 with
and without random refusals in both directions; a refusal of TXE# delays
only the first byte moved, not the first WR# low, so that byte can move
after the window.  It runs one cut at the bitstream value in Verilator
(about five minutes), and the top-level testbench builds the design with
8,192.  CORE_RESET_COUNT is tested at its top by writing it near the limit
(``runs/core_reset_saturation.md``), and the unit test ``rdc`` places a
clearing write at every cycle around a counted reset, 25 of them in the
cycle of the increment, which leaves the count at 1.  That test drives the
reset into ``sup_regs`` for one cycle, which the chip never gives, because
in the chip the count steps while the core reset is held and the clear is
not committed in that time.  The increments from zero up to the written
value are not tested.
``host_program`` arms its first sync pulse 134.6 us (10.5 sync periods)
before it, after the program's resynchronization (``runs/host_program.md``).

Register queues
===============

The register queues and the link crossing use one gray FIFO cell.  Both of
its pointers are held in gray code alone, the slot at the write pointer is
written in every cycle, and one slot stays spare, so a queue holds 15 words
in 16 slots.  The answer push is qualified by the core ``rst_n`` and the
request push by ``host_rst_n``, and the request word comes from host bridge
registers without reset, so a reset at a push edge leaves the pointer at its
old or new value with a whole word in the slot.  The Murphi model of the
cell (``runs/rdc_model.md``) takes each flop and synchronizer stage, lets a
reset inside an edge update each dependent bit or not, and passes with two
resets of each side within one flush at the clock ratios of the three users;
eight mutants of the new rules fail.  The register-queue model passes with
two core resets and with two host resets and two core resets, and the epoch
bit was removed because every configuration passes without it and no run
with it ever decided on it.

The model's cell has 4 slots and 3-bit pointers, assumes that a metastable
bit settles before its next sample and never resets the answer queue's kept
write side alone.  A second reset of one side shorter than about four edges
of the peer clock, within a flush, lets that side leave the flush on the
peer's old acknowledge; the cell is not changed, and the supervisor unit
test requires every domain reset to last at least 15 sup cycles (the link
reset's shortest, 625 ns, against 16 for core).  The cell unit test
``tb_fifo_second_reset`` shows the fault at the link crossing's clocks
(second link-side resets of 1 and 2 link cycles fail 19 of 120 trials) and
passes 600 ns second resets of either side for all three users.  With the
answer and request queue clocks, and for the write side at every clock
tried, no short second reset failed in sweeps by hand, so the write side's
case rests on the model alone.  The link crossing's write
data comes from framer registers that the core reset clears, so an
asynchronous core reset at a push edge can publish a mixed symbol that the
link side sends before it sees the flush; the frame is aborted by that reset
and the receiver's CRC rejects it.  The host side sees a core reset through
three flops and the answer pointer through two, and a pointer bit that
settles late can take that lead away, so the host may answer RESET for an
access that was performed.  No test tells the ``host_rst_n`` term of the
request push apart, because the host reset has no synchronous assertion, and
the host unit case ``push_reset`` covers fixed-address writes only.  A word
answered RESET may have been written before the reset (9 of 12 cut writes in
the host unit case H4), and a request that the core takes in the three core
cycles before it sees a host reset's flush is performed and its answer
discarded.


Time after a forced sys reset
=============================

The release run of e70a973 failed ``full_reset_each_long`` in Verilator with
the behavioral set, which had passed at release 1.1.  After its sys reset
through RESET_CONTROL, STATUS read the time VALID but the recorder's time
valid stayed low, so recording never resumed.  A pulse report was in the
second stage of supervision's pipe in the cycle in which the forced reset
was decided.  Taken in HOLDOVER, it set the time VALID and raised a late
load that the reset then undid, and no later report could reload the time
because supervision no longer waited for one.  The faster register
accesses moved the forced reset to that cycle.  The second stage is now
gated by the running sys as the first is (``sup_time``), and the scenario
passes in both simulators in the runs of 44eb023 and 6fe5103
(``runs/full_44eb023.md``, ``runs/full_6fe5103.md``).  The supervisor unit
test ``tb_report_reset`` places the report at the pipe's input, in stage 1
and in stage 2 in the cycle in which a forced sys reset is decided, 40 resets
at each of three oscillator offsets (+35, -35 and 0 ppm), and fails on a
copy with the fix reverted at each of them (``runs/tests_rdc.md``).  It
covers forced sys resets only, and CI runs the reverted copy at +35 ppm
alone.


Reset-domain crossings
======================

Forced resets are asserted at their own clock edge and every other cause
asynchronously (specification Section 10).  Every register, RAM write port
and pointer that a reset leaves alone but that depends on a register another
reset clears is listed in the clock plan with its protection, and
``flow/rdc_check.py`` checks the list against the synthesized netlist in
every ``make test``.  The check looks at one clock edge: it does not show
that a commit flop sets exactly one cycle after its strobe, that staged data
or a slot has settled before the write, that a flush always follows the
reset, or that a value listed as unused or rewritten is written again before
it is read after the release.  Synthesis drops the RTL name of about a third
of the flops, which the check names by their instance and always block, so a
row can cover a neighbouring register.  Block RAM read addresses are not
endpoints, distributed RAM reads and multipliers are opaque, and pins are
outside the check.  The reset cells are found by instance name, and the sup
reset is taken as asserting only from configuration.

Zero-delay simulation shows no partial update, so the unit test ``rdc``
shows only whole-cycle faults, and it drives the core reset into
``reg_port`` and ``sup_regs`` directly, without the reset cell.  The
handshake bus's one-edge delay of ``req`` after the held load is shown by
its source-reset testbench, whose partial load is planted by the testbench.
The recorder descriptors rest on a logic argument about which buffers can be
written at a reset edge.  The USB output byte is gated by ``rst_n``, but a
mixed byte with WR# low would be possible again if the host reset were ever
asserted on a host clock loss.  A forced sys reset that meets a stopped
system clock asserts only when the range monitor sees the loss, up to two
1 us windows later, and then turns asynchronous.  The handshake unit
testbenches use a two-edge copy of the old reset synchronizer, because the
reset cell gives no reset shorter than about four edges.


Link hold after the reset classes
=================================

``link_hold`` in Verilator with the behavioral set failed in the CI run of
5529054: a forced link reset cut one frame at the pins, the checker found
193 records against RECORDS_SENT 194, and RECORDS_ABORTED stayed 0.  The
forced link reset asserts at a link edge since the reset classes.  At the
edge at which the ODDRX2F took the last word of a /T/, the link side had
already removed the /T/ from the crossing, so core counted the frame as
sent, while the cell's RST cleared the word before the edge clock moved it
on.  The /T/ now leaves the crossing one link edge later (Specification,
Section 7; design review row 61), and ``link_hold`` passes in Verilator and
Icarus with the behavioral set.

What stays open:

- The ODDRX2F model clears only the word that it has taken and not yet
  moved to the edge-clock side, half a link cycle.  Whether the silicon's
  RST also clears the word being sent is not modelled.  If it does, a forced
  link reset one edge after the /T/ leaves the crossing can still cut a
  frame that core counts as sent.  An output-cell reset that asserts two
  link edges after the link reset and releases with it would close this on
  any cell, but the reset-domain crossing check has no signature for a reset
  built from logic, and it was not done.
- A link reset of the asynchronous class (PLL_CORE unlock, sup) that falls
  in the second half of the link cycle after the output cell takes the last
  word of a /T/ leaves the frame whole at the pins and counts its records in
  RECORDS_ABORTED.  Before the change the window was the first half of that
  cycle, with the frame cut and counted as sent.  No scenario has hit it.

Sample window
=============

The sample window (Specification, Section 14) and the host program's model
check are new in this work, and the points below stay open.

- No board run.  The host check has run against the top-level testbench
  through the USB model and against a stand-in window in the host unit
  tests, never against a board's USB bridge.
- The host check trusts the model configuration file given on its command
  line for the library contents, because the library window reads zero.  It
  places rejects by laying the model's request samples onto the trace's ACT
  entries in order; a placement that is not unique, or an ACT entry that
  waits past the next marker, fails the check rather than passing it, and a
  stray rejected request next to the placed run is not seen.
- A stop of playback is taken by the memory read, two cycles ahead of the
  port, so a write of 0 while the port shows a segment's last two samples
  lets the next segment out in full.  The specification states this rule.
- The protocol model holds the window only in bounded runs (one event, or
  two core or sys resets without losses), and the two counterexamples that
  it found (a core reset that cuts a take with a buffer still seen offered,
  and a sys reset that loses a sealed segment before its drop is counted)
  have no directed RTL test; the top-level reset scenarios of playback cover
  such resets at the times they happen to fall.
- The window added the core clock's worst path on one seed: from reg_port's
  rbus_addr through the window's mode decode into its snapshot store enable
  (13.41 ns, 7 levels, 11.75 ns of routing, seed 2 of the implementation run
  of 1e477da).  The lowest core figure fell from 84.81 to 74.60 MHz there,
  and is 77.13 MHz in the implementation run of e651c63, 45 % above 53.33
  MHz.  One seed of each run routed for 75 and 95 minutes against 26 to 51
  for the others.
- The window's fault rows first ran with a tolerant bench while the RTL
  differed from the specification in three places; they were run again with
  the strict bench once the RTL and the stop rule agreed.

Capture bit clock check and status crossing
===========================================

The shell's clock check makes a stopped ADC bit clock a frame-lock loss
(Specification, Section 3.8), and CAPTURE_A and CAPTURE_B cross whole
(Section 3.9).  The points below stay open.

- A word of the status that the side takes up less than one handshake loop
  (about 0.2 us) before its bit clock stops does not cross.  Core shows the
  word before it until the capture reset that the clock check leads to,
  up to about 2.7 us after the stop.  The unit step
  ``unit-status_cdc-stopped`` keeps the 0.5 us bound through stops and
  fails for this reason (2.4 us in its run); it is a listed miss.
- The synchronizer model of the status unit test perturbs the level
  synchronizers only.  The held bus of the handshake is taken with zero
  delay, and its settling is bounded by the routed crossing check alone.
- A clock between about 5 % and 15 % off its rate is in range in some
  windows and out in others (unit test ``clock_check``, sweep run), so the
  frame lock that supervision sees can fall more than once for one such
  fault.  The 14 to 16 edges of a window were chosen for a stopped clock and
  the rate of the ADC, not for a clock that drifts that far.
- The silicon chip's ADC interface must clear the frame-lock inputs of the
  supervisor in the same way (silicon hand-off), which the chip RTL does
  not check.
- No board run.

Top-level testbench events
==========================

Two weaknesses of the event handler of the top-level testbench were seen
while the bit clock events were added, and are left as they are.

- In the netlist build the events ``link_reset``, ``core_reset``,
  ``sync_delay``, ``sync_single`` and ``fifo_refuse`` are compiled out, and
  the last branch of the handler, which sets the drift of ADC B, takes them
  instead without a message.  The netlist scenario ``netlist_smoke`` raises
  none of them today.
- Nothing compares the events that a run has handled with those of its
  events file, so an event whose code the host script never raises is
  skipped without a message.
