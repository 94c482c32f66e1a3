=====================================================
PET Readout Chip Prototype: Design Review Findings
=====================================================

.. sectnum::

The plan was reviewed before design work by working concrete cases through
it: rates, buffer depths, clock crossings, resources and pins.  Each finding
below has a failing case that can be shown, a severity, the fix now in the
specification, and the test or run that covers it.  Where that test is
missing or fails, the row says so.

Findings on the plan
====================

The findings on the first plan are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 8 36 30 30

   * - No.
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - 1
     - High
     - The 120 MHz capture fabric writes 80 Msps samples on two of every
       three edges, so each side has two write phases 4.17 ns apart.  With
       3 ns between the sides every quarter of the sys period holds a write
       and no cut exists.
     - One alignment FIFO entry of two samples per 25 ns on a fixed cycle of
       the three-cycle group, CLKDIVF realigned to the frame-pair boundary
       (specification, Sections 3.2 and 3.5).
     - Capture unit test, output-phase sweep over 25 ns with side skew up to
       the budget (8 points in CI, 50 points in 0.5 ns steps with
       ``run.sh full sweep``): both sides give the ADC's stamp wherever lock
       is set.
   * - 2
     - High
     - A cut re-chosen from the measured write phase at each lock, with
       L_cap fixed: after drift from 6.1 to 6.3 ns and a relock every record
       is 12.5 ns late with no flag, and two boards differ by one sample.
     - Cut, arc and L_cap are constants; the phase detector only picks the
       pairing parity and checks the arc; outside it frame lock fails with a
       flag.
     - Capture unit test, cases ``drift`` (lock clears at the arc edge, no
       stamp shifts) and ``relock`` (same stamps after three sys resets).
   * - 3
     - High
     - Ownership by toggles: a sys reset drops the full toggle, the replayer
       sees a new full and replays a half-written buffer under the open
       segment's descriptor; the mirror faults follow a core reset.
     - Per-buffer FULL and HOLD levels rebuilt from the peer after a reset;
       sys reset only after the replayer has masked the recorder's levels
       (Section 5.2).
     - Murphi message model (``make model``) with either side's reset in
       every state; speed bridge unit test: sys reset mid-segment with odd
       and even counts of closed segments, core reset alone mid-replay.
   * - 4
     - High
     - A core reset drops the core-to-link gray pointer from 9 to 0, so link
       sees 23 entries and resends stale frames with good CRCs.  A core
       reset in the host toggle handshake makes a pending write report
       success without running.
     - Gray FIFOs flushed on both sides by a request and acknowledge
       handshake; handshakes rebuilt from the peer's levels; a pending
       access completes with status RESET (Sections 8.3 and 10).
     - Link unit test: 30 link resets and 16 core resets mid-frame, exact
       sent and aborted counts; host unit test: core reset swept over a
       pending access, an access racing the end of a reset.
   * - 5
     - High
     - A single lost sys cycle is invisible to a 1 us window monitor, so the
       counter stays wrong; a noise pulse on sync after recovery loads the
       wrong multiple of P.
     - Every sync pulse is checked; a mismatch flags, drops the open segment
       and waits for two agreeing pulses; a reload is taken only within the
       flywheel bound (Section 9).
     - Supervisor unit test: one sys edge removed and one added, spurious
       pulse, missing pulse, noise pulse after recovery.
   * - 6
     - Medium
     - Frame-lock loss held capture in reset until frame lock returned, but
       frame lock comes from the logic held in reset; retraining also needs
       the ADC deskew pattern.
     - Pulsed capture reset, retraining with time-out and retry, DELAYF
       codes outside the reset, patterns selected by the shell's SPI
       controller (Section 3.3).
     - Capture unit test, case ``errors``; top-level scenarios ``losses``
       and ``adc_config``, which checks the pattern words of the
       retraining at the SPI pins.
   * - 7
     - Medium
     - Host writes reach core asynchronously, so a threshold change lands on
       replay sample n or n + 1 from run to run; a library reload spans
       several segments.
     - Processing registers shadowed and applied at the next segment marker
       with a configuration identifier; libraries loaded into a spare slot
       (Section 6.1).
     - Core unit case ``config``; top-level scenario ``config_change``,
       every segment checked under its identifier.
   * - 8
     - Medium
     - Segments replay back to back into one circular buffer, so a trigger
       at sample 2,044 takes samples of the next segment, recorded 12.8 us
       later after a baseline restart.
     - Triggers whose window crosses either segment end are suppressed and
       counted in RTL and model; the segment port marks the last sample
       (Section 6.3).
     - Model tests of the edge rules; core unit case ``edges``.
   * - 9
     - Medium
     - A 2,048-record link FIFO needs 131,072 bits, four EBR hold 73,728.
     - 1,024 records of 72 bits in four EBR; the link drains faster than the
       engines produce (Section 12).
     - Full-length scenario ``full_rated`` (``make full`` of commit 4cc242f,
       Icarus with the FPGA set and Verilator with the behavioral set):
       106 segments of 2,048 samples at 252,939 admitted events per second
       and channel (10,982 records) match the model.  The link FIFO held at
       most 4 of its 1,024 entries, and the link delivered 174.0 Mb/s of
       records and markers against the required 171 Mb/s.
   * - 10
     - High
     - DP16KD ports are at most 18 bits wide, so eight EBR deliver eight
       coefficients per cycle, 128 cycles per event and a load of 1.6.
     - Library RAM read 36 bits wide: 16 coefficients of at most 18 bits per
       cycle from eight EBR (Section 6.9).
     - Core unit test asserts exactly 64 cycles per event.  In
       ``full_rated`` each engine is busy 80.8 % of the core cycles, BL peaks
       at 20 of 48, and no request is rejected (BUSY_COUNT 0 on every
       channel), with no overrun and no dropped segment, in the same run as
       finding 9.
   * - 11
     - Medium
     - Nearest-multiple resync is right only while the flywheel error stays
       under P/2: an uncalibrated 50 ppm oscillator passes it after 35
       minutes of outage.
     - Flywheel calibrated against sys, error bound tracked; above P/4 the
       resync needs two agreeing pulses and is flagged (Section 9.5).
     - Supervisor unit test: outage beyond P/4 with a scaled bound.

