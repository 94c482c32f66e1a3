Time Base and Sync
==================

The time base (``timebase``) runs in sys.  It holds the time counter, takes
the sync pulse through a fixed chain of flops, checks or loads the counter at
every pulse and reports each pulse to the supervision (Section 9).  It also
counts the sys cycles of each calibration window and drives the toggle that
the system clock monitor counts.

Time counter
------------

The time counter T is 48 bits wide and counts sys cycles (12.5 ns).  It wraps
after 2^48 counts, about 40.7 days.  Records carry the low 24 bits of a
sample's time; segment markers carry all 48 bits (Section 7).  The counter is
valid only after it has been loaded at a sync pulse (Section 9.4).  Recording
does not start while the counter is invalid.

In this section T(k) is the counter value after sys edge k.  The sys reset
clears T to zero and marks it invalid.  The counter keeps counting while it
is invalid.

Sync input
----------

The clock distribution sends a sync pulse every P samples, P = 2^SYNC_LOG2P
(register, default 24, range 8 to 32).  Each pulse marks a sample whose time
is a multiple of P.  The pulse is high for one sys period, and both of its
edges must lie in the sync input window, which the pin plan (Section 5.3)
derives from the setup and hold times of the sync input register [A].

The pulse passes a fixed chain of three sys flops: the I/O register in the
shell (``sync_reg``), a second stage and the edge detector.  The edge
detector is set when the second stage is high and was low one cycle before,
so a pulse longer than one period acts once.  Let E be the sys edge at which
the I/O register first captures the pulse high.  The pulse acts on the
counter at edge E + 3: a load sets T(E + 3) = M P + 3, and a check compares
T(E + 3) with M P + 3.  The sample taken by the ADC at edge E therefore has a
time that is a multiple of P, and the latency from the sync pin to the time
counter is exactly three sys cycles.  No path of this chain passes a
handshake or a synchronizer.

The pulse time of a pulse is T(E) = T(E + 3) - 3, taken after any load at
E + 3.

Loads and checks
----------------

Every pulse is handled at E + 3 by the first rule that applies below.

======================  ===================================================================
Condition at E + 3      Action
======================  ===================================================================
SYNC_ARM armed          T(E + 3) = SYNC_NEXT_TIME + 3, T becomes valid, the arm is used up
late load in the cycle  the load is applied (below); the pulse is reported unchecked
T valid                 check: the low SYNC_LOG2P bits of T(E) must be zero; a failed check
                        makes T invalid at once, so recording stops in the next cycle
T invalid               T counts on; the pulse is reported unchecked
======================  ===================================================================

A late load comes from the supervision when the multiple M is only known
after the pulse (Section 9.4).  It carries the offset D = M P - T(E), which
sys adds to the counter at the edge where the load arrives:
T(k) = T(k - 1) + 1 + D.  Because T counts every cycle since E, the result is
the same as a load at E + 3.  A late load also makes T valid, and a load with
D = 0 does nothing else.  The offset form keeps the load exact when further
pulses arrive before it, which a load of an absolute value would not.

Pulse report
------------

Each pulse is reported to sup through a handshake crossing.  The report is
52 bits wide, as listed below.

=====  ============  ======================================================
Bits   Field         Meaning
=====  ============  ======================================================
47:0   pulse time    T(E)
48     armed         the pulse made the SYNC_ARM load
49     checked       the pulse was checked
50     mismatch      the check failed
51     interval      the pulse came exactly P sys cycles after the previous
                     pulse seen since the sys reset
=====  ============  ======================================================

A report waits in sys until the crossing is free, which takes at most
32 sys cycles.  A pulse that arrives while its predecessor's report still
waits replaces that report, and the armed and mismatch bits of both are
kept, so neither event is lost.

Intervals and missing pulses
----------------------------

Sys counts the cycles since the last pulse.  The interval bit of a report is
set when that count is exactly P at E + 3, that is, when the two pulses are
exactly P sys cycles apart.  When P + 2 cycles pass after a pulse without
another pulse, sys raises a missing-pulse event, and then again every P cycles
until a pulse arrives.  These events are counted in MISSING_PULSE_COUNT.
Nothing is counted before the first pulse after a sys reset.

Calibration count
-----------------

Sup toggles a window bit at the end of every calibration window (Section
9.5).  Sys takes the bit through a two-flop synchronizer and counts the sys
cycles between two consecutive toggles.  It sends this count N (34 bits) and
the new value of the bit through a handshake crossing.  The first toggle
after a sys reset only starts a count.  The synchronizer places each toggle
within one sys cycle, so N is exact to one count.

Clock monitor toggle
--------------------

Sys toggles a monitor bit every 8 sys cycles, 10 edges per microsecond, for
the system clock monitor (Section 9.1).  The bit runs on the monitor reset,
which is released once after power-up and never asserted by the loss
sequences, so that sup sees the clock return while sys is held in reset.  A
ready level rises 64 sys cycles after the sys reset ends and tells sup that
the sys logic has run for that long.

Time-of-sync register
---------------------

After power-up, and whenever the supervision cannot name the multiple of P
with certainty, the host names it.  The host writes the time of a coming sync
pulse to SYNC_NEXT_TIME and then writes SYNC_ARM.  The first sync pulse after
the arm reaches sys loads that time.  Every module of a scanner therefore
carries the same time.  The host computes the value from the time of another
module and the sync period, and must leave at least 100 sys cycles between
its SYNC_ARM write and the pulse it names.

STATUS bit 13 (SYNC_ARM pending) is set from the write until the pulse that
uses the arm.  A sys reset cancels an arm that is waiting in sys or still
crossing to it; the bit then clears without a load, and the host arms again.
An arm written in the last sys cycles of the reset may reach sys after it
(Section 10) and then stays pending, which the bit shows.
A new SYNC_ARM while one is pending replaces its time.

Time snapshot
-------------

Sys sends T continuously to the core through a handshake crossing, so the
core holds a copy that is at most 32 sys cycles old.  A read of TIME_LO
returns bits 31:0 of that copy and keeps bits 47:32 for the next read of
TIME_HI, so the two halves always belong to one value.
