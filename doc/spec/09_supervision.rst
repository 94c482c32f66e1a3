Supervision
===========

Supervision runs in sup on the 25 MHz oscillator without a PLL.  It watches
the system clock, PLL_SYS lock, both frame locks and the sync checks, owns
the time state, runs the flywheel, sequences the resets and answers the
bridge's seal requests.  Its registers (Section 9.8) sit in core and reach
sup and sys through the crossings of Section 9.9.

Monitors
--------

The monitors are listed below.  A monitor window is 25 oscillator cycles
(1 us), counted from the end of the sup reset without a gap.

=====================  ====================================================================
Monitor                Loss condition
=====================  ====================================================================
System clock           sys toggles a bit every 8 cycles (Section 4.7); sup counts the edges
                       of the synchronized bit in each window; a count outside 9 to 11 is
                       a loss, seen one sup cycle after the window ends
PLL_SYS lock           the lock output, synchronized, low in any sup cycle
Frame lock A, B        the side's frame lock as the shell's clock check gives it (cleared
                       while the side's bit clock is out of range, Section 3.8),
                       synchronized, falls from 1 to 0 while sys runs, outside the side's
                       own capture reset and the 15 sup cycles after it
Sync check             a report from sys with the mismatch bit while VALID (Section 9.3)
=====================  ====================================================================

A system clock or PLL_SYS lock loss raises SYS_LOSS (sticky flag and
LOSS_COUNT) and is counted once per loss sequence.  A frame-lock loss raises
FRAME_LOSS_A or FRAME_LOSS_B and FRAME_LOSS_COUNT, and so does a side's bit
clock that stops while the side has frame lock.  A frame lock that falls
because the system clock stopped, before the clock monitor has seen the loss,
is counted as a frame-lock loss as well.  STATUS bit 1 shows whether the last
window was in range.  Sticky flags are cleared by the host (write one to
clear).

Loss sequences
--------------

The sequences below run without host action.

System clock or PLL_SYS lock loss:

1. The flag is raised and the time state becomes HOLDOVER (Section 9.4).
2. MASK_REQ is raised to the replayer once MASK_ACK has read low for eight consecutive sup cycles; after MASK_ACK
   the sys, cap_l and cap_r resets are asserted.  While the core is held in
   reset the acknowledge is not awaited, because the replayer is held too.
   The open segment and a segment waiting for its seal are dropped by the
   sys reset.
3. The resets are held for at least 64 sup cycles, and until PLL_SYS is
   locked and the last two complete windows showed the system clock in
   range.  Then sys is released.  When sys reports that 64 sys cycles have
   passed since its release, MASK_REQ is cleared and cap_l and cap_r are
   released.  A loss condition before that point asserts the sys reset
   again without a new SYS_LOSS.  Capture retrains (Section 3.3).
4. The SYS_LOSS epoch changes when MASK_REQ is cleared, so the first
   segment recorded after the loss carries the flag.
5. Recording resumes when the time is valid again and both sides have frame
   lock.

A sys reset forced by the host (RESET_CONTROL) runs the same sequence from
step 2 and moves the time state to HOLDOVER, but raises no SYS_LOSS.

Frame-lock loss on one side:

1. The flag is raised and the drop epoch changes, which drops the open
   segment.
2. That side's capture reset is pulsed for 16 sup cycles; training restarts.
   A training that has not set frame lock 250,000 sup cycles (10 ms) after
   the side's capture reset ended is restarted by another 16-cycle pulse.
3. Recording resumes when both sides have frame lock.  The time stays valid.

A capture reset forced by the host also changes the drop epoch and raises no
flag.

Sync check
----------

While the time is valid, every sync pulse is checked in sys: at edge E + 3
the low SYNC_LOG2P bits of T - 3 must be zero (Section 4.3).  A pulse that
fails the check raises SYNC_MISMATCH (flag and MISMATCH_COUNT), changes the
drop epoch, stops recording and sets the time state to RESYNC.  When no pulse
has arrived within P + 2 cycles of the previous one, MISSING_PULSE_COUNT is
incremented (Section 4.5); the counter keeps running.

Time state
----------

The time state is one of the four below.  Recording needs VALID.

=========  ======================================================================
State      Meaning and exit
=========  ======================================================================
INVALID    after power-up; the first pulse after SYNC_ARM loads SYNC_NEXT_TIME
VALID      every pulse is checked; a loss leads to HOLDOVER, a mismatch to RESYNC
HOLDOVER   the flywheel advances the shadow time; see below
RESYNC     waits for two consecutive pulses exactly P apart; see below
=========  ======================================================================

Sup acts on each pulse report of Section 4.4 as listed below.  Reports
that arrive while sys is not running (from a loss until MASK_REQ is cleared)
are ignored.  A loss or forced sys reset takes every state other than
INVALID to HOLDOVER at once, and cancels a late load that has not yet been
sent.

===========  ==============================  ===========================================================
State        Report                          Action
===========  ==============================  ===========================================================
any          armed                           VALID; TIME_UNCERTAIN cleared; RESYNC; anchor at the pulse
INVALID      other                           none
VALID        mismatch                        RESYNC after a mismatch; SYNC_MISMATCH; drop
VALID        checked, no mismatch            anchor at the pulse
VALID        unchecked                       none (a pulse that met a late load on its way)
HOLDOVER     \|S - M P\| <= bound            late load of M P; VALID; RESYNC; anchor at M P
HOLDOVER     otherwise                       IGNORED_PULSE and IGNORED_PULSE_COUNT
RESYNC       interval bit set                late load of the multiple nearest to T(E) after a mismatch,
                                             or nearest to S after a holdover; VALID; anchor there
RESYNC       interval bit clear              none
===========  ==============================  ===========================================================

S is the shadow time at the pulse (Section 9.5) and M P the multiple of P
nearest to it; a value exactly half way rounds up.  HOLDOVER becomes RESYNC
(after a holdover) as soon as the error bound exceeds P / 4 or when no
calibration has completed since power-up.  In RESYNC the load sets
TIME_UNCERTAIN and raises RESYNC when the state came from a holdover or the
offset D of the load is not zero.  After a mismatch with D = 0 (a spurious
pulse) the counter is only marked valid again, nothing is raised and
TIME_UNCERTAIN is left as it was.  TIME_UNCERTAIN stays set until the host
re-arms the time.

Sup enters VALID when it sends the late load.  Sys applies the load about
four sup cycles later, so the first pulse after any load is checked.  The
RESYNC flag, its epoch and its descriptor bit mean that the counter was
loaded by an arm or by a load with a non-zero offset.

Flywheel
--------

While the time is valid and PLL_SYS locked, sup measures the number N of sys
cycles in a calibration window of 2^CAL_LOG2 oscillator cycles (register,
default 22, 0.168 s).  Sup toggles the window bit at the end of every window,
sys counts its cycles between two toggles and returns N with the bit's new
value (Section 4.6).  Sup takes N when the bit matches the window that just
ended and that window was clean: the time state VALID, PLL_SYS locked and sys
running in every cycle of it.  A change of CAL_LOG2 restarts the window and
marks it and the one before as not clean.  CAL_COUNT shows the last N taken,
saturated at 2^32 - 1 (reached only for CAL_LOG2 of 31 or 32).

The shadow time S has 48 integer and 32 fraction bits.  It advances every
oscillator cycle by N x 2^(32 - CAL_LOG2) in units of 2^-32 sys cycles, and
by the nominal 3.2 sys cycles before the first calibration.  At every anchor
(the pulses named in Section 9.4) S is corrected so that it equals the anchor
time plus the crossing delay at the sup edge at which the report was taken.
That delay is 12 sys cycles: the report leaves sys at E + 4 and is taken by
sup between 80 and 120 ns after the first sup edge that follows, which places
it 10.4 to 13.6 sys cycles after E.  At a HOLDOVER or RESYNC pulse the same
delay is subtracted from S.  The difference between the two crossings is
therefore within one sup cycle (3.2 sys cycles), and rounding S to an integer
adds half a cycle.

The error bound is 8 sys cycles at each anchor, which covers the 3.7 cycles
above with margin, and grows by one sys cycle every 2^BOUND_LOG2 oscillator
cycles (register, default 17, which is 2.4 ppm).  TIME_BOUND shows it.  The
oscillator's stability over an outage is assumed to be within 2 ppm [A], and
the calibration error is 1 in N, 0.075 ppm at the default window.  With the
defaults, the bound reaches P / 4 (4,194,304 cycles) after about 6.1 hours of
holdover (4,194,304 x 2^17 / 25 MHz = 21,990 s).

Seal
----

SEAL_REQ and SEAL_OK are levels.  When sup sees SEAL_REQ rise it waits for
the end of the current window, then for one more complete window.  If both
windows and the interval between them show no loss, no mismatch and both
frame locks set, sup sets SEAL_OK at the end of the second window.  Sup sets
SEAL_DROP as soon as it sees any of these, or finds sys not running when
SEAL_REQ rises, so the answer reaches the recorder before the sys reset of a
loss sequence when the mask handshake lasts longer than the seal request
takes to cross.  Both are cleared when SEAL_REQ falls.  The answer comes at
most 2.2 us after SEAL_REQ rises.

Drop and flag epochs
--------------------

Sup tells the recorder of drops and of descriptor flags through 2-bit gray
counts, which the recorder takes through two-flop synchronizers.  Each count
steps by one (00, 01, 11, 10) at each event below, at most once per sup
cycle.

==============================  =====================================================
Count                           Steps at
==============================  =====================================================
drop_epoch                      sync mismatch, frame-lock loss, capture reset forced by
                                the host
flag_epoch[1:0] RESYNC          every load that raises RESYNC (Section 9.4)
flag_epoch[3:2] SYS_LOSS        the end of a loss sequence (MASK_REQ cleared)
flag_epoch[5:4] FRAME_LOSS      frame-lock loss on either side
flag_epoch[7:6] SYNC_MISMATCH   sync mismatch
==============================  =====================================================

The recorder watches every sys cycle for a change, because four steps
between two segment openings return a count to its value.

Registers
---------

The supervisor answers the register bus in core for its addresses in the
Unit Interfaces document (Register bus), exactly one cycle after
``rbus_valid``.  Its behavior
behind the register map is listed below.

==============================  ===============================================================
Register                        Behavior
==============================  ===============================================================
STATUS                          sup levels reach core through a handshake and are at most
                                20 sup cycles old; bits 8 and 10 to 12 are inputs in core
FLAGS                           sup events arrive as 4-bit wrapping counts with the status,
                                so none is lost; bits 5, 8 and 9 are core event inputs
Counters                        as FLAGS; a write of any value clears them
SYNC_LOG2P, CAL_LOG2,           a value outside the range is refused (REFUSED) and the
BOUND_LOG2                      register is unchanged
SYNC_NEXT_TIME, SYNC_LOG2P,     kept through a core reset; reset only with sup
CAL_LOG2, BOUND_LOG2
CORE_RESET_COUNT                counts a core reset once, at the first core edge at which a
                                synchronized view of the core reset is low after being high;
                                on the kept core reset, so kept through a core reset; a write
                                of any value clears it, and it saturates at 2^32 - 1
RESET_CONTROL                   bits written while a request crosses to sup are merged into it
Read-only registers             a write is answered OK and ignored
Addresses 0x001A to 0x001F      not answered (UNMAPPED)
==============================  ===============================================================

A change of SYNC_LOG2P reaches sys and sup within a few cycles of each other.
The host changes it while the time is INVALID, or arms the time right after.

Clock crossings
---------------

The crossings that the time base and supervision create are listed below.
Level crossings use ``cdc_sync2``, handshakes ``cdc_handshake_bus`` and
resets ``reset_cell``; continuous handshakes send their source value again
after each acknowledge.  For a level, the bound is that the source holds each
value for longer than one destination period, so no change is missed.  For a
handshake, the held data must settle within one destination period and the
status bit within one source period.  The SYNC_ARM and late-load handshakes
drop a transfer caught by a sys reset (Section 10).  A reset cell clears its
domain at once on the asynchronous request and at a destination edge on the
synchronous request, which passes two synchronizer flops first.  Release
passes the same two flops in both cases, with the latencies of Section 10.
The synchronous request is a level registered in sup, so it takes the level
bound.

==================================  ==============  ============================  ===========================
Signal                              From, to        Kind                          Bound
==================================  ==============  ============================  ===========================
clock monitor toggle                sys, sup        level, 2 flops                held 100 ns > 40 ns
sys ready, missing-pulse toggle     sys, sup        level, 2 flops                held >= 3.2 us
SEAL_REQ                            sys, sup        level, 2 flops                held until answered
PLL_SYS and PLL_CORE lock           async, sup      level, 2 flops                held >= 40 ns [A]
frame lock A, B                     shell, sup      level, 2 flops                held >= 40 ns
host clock toggle                   host, sup       level, 2 flops                held 133 ns > 40 ns
MASK_ACK                            core, sup       level, 2 flops                four-phase
pulse report, 52 bits               sys, sup        handshake                     settle < 40 ns
calibration count, 35 bits          sys, sup        handshake                     settle < 40 ns
late load, 48 bits                  sup, sys        handshake                     settle < 12.5 ns
SYNC_ARM time, 48 bits              core, sys       handshake                     settle < 12.5 ns
SYNC_LOG2P, 6 bits                  core, sys       continuous handshake          settle < 12.5 ns
settings, 17 bits                   core, sup       continuous handshake          settle < 40 ns
time copy, 48 bits                  sys, core       continuous handshake          settle < 18.75 ns
status and event counts, 100 bits   sup, core       continuous handshake          settle < 18.75 ns
RESET_CONTROL, 5 bits               core, sup       handshake                     settle < 40 ns
SYNC_ARM armed                      sys, core       level, 2 flops                held until the pulse
calibration window bit              sup, sys        level, 2 flops                held >= 2^CAL_LOG2 sup
sys, cap_l, cap_r, core, link       sup, each       reset cell, both requests     request held >= 40 ns
resets
host reset                          sup, host       reset cell, asynchronous      release synchronized
monitor reset, kept core reset      sup, sys/core   reset cell, asynchronous      release synchronized
power-on reset                      async, sup      reset cell, asynchronous      release synchronized
drop and flag epochs                sup, sys        gray count, 2 flops in the    one bit per step, each
                                                    recorder                      value held >= 40 ns
SEAL_OK, SEAL_DROP                  sup, sys        level, 2 flops in the         held until SEAL_REQ falls
                                                    recorder
MASK_REQ                            sup, core       level, 2 flops in the         four-phase
                                                    replayer
==================================  ==============  ============================  ===========================

No path inside one clock domain of these units is a multicycle or false
path.