Findings on the revised plan
============================

A second reading of the revised plan gave the cases below.  Each held for the
plan as it was.

.. list-table::
   :header-rows: 1
   :widths: 4 8 36 30 30

   * - No.
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - 12
     - High
     - Noise triggers on all 16 channels every 64 samples give one event per
       4 cycles against a service of one per 16.  From about sample 340 of a
       burst the wait exceeds the circular buffer and an engine searches
       overwritten samples, giving a plausible but wrong record.
     - Admission by a modelled backlog, up one per admitted trigger and down
       one per 16 samples, limit 48, oldest first, rejects counted, the same
       rule in the model (Section 6.6).  Events that a long link stall
       delays past their window are dropped and counted (Section 6.7).
     - Model admission tests; core unit cases ``burst``, ``queue_fill`` and
       ``overrun`` with the assertion that no window is read after it is
       overwritten.
   * - 13
     - High
     - The system clock fails 1 us before a segment ends.  The recorder
       closes it before the 1 us monitor reports the loss, and the corrupt
       segment is replayed with good CRCs.
     - A closed segment is sealed: it is offered only after a clean monitor
       window that began after its last sample (Section 5.2).
     - Murphi message model with the seal; supervisor unit test: clock
       failure 1 us before a segment's end; speed bridge unit test: drop
       during a seal.
   * - 14
     - High
     - The host selects library slot 1 during segment N while 16 events near
       sample 2,020 are still queued; they are searched with slot 1 under
       segment N's marker, and slot 0 looks spare.
     - The library slot is taken at the trigger and carried with the event;
       a slot stays in use until its last event leaves the event builder,
       and writes to a slot in use are refused (Section 6.13).
     - Core unit case ``config`` (events queued at the segment end keep
       their slot) and the refused write to a busy slot.
   * - 15
     - Medium
     - In silicon, 80 MHz samples fill every core cycle, so a descriptor
       before the samples has no free cycle, and a descriptor every 2,048
       samples restarts the baseline and suppresses 0.7 % of events.
     - The descriptor rides on side signals of the first sample, with
       separate restart and update flags; a continuous source sends updates
       without restart and never marks a last sample (Section 5.4).
     - Core unit case ``stream``: restart once, updates without restart,
       windows across an update; model self-test stream cases.
   * - 16
     - High
     - Module B starts after module A and loads its counter from its own
       zero at its first pulses; every later pulse passes the low-bit check,
       so B stays several periods off A forever.
     - The host writes the time of the next sync pulse to SYNC_NEXT_TIME and
       arms it; nothing is recorded after power-up until the time is loaded
       (Section 4.3).
     - Supervisor unit test: two modules started at different times carry
       the same time after SYNC_ARM.

Budgets found to close
======================

The PLL settings, the pair counts per side, the link pairs in bank 2, the
processed share, the engine load of 80 %, the link load, the EBR and
multiplier totals and the trace size were recomputed and close (Sections 2
and 12 of the specification).

Findings during implementation
==============================

Building and testing the design gave the cases below.  Each was shown to
fail before its fix.

.. list-table::
   :header-rows: 1
   :widths: 4 8 36 30 30

   * - No.
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - 17
     - Medium
     - A handshake bus transfer caught by a reset of its destination is
       lost without notice, so a SYNC_ARM or late load sent as sys resets
       neither happens nor reports that it did not.
     - ``cdc_handshake_bus`` ends every transfer with ``src_done`` and
       ``src_reset``: delivered exactly once, or status RESET after at most
       one delivery.  Each user's action on RESET is specified (Section 10).
     - Handshake unit test: destination resets of 2, 3, 5 and 17 cycles
       swept over every cycle of a transfer for 12 clock pairs; supervisor
       unit test of each bus's answer under the shortest reset.
   * - 18
     - High
     - A RESET_CONTROL write that resets core is answered OK only if the
       core reset starts at least 50 ns after ACK rises; a reset in the
       first core cycle after ACK loses the answer.
     - ACK and its request synchronizer in ``reg_port`` sit on the kept
       core reset, so a risen answer stays up through a core reset until the
       host side takes it (Section 8.3).  The 50 ns rule is removed.
     - Host unit test forces a core reset in the first core cycle after ACK
       32 times per run; scenario ``reset_core`` does so at the pins.
   * - 19
     - Medium
     - A link FIFO that refuses writes for more than about 34,000 samples
       fills the event queue with markers, and later markers are lost
       without a count.
     - A marker refused by the full sample queue is counted in MARKERS_LOST;
       ``petmodel check --counts`` accounts for every segment and record
       against the counters (Section 13).
     - Scenarios ``link_hold`` and ``full_link_hold`` with the accounting
       check; core unit case ``marker_loss``, which loses markers behind the
       guard at 24 groups; model self-test cases that must fail on a wrong
       count.
   * - 20
     - Medium
     - Leading-edge samples below the threshold enter the baseline, so a
       200-count pulse comes out 0.27 ns early on average without noise.
     - The accumulator takes the sample six behind and the hold lasts 30
       samples, so no sample of a window enters its baseline (Section 6.2).
     - Model tests of the rule's edge cases; core unit case ``baseline``;
       ``runs/model_time_resolution.md`` before and after.
   * - 21
     - Medium
     - Placement moves the USB FIFO pins' timing, and the edge clocks of
       both ADC sides and the link land where nextpnr's packing order puts
       them.
     - Every synchronous USB and SPI pin is registered in its I/O cell.
       The LPF locates every edge clock cell on its site, and the pack
       check fails when a register is not in its IOLOGIC, a cell is off its
       LPF site or an edge clock differs from the clock plan (Section 8.1,
       pin plan).  nextpnr-ecp5 does not act on the sites.
     - ``flow/io_cells_check.py`` in the pack step and on every routed seed
       of ``make full``; scenario ``usb_corner`` at the budget's worst
       corner.
   * - 22
     - Low
     - In Verilator every flop starts at zero without a reset edge at time
       zero, so the USB pin registers sent one cycle of WR#, RD# and OE# low
       and the smoke scenario lost byte alignment.
     - The host bridge's strobes and drive enable start at their reset
       values.
     - Host unit test in Verilator at hold-off 0, which failed before the
       fix.
   * - 23
     - Medium
     - A link reset whose cut symbol and pattern fill one symbol slot keeps
       the symbol grid.  The link checker then saw a fault inside the frame,
       discarded it as a link error and reported its aborted record missing
       (3,841 of 35,860 cuts).
     - With link resets allowed, a fault within the margin before the comma
       is taken as the reset's and the frame is kept as cut (Section 13.4).
     - Model self-test ``reset_break``, which fails on any cut frame
       discarded as a link error; ``full_reset_each_short`` in Icarus.
   * - 24
     - Medium
     - The reset table said a register access pending at a host reset is
       completed by the core, but a host reset drops REQ at once, so an
       access whose REQ the core has not seen is never done.
     - The rule now says what the RTL does: an access whose REQ the core
       has seen completes and its answer is discarded, one whose REQ falls
       with the reset is not done (Section 10, interface specification,
       Host reset).
     - Scenario ``reset_host_command`` resets the host in the cycle REQ
       rises and reads the register back.

Findings on the two-layer scheme
================================

A review of the per-channel choice between two reference libraries gave the
cases below.  Each held for the design before its fix.

.. list-table::
   :header-rows: 1
   :widths: 4 8 36 30 30

   * - No.
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - 25
     - High
     - The first-maximum rule puts the peak sample m 5.51 to 6.51 samples
       after the start of a t_p = 6 pulse, while the library covers starts
       4 to 5 samples before m.  A 1,000-count pulse starting at 200.25
       gives p = 0 and C = 201, 9.4 ns late, and every start phase lands on
       p = 0.
     - LAYER_OFFSET (0x0110) gives each layer an offset O in 1/64 sample.
       The generator moves phase 0 by O, and the event builder forms
       64 (t(m) - 5) + p - O before it splits C and p (Sections 6.1, 6.3,
       6.10, 13.2).  The offset is taken at the trigger sample with the slot
       and travels in the event token.
     - Model tests ``test_layers.py``: without an offset a t_p = 5.25 layer
       puts 75.6 % of its pulses on phase 0, with O = 48 3.5 %.  The check
       that layer B puts no more records on phases 0 and 63 than the
       reference is not met (576 against 464 of 16,384 without noise) and
       stays in as an expected failure.  Core case ``layers`` with offsets
       -20, 48, -128 and 127; ``layers_two`` at the pins.  Offsets 40 to
       56, a refit at m - 1 or m + 1 and a three-sample peak sum were
       measured in the model (``runs/model_layer_b_edges.md``), and none
       meets the check at every point; the RTL is unchanged.
   * - 26
     - Medium
     - The peak span n to n + 5 and the 18-bit coefficients bound the usable
       shapes, and no bound was written.  At t_p = 5.75, 121 of 512 start
       phases peak beyond n + 5, and at t_p = 3.0 a coefficient of 133,750
       wraps negative.
     - The specification supports peaking times of 3.5 to 5.5 samples, and
       the generator refuses any other (Section 13.1).
     - ``layer_sweep span`` passes at 3.5, 4.5, 5.25 and 5.5 and fails at
       5.75 and 3.0; the generator refuses 3.45 and 5.55.
   * - 27
     - High
     - The host loads slots 0 and 1, commits a configuration that uses them,
       and a PLL_CORE unlock resets the core.  The engines blanked slots 0
       and 1 on every core reset, so every record of the reset
       configuration read amplitude 0, and a recommit could not help.
     - The blank flags of slots 0 and 1 are reset by the kept core reset,
       which only the power-on reset asserts (Section 6.9).
     - Core cases ``reset_slots`` (fails on the design before the fix) and
       ``blank_slots``; scenario ``layers_reset`` makes the unlock with an
       oscillator step and failed with 64 and 66 records of amplitude 0 in
       Verilator and Icarus before the fix.
   * - 28
     - Medium
     - Configuration 5 uses slot 3 for layer B, configuration 6 moves layer
       B to slot 4, slot 3 is reloaded, and configuration 7 uses it again.
       The checker kept one library per slot for the whole run.
     - The testbench logs each library load against the next marker, and
       ``check --loads`` applies it from that marker on (Section 13.4).
     - Model self-test reload round trip (fails without the load file or
       with the load two segments early); scenario ``layers_reload``.
   * - 29
     - Medium
     - q = S - (c >> 18)^2 is dominated by the truncation of c.  A clean
       3,000-count pulse read quality 2,638 against a residual of about 3,
       and a t_p = 6 layer clamped at 4,095 like a 10 % pile-up.
     - q = S - ((c >> 9)^2 >> 18), from three 18 x 18 products and one more
       event builder stage (Section 6.10).
     - ``layer_sweep quality``: within 9.35 of the residual on both layers,
       fails with the old formula; core case ``quality``; builder testbench
       over 10,000 results against integer arithmetic.

Findings during the release work
================================

The interface budgets, the floorplan, the host program and the checks of
the release gave the cases below.  Each was shown to fail before its fix,
except where the row says it is open.

.. list-table::
   :header-rows: 1
   :widths: 4 8 36 30 30

   * - No.
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - 30
     - High
     - Training accepted only the 1 0 1 0 eye, which repeats every 2 UI
       (4.167 ns) of delay, against a DELAYF range of 127 steps of 25 ps
       (3.175 ns).  For 11 % of clock-to-data offsets a lane found no run of
       16 codes, and a side of 17 lanes never locked for 20 % of offsets.
     - Both eyes are accepted, the longest run of one kind wins, a frame
       lane in the 0 1 0 1 eye is read one bit later, and lane offsets cover
       -1 to +2 (Section 3.3, pin plan Section 5.4).
     - Capture unit test ``eye``: the offset over 4.175 ns in 25 ps steps
       on both sides; all 336 sides lock, and the previous training fails
       on the 32 of 168 sides that the budget predicts.
   * - 31
     - Medium
     - The FPGA sent one USB byte every three host cycles (20 MB/s), so the
       host port did not run at the bridge's rate.
     - The bridge feeds the I/O cell registers directly, strobes WR# only
       after an edge without a strobe and offers a refused byte again; it
       takes one byte per cycle and sends one every two (pin plan, USB
       FIFO, Transfer rate, with the limit).
     - Host unit refusal sweep (a dropped replay and adjacent strobes are
       caught); ``usb_rate`` and ``full_usb_rate`` measure the rates at the
       pins with random refusals of 1 to 4 edges.
   * - 32
     - Medium
     - Section 10 said a RESET_DROPS request reaching its destination in
       the last two cycles of a reset is delivered, and no test placed a
       request on a given edge.
     - Section 10 gives the outcome for each arrival edge: taken at the
       release edge or later, delivered after the reset with status 0;
       earlier, dropped and answered RESET.  The RTL is unchanged.
     - Unit ``tb_handshake_arrival`` over every edge around resets of 2, 3,
       5 and 17 edges, with three planted bus faults.
   * - 33
     - Medium
     - The register-map scenarios passed a segment opened in a core reset
       or without a found open as not confirmed, and ``regmap`` checked no
       length.
     - A segment opened in a core reset must have the length sent before
       it (Section 10), and a segment without a seen open fails the run.
     - ``regmap``, ``regmap_reset`` (a segment opened inside a held core
       reset) and ``regmap_timed`` in both simulators with 0 undecided;
       two testbench plants fail ``regmap_reset``.
   * - 34
     - Medium
     - A release figure (seed 4 of 6c81bdc, 74.40 and 140.75 MHz) did not
       return on a rebuild, and its netlist had been deleted.
     - Synthesis was shown to repeat byte for byte from two clean clones
       and from 6c81bdc's sources; ``synth.sh`` and ``pnr.sh`` record the
       digests of their inputs.
     - ``runs/synth_repeat.md``.
   * - 35
     - Medium
     - Capture logic spread up to 40 columns from its banks, and the
       lowest cap_l figure was 127.44 MHz.
     - Region constraints hold each capture side beside its banks; a check
       after routing fails any cell outside its region.
     - ``runs/floorplan_regions.md`` (lowest capture 136.31 MHz over four
       seeds); CI step ``regions-selftest``.
   * - 36
     - Low
     - The text rules of the chip-rules check did not read ``rtl/common``,
       so a planted ifdef in a common cell passed.
     - The rules read ``rtl/common``.
     - Flow self-test ``rules_common``.
   * - 37
     - Low
     - The crossing to ``sample_0`` on the rising sys edge was held to the
       pair's 6.25 ns pointer bound; a planted 4.00 ns path passed.
     - The bounds table holds it to 3.125 ns like the other samplers.
     - ``flow/cdc_report.py`` on seeds 1 and 2 at 04f5857 (0.96 and
       1.59 ns).
   * - 38
     - Medium
     - A simulator blocked on a host program's pipe never reaches its own
       time-out, so a program that hangs stalls the run to the step limit.
     - ``flow/top_sim.sh`` limits the program and stops the side that
       outlives the other.
     - Hang, no-pipe and no-start plants (``runs/host_program.md``).
   * - 39
     - Low
     - The host program could not set LAYER_OFFSET, and its register
       stand-in neither answered 0x0110 nor refused shadowed writes while a
       commit was pending.
     - ``commit`` writes LAYER_OFFSET from ``--offset-a`` and
       ``--offset-b``, and the stand-in refuses shadowed writes while a
       commit is pending.
     - Host unit tests ``test_commit_writes_layer_offsets`` and
       ``test_shadow_write_refused_while_pending``.
   * - 40
     - Medium
     - A host program stopped inside a command leaves the bridge expecting
       the rest, and the host bridge is reset only at power-up, so the next
       command is taken as its data.
     - The host bridge ends a command whose bytes stop for COMMAND_TIMEOUT
       host cycles with OE# low with a TIMED_OUT trailer (2^24 in the
       bitstream), and ``petctl`` drains, waits beyond the time-out and
       drains again when it starts and after an answer it cannot decode.
     - Host unit time-out script (21 cuts at COMMAND_TIMEOUT = 256, one at
       2^24); ``host_resync``; ``host_program`` with the resynchronization
       at open; ``host/tests/test_resync.py``.
   * - 41
     - Medium
     - nextpnr-ecp5's static placer left one constrained capture A flop
       one column outside its region on seed 1 of 26b6589, so the region
       check failed on a design that met every clock.
     - ``flow/regions_fix.py`` runs before routing and moves a flop with
       its data on the slice's M input to the nearest legal site inside its
       region; any other escape stops the run.
     - CI step ``regions-selftest`` (cases ``planted_moved`` and
       ``planted_left``); seed 1 of 26b6589 placed and routed again
       (``runs/pnr_regions_fix.md``).
   * - 42
     - Low
     - FLAGS and every counter are cleared by a core reset, so a PLL_CORE
       unlock that resets core leaves no trace once the core runs again.
     - CORE_RESET_COUNT at 0x0030 counts every core reset on the kept core
       reset, so it survives the resets it counts.
     - Supervisor unit case ``CORE_RESET_COUNT through core and sup
       resets``; ``host_resync`` and the register-map scenarios read it.
   * - 43
     - Medium
     - The mutation step ran the core unit testbench on an unchanged copy
       under a 600 s limit, and a loaded CI machine ended it after 601 s,
       so the step failed without a surviving fault.
     - Unit checks have the limit of their own steps (2,700 s) and take their
       unchanged run from the result of that step.
     - ``mutation-selftest`` cases ``run_step_pass``, ``run_step_fail``
       and ``run_step_none``; ``make test`` at 09d704d.

Review of the host port at full rate
====================================

The change to one byte per host cycle at the pins and to queued register
accesses (Sections 8.1 and 8.3 of the specification) was reviewed in the same
way before its RTL was written.  Cases were worked through the unregistered
TXE# path against the pin database and through the register queues against
the reset rules.  The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 8 36 30 30

   * - No.
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - H1
     - High
     - nextpnr 0.11.1 reports one ``<async> -> host`` path per clock, as a
       maximum, without the clock's insertion delay and with no hold check.
       A check built on its text report either finds eight of the nine
       TXE# paths missing or passes with hold unchecked.
     - ``flow/txe_check.py`` takes the TXE# net's routed delay to each load
       and the host clock's delay to each output register from the routed
       design, and checks setup and hold against the bridge's flag delays.
     - ``flow/txe_check.py`` on every seed of ``make full``; its self-test
       (CI step ``txe-selftest``) fails a route with the LUTs planted far
       away.
   * - H2
     - High
     - The host clock reaches the I/O registers later than TXE# can change
       (flag minimum delay [A]), so hold fails.  A PLL fed from B11
       (PCLKT0_0, not a PLL input) keeps the insertion delay, and a host
       domain on an unlocked PLL breaks the rule that a reset is released
       only after its clock's PLL locks.
     - A fixed input delay on TXE#, sized from the routed insertion delay.
       usb_clk stays on B11 without a PLL.
     - The hold side of ``flow/txe_check.py`` on every seed; the self-test
       fails the route without the input delay on all ten paths
       (``runs/txe_path.md``).
   * - H3
     - High
     - A trace read stalls with 16 performed reads in the answer queue, then
       PLL_CORE unlocks.  The gray FIFO cell flushes both sides on either
       reset, so the answers are lost and the host can only answer RESET for
       words already read.
     - The answer queue's core side is on the kept core reset, and
       ``reg_port`` writes nothing while core is in reset.
     - Host unit case H3: a core reset with 16 answers queued and TXE# held
       high, trailer RESET with every answer given before the reset.  Model
       run ``queues-core1`` and mutant ANSWER_KEEP.
   * - H4
     - High
     - A 1,024-word library write meets a core reset at word 300.  The
       queued words are flushed and answered RESET by the host side, then
       words 316 onward are pushed with the same command tag after the reset
       and written, though the trailer says RESET with 300 done.
     - The host side stops pushing a command's words when its view of the
       core reset rises and answers the rest RESET.  The core's tag drop
       covers only failures that the core answered.
     - Host unit case H4: 12 core resets inside 1,024-word writes, no word
       written after the first RESET word (write log).  Model mutant
       PUSH_STOP.
   * - H5
     - High
     - A host reset starts while ``reg_port`` holds the answer to a read of
       TIME_LO.  The answer queue refuses during the flush, ``reg_port``
       writes the answer after it, and the fresh host side returns it as the
       answer to its next command (a read of ID).
     - An epoch bit in every request and answer, flipped by the host side at
       each host reset; answers of another epoch are discarded.  In
       addition, ``reg_port`` holds no answer that the queue refuses.
     - Host unit case H5: 40 host resets placed 0 to 9 host edges after the
       bus strobe, the next read returns its own register.  Model runs
       ``queues-host2`` and ``queues-both``.  No test or model run fails when
       the epoch compare alone is removed, because the queue flush and the
       dropped answer already cover the case.

Model checking and the first runs of the full-rate port gave the cases below.

.. list-table::
   :header-rows: 1
   :widths: 4 8 36 30 30

   * - No.
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - 44
     - High
     - Command A fails, command B's words are all flushed by a host reset
       before the core takes one, and a second host reset brings the epoch
       back, so command C has A's epoch and tag and the core drops its
       words.
     - ``reg_port`` clears its failure state while the request queue
       flushes.
     - Model mutant FLUSH_CLEAR (``runs/register_queues_model.md``).
   * - 45
     - High
     - After a host reset the request queue's flush ends before the answer
       queue's host side leaves its own.  A word is pushed and answered
       while ``ans_valid`` is still held low, and a core reset then makes
       the host side answer it RESET although its answer is queued.
     - The request queue takes a word only once the answer queue's host
       side has left its flush.
     - Model mutant READY_WAIT.
   * - 46
     - Medium
     - The answer queue's host side is reset a second time during its
       flush, takes the acknowledge of the first flush for the second, and
       leaves its flush early.  With a core reset in that window the host
       side answers RESET for a queued answer (H3 broken, no word wrong).
     - ``reg_port`` takes a request only after the answer queue's host
       side has been out of its flush for 14 host cycles, longer than a
       round trip of the flush request and acknowledge.
     - Model run ``queues-host2-core1`` passes, and its mutant without the
       wait (READY_SETTLE) gives the old error.  The flush testbench of the
       host unit tests reaches the second flush in RTL and fails without
       the wait; the RESET answer itself is not reached with the real cycle
       counts.
   * - 47
     - Medium
     - The first plan kept the host side's core-reset view set for the
       rest of a command, so a word that came in the first host cycle after
       the core reset was answered RESET although no word had been lost,
       and ``regmap_reset`` failed its first-access check.
     - The view stays set only while words pushed before the reset have no
       answer; a word answered RESET ends the command as any failure.
     - ``regmap_reset`` (accesses at -1, 0 and +1 host cycles from the
       release seen by the host side).
   * - 48
     - High
     - A forced sys reset is decided in the cycle after a pulse report
       entered supervision's pipe.  The report is taken in HOLDOVER, sets the
       time VALID and sends a late load that the sys reset then undoes, so
       sys stays without time and recording never resumes.
     - The second stage of the report pipe is gated by the running sys, as
       the first is.
     - ``full_reset_each_long`` in Verilator with the behavioral set, which
       failed in the release run of e70a973 and passes with the fix; the
       supervisor unit test ``tb_report_reset`` (the report at the pipe's
       input, in stage 1 and in stage 2 at the decision, at +35, -35 and
       0 ppm), which fails without the gate.
   * - 49
     - Medium
     - The request queue's write enable was ``req_valid`` alone, while
       ``req_ready`` also waits for the answer queue.  The host bridge holds
       ``req_valid`` while it waits, so with the request queue ready and the
       answer queue still flushing the queue took a word that the bridge had
       not counted and took it again once ``req_ready`` rose.
     - The write enable is gated by the same condition as ``req_ready``.
     - Flush testbench of the host unit tests: with the 14-cycle wait of
       row 46 and without the gate, every one of its 5,760 runs strobed the
       register bus twice per pushed word.  Without that wait the two
       conditions differ only for a synchronizer skew of one cycle, which no
       simulation produces.

Review of the reset-domain crossings and CI time
================================================

Release 1.2 asserted every domain reset asynchronously.  The plan for
release 1.3 gives each domain reset a class, protects every register that a
reset leaves alone but that takes its data or enable from logic the reset
clears, lists every such reset-domain crossing, and splits the CI set so
that ``make test`` fits its twenty minutes.  It was reviewed against the RTL
of ``reg_port``, ``cdc_gray_fifo``, ``sup_reset`` and ``sup_regs``, the clock
plan and the CI pairing before the change, and the findings are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 4 8 36 30 30

   * - No.
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - 50
     - High
     - A forced core reset asserted at core edge n reaches ``answer_push``'s
       clear pin about 14 ns later, inside the setup check of that pin.  The
       cleared push then reaches the answer queue's pointer and RAM write
       enable about 4 ns later, inside the window of edge n+1, because
       nextpnr carries no clear-to-output delay into the paths behind a
       cleared register.  The register bus feeding the kept time settings
       has the same exposure.
     - Forced resets are asserted at their own clock edge by the reset cell
       (``reset_cell``), so the domain's ``rst_n`` is a register output.
       Every register that feeds kept state takes ``rst_n`` as a data input
       of its enable (qualifier), or commits in two steps.
     - Reset-domain crossing check (CI step ``rdc-check``): every qualifier,
       two-step and gray row passes on the netlist; its self-test fails on
       a planted unqualified enable and a gray push without ``rst_n``
       (``rdc-selftest``).  Routed timing of the qualifier paths: every
       clock met with no hold violation on seeds 1 to 4 in the implementation
       run of 2d52243 (``runs/impl_2d52243.md``) and in the release run of
       ebbf792 (``runs/full_ebbf792.md``), whose netlist the check also
       passed.
   * - 51
     - Medium
     - A PLL_CORE unlock asserts the core reset asynchronously at a push
       edge.  A gray-only pointer advances while the RAM write misses, and
       the host takes the slot written 16 pushes earlier with status OK.  A
       kept setting loaded from ``rbus_wdata`` while the reset clears it
       takes SYNC_LOG2P 24 for 28, or address 0x0013 becomes 0x0011.
     - The gray FIFO cell writes the slot at its write pointer in every
       cycle, keeps one slot spare and holds both pointers in gray code only.
       The kept time settings, the CORE_RESET_COUNT clear, library writes and
       the trainings count are staged and committed by a kept flop that takes
       the staged strobe with ``rst_n`` a cycle later.
     - Check rows ``gray`` and ``two-step``; planted binary pointer update
       fails the self-test.  Unit test ``rdc`` asserts the core reset, at a
       core edge and at four offsets within a cycle, at every cycle from -4
       to +9 around an answer push and a write of each kept setting, of the
       count clear and of the library.  Cell model runs ``fifo-request``,
       ``fifo-answer``, ``fifo-link`` and ``fifo-ratio``, with the mutants
       GRAY_ONLY, WRITE_ALWAYS, SPARE and QUALIFIER failing.
   * - 52
     - Medium
     - The capture clocks stop with the system clock.  A capture reset
       asserted at its own clock edge would never assert then, and training
       would run on the first glitching edges when the ADC clock returns.
       A sys reset on a range loss while PLL_SYS reports lock is the same
       case.
     - Capture resets on frame loss, sys reset and capture hold, and the sys
       reset on a PLL_SYS unlock or range loss, keep asynchronous
       assertion.  Only forced resets become synchronous.  DELAYF codes are
       listed as rewritten by training.
     - Reset class table of the specification (Section 10); scenarios
       ``losses``, ``full_reset_long_cap_r`` and ``full_reset_each_long``;
       check row ``rewritten`` for the DELAYF cells.
   * - 53
     - Medium
     - Only Icarus with the behavioral cells lets SRAM unknowns reach the
       record checks.  A CI split that moves ``losses``, ``layers_reload``,
       ``layers_reset`` or ``trace_reject_reset`` to another pair could no
       longer fail on a read-write collision or a read of an unwritten word.
     - Every scenario with resets, library writes in traffic or trace reads
       runs with the behavioral cells: in Icarus, or in Verilator, where
       those cells give a poison word for every unknown one.
     - CI step list (``runs/ci_time.md``); the planted read of an unwritten
       trace word fails in Icarus and in Verilator with the behavioral cells
       and passes with the FPGA cells (``tb-selftest``).
   * - 54
     - Medium
     - The planted-fault step waited for every unit step, 22 to 27 minutes
       before it started, so halving the scenarios alone could not bring
       ``make test`` to twenty minutes.
     - Each planted fault is a step of its own, and the step that collects
       them waits only for their runs and the unchanged baselines.
     - Critical path from the recorded step times in ``runs/ci_time.md``;
       CI run of d1c3193 alone on the machine, 26.4 minutes and 342
       CPU-minutes against the twenty aimed at (known issue 22).

Found during the reset-domain crossing work
===========================================

The check, the model of the cell and the new unit tests gave the cases
below.

.. list-table::
   :header-rows: 1
   :widths: 4 8 36 30 30

   * - No.
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - 55
     - High
     - A core reset at the third to fifth core edge after a library write's
       strobe lost the write although it had been answered OK.  The answer
       left at edge 3, the engines' memories were written at edge 6, and the
       reset cleared the write enables in between.  A later write to the
       other coefficient of the same word then carried the lost value into
       the engines.  This was so in release 1.2.
     - The library write takes a commit flop on ``rst_n`` at its entry, and
       every stage after it runs on the kept reset, so a committed write
       finishes through a core reset.
     - Unit test ``rdc``, library target, failed on release 1.2 (15 of 70
       trials) and passes.
   * - 56
     - Medium
     - A source reset at the edge at which a handshake bus loaded its held
       word could raise ``req`` for part of a cycle while the word was
       loaded in part, and the destination could take a mixed word.
     - The held word loads only while the source ``rst_n`` is high, and
       ``req`` rises one edge after the load from a flag that the reset
       clears.
     - Handshake unit test ``tb_handshake_source`` (source resets at the
       load edge, the request edge and the two after, four clock pairs) with
       its plant of ``req`` rising at the load edge; check rows ``*.held*``.
   * - 57
     - Medium
     - The speed bridge's busy level was decoded from recorder state ahead
       of its synchronizer, so a sys reset or a state change could show its
       first flop a glitch.
     - busy is a register on the sys reset, loaded from the next state.
     - Check rows ``synchronizer`` (its signature takes D straight from a
       source flop); speed bridge unit test.
   * - 58
     - Medium
     - The request word came from host bridge registers that the host reset
       clears.  A host reset inside a push edge could publish a mixed
       address and data, which core performs before it sees the flush.  The
       host reset comes only with sup today, so the case could not yet
       happen in the chip.
     - The request word is presented from bridge registers without reset,
       loaded at least one host cycle before the push, and the push is
       qualified by ``host_rst_n``.
     - Host unit case ``push_reset`` (a host reset 0.1 ns before each push
       edge of a 16-word write, 32 resets) fails on the unfixed RTL and
       passes; cell model mutant DATA_KEPT.
   * - 59
     - Low
     - A second reset of one side of a gray FIFO within its flush, shorter
       than a few edges of the other clock, lets that side take the peer's
       old acknowledge and leave its flush early.  The chip never gives a
       domain reset that short.
     - None in the cell.  Every domain reset lasts at least 16 sup cycles.
     - Cell model runs with a minimum reset length, whose mutant MIN_RESET
       fails; supervisor unit test ``tb_reset_length`` (141 reset spans, the
       shortest 15 sup cycles for link and 16 for core) with its plant of a
       short PLL_CORE lock count.
   * - 60
     - Low
     - The epoch bit of requests and answers decided nothing.  Its model
       mutants EPOCH_COMPARE and ID_KEEP never failed, and no unit test
       failed without the compare.
     - The epoch is removed from ``reg_port`` and ``host_bridge``; a
       command's tag is the inverse of the last one pushed.
     - Every register-queue model configuration passes without the epoch,
       and none with it reaches an assertion that the epoch decides
       (``runs/rdc_model.md``); host unit H5 and flush testbenches.
   * - 61
     - Medium
     - A forced link reset asserts at a link edge since the reset classes.
       At the edge at which the output cell took the last word of a /T/, the
       link side had already removed the /T/ from the crossing, so core
       counted the frame as sent, while the ODDRX2F's RST cleared the word
       before it left.  ``link_hold`` failed in Verilator with the
       behavioral set (193 records received, RECORDS_SENT 194, RECORDS_ABORTED
       0).
     - The /T/ leaves the crossing one link edge later, once the output cell
       has moved the word on (Specification, Section 7); the gaps between
       frames are unchanged.
     - Link unit test, whose capture now models the output cell's word
       register, fails with the earlier serializer (phase G, RECORDS_SENT
       493 against 489 received) and passes on seeds 1 to 8; ``link_hold``
       passes in Verilator and Icarus with the behavioral set.

Review of the sample window and the on-board model check
========================================================

Release 1.4 adds a sample window at the segment port (Section 14 of the
specification) and a model check to the host program.  The plan was worked
through snapshot, playback, the trace and the register bus against the
specification, the interface specification, the units and the host RTL, and
the findings below changed it before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 4 8 36 30 30

   * - No.
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - 62
     - High
     - At the rated load the 4,096 trace entries hold about 14 replay
       periods (about 290 entries per segment).  The host program waits for
       each command's trailer, so a trace armed at once is done before the
       snapshot is armed, and one armed after the snapshot misses its
       records.  No trace condition picks out the snapshot segment.
     - The snapshot segment carries marker flag bit 5, and the trace is
       armed beforehand on a marker with that flag (kind 4), so it waits
       for the segment however long the host takes.  A trace that does not
       reach the next marker fails the check.
     - Top-level scenario ``window_check``: the trace is armed on flag bit
       5 before the snapshot, the host program's check finds 106 records
       equal to the model at 275,000 pulses per second and channel;
       ``window_check_short_depth`` with a post depth of 8 must end with the
       check failing on "the trace ends"; host unit tests with a missing next
       marker.
   * - 63
     - Medium
     - Ten played segments raise MARKERS_SENT and the markers received by
       10 while SEGMENTS_REPLAYED counts only the bridge's segments, so the
       marker identity is off by 10.  On a board the host has only the
       trace for a segment's rejects.
     - Played segments are counted in SEGMENTS_PLAYED, which enters the
       identity.  The host check takes rejects from the ACT reject masks of
       the trace and requires OVERRUN_COUNT and MARKERS_LOST unchanged.
     - Top-level scenario ``playback``: a test case played seven times
       between recorded segments, records equal to the model at the played
       times (``petmodel check --played``) and the counts identity with
       SEGMENTS_PLAYED; host unit tests with a planted reject on either side
       and with OVERRUN_COUNT or MARKERS_LOST changed.
   * - 64
     - Medium
     - With SEG_LENGTH 64 the replayer idles up to about 1.1 us between
       segments.  A playback start in the same transfer as CONTROL = 0 lets
       up to two bridge segments be offered during playback.  The replayer
       takes an offered buffer whatever seg_ready is, so the segment is sent
       into the unused input or held and sent after the played markers with
       an older time.  A playback request in the first cycle after a core
       reset is the same case.
     - Playback starts only with the bridge empty (Section 14.3), the
       bridge's seg_ready is held low during playback and RECORD_ENABLE
       cannot be set while it runs.
     - Top-level scenario ``play_handover``: 61 playback requests in the
       CONTROL = 0 command batch at SEG_LENGTH 64 and a request in the first
       host cycle after three core resets, every bridge segment replayed or
       counted dropped and the counts balanced; protocol model with the
       window (``runs/protocol_model.md``), whose hand-over rule mutants
       fail; window unit bench with the speed bridge; speed-bridge unit
       test of the 128-cycle quiet count.
   * - 65
     - Medium
     - A snapshot writes a sample pair of every channel every second core
       cycle while the host reads every three or four cycles.  When the read
       meets the written pair, the behavioral cell returns unknown data and
       DP16KD undefined data.
     - Window reads are refused while a snapshot is armed.
     - Top-level scenario ``window_read``: window writes and reads refused
       while armed, the first accepted read after 115 refused ones returns
       the stimulus word; window unit bench at every cycle around the end of
       a snapshot.
   * - 66
     - Medium
     - A two-cycle answer for every slave changes chip RTL and, at one
       access per four core cycles, gives 0.89 bytes per host cycle, below
       the 0.9 of the full-rate port.
     - No fallback.  The window's one-cycle answer path is a closure target
       of its own, timed alone at 71 MHz and closed with the whole design.
     - Out of context, the window with reg_port's answer register at 106.38
       to 111.83 MHz (``runs/ooc_timing.md``); ``window_rate`` and
       ``window_rate_no_refusals``: a whole-window write and read at 1.000
       and 0.999 bytes per host cycle without refusals and per accepted edge
       with 10 % refusals; every clock met on four seeds in the
       implementation run of 1e477da (``runs/impl_1e477da.md``).

Capture clock supervision and the status crossing
=================================================

Reading the capture's supervision and status path at commit 60be185 gave
the two faults below.

.. list-table::
   :header-rows: 1
   :widths: 4 8 36 30 30

   * - No.
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - 67
     - High
     - ADC B stops its bit clock, frame lane and data for 20 to 40 us while
       recording.  Frame lock is a flop of the stopped cap clock and
       reaches supervision through a synchronizer, so STATUS keeps frame
       lock B, no FRAME_LOSS is raised, the training time-out is held off
       by that level and the side is never reset.  If the clock never
       returns, the module records nothing and reports both sides locked.
     - The shell's clock check counts a toggle of each cap clock in 1 us
       windows of the sup clock and clears the frame lock that supervision
       takes while a side's clock is out of range, so a stopped clock is a
       frame-lock loss with its flag, count, drop and asynchronous capture
       reset, which holds until the clock is back (specification,
       Section 3.8).
     - Top-level scenario ``bitclock_stop``: ADC B stopped for 30 us and
       then for good while recording, the capture reset within 3 us of the
       last edge, the flags, counts, STATUS and CAPTURE words and one
       retraining checked, records equal to the model; it fails at 60be185
       (``runs/bitclock_stop.md``).  Unit test ``clock_check``: 553
       stops over every cycle of the window, the slowest fall 1.26 us after
       the last edge, clocks 15 % and 30 % off rate out of range, three
       plants caught (``runs/status_cdc.md``).
   * - 68
     - Medium
     - CAPTURE_A and CAPTURE_B crossed from cap to core through one level
       synchronizer per bit.  With routing skew, step 3 to 4 can be read as
       7 and a trainings count of 0x7F to 0x80 as 0xFF.
     - The word crosses whole on a continuous handshake, and while the
       capture reset is seen on, core shows the gray-coded count with bits
       7:0 at 0 (specification, Section 3.9).
     - Unit test ``status_cdc`` with a synchronizer model that resolves each
       bit near an edge at random: 0 errors in five runs of 50,000 to
       100,000 reads, whole words checked; the per-bit crossing is caught
       with torn words (0x7F to 0x80 read as 0x39), and so is the first
       two-path form of the fix, whose count and fields did not pair.  A
       word taken less than one handshake loop before the clock stops does
       not cross, a listed miss (``unit-status_cdc-stopped``).
