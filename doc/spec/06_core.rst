Chip Core
=========

The chip core processes one sample of all 16 channels per accepted
segment-port cycle.  In this section n is the sample index since the last
sample with seg_restart, x_n the 12-bit sample of a channel, and every rule
advances only on cycles with seg_valid.  The bit-exact model implements the
same rules (Section 13).

The core reads the segment port as follows.  seg_time, seg_restart,
seg_update and seg_flags are taken only on a sample with seg_first, and
seg_last on any sample.  The time t of a sample with seg_first is seg_time;
the time of every other sample is the time of the previous sample plus one.
A source must therefore send seg_time equal to that count on a seg_first
sample without seg_restart.  A seg_update less than 64 processed samples after
the last applied one is ignored (Section 6.7).  After a core reset the core discards samples up
to the first sample with seg_first and seg_restart.  Discarded samples are
not counted and not processed.

The sample count is the number of samples processed since the core reset.
The first processed sample has count 0.  The circular buffers (Section 6.4)
and admission (Section 6.6) use it, and it never restarts with seg_restart.

Configuration
-------------

The processing registers below are shadowed.  The host writes them, then
writes CONFIG_COMMIT with an 8-bit configuration identifier.  At the next
sample with seg_update the committed set becomes active for that sample and
all later ones, and the identifier goes into the segment marker.  While a
commit is pending, writes to processing registers are refused.  Without a
commit, nothing applies.

==============  =====  ========  ==============================================
Setting         Width  Scope     Meaning
==============  =====  ========  ==============================================
THRESHOLD       13     channel   trigger level T on d_n, 1 to 4,095
REARM           13     channel   re-arm level R on d_n, 0 to T
LIB_SLOT_A      3      global    library slot of layer A
LIB_SLOT_B      3      global    library slot of layer B
LAYER_SELECT    16     channel   bit c set: channel c uses layer B
O_A             8      global    phase offset of layer A, 1/64 sample
O_B             8      global    phase offset of layer B, 1/64 sample
==============  =====  ========  ==============================================

O_A and O_B are two's complement numbers from -128 to 127 in the register
LAYER_OFFSET, and every value is accepted.  T and R are unsigned and compared
with the signed d_n.  A THRESHOLD write
with T outside 1 to 4,095 or R above T is refused, so the active
configuration always holds valid levels.  Reads of the processing registers
return the values written by the host, not the active ones.  The committed
configuration is the written set while a commit is pending and the active
set otherwise.

A sample with seg_update and no commit pending leaves the configuration
unchanged and its marker carries the active identifier.  After a core reset
the configuration is the reset configuration, identifier 0, with T = 100,
R = 50, LIB_SLOT_A = 0, LIB_SLOT_B = 1, LAYER_SELECT = 0 and O_A = O_B = 0.

A detector with two crystal layers on one APD gives pulses of two shapes.
A channel fits every pulse with the library and the offset of the layer that
its LAYER_SELECT bit names, including a channel whose APD sees pulses of both
layers.  The pulse of the other layer is then fitted with the wrong shape and
offset (Section 13.8.1).

Baseline
--------

Each channel keeps a 16-bit accumulator A holding sixteen times the baseline.
The baseline used at sample n is B_n = A >> 4 before sample n updates A, and
the baseline-subtracted sample is d_n = x_n - B_n (13-bit signed).  A takes
its samples with a delay of D = 6 samples, the most that a window reaches
ahead of its trigger sample (Section 6.3).  When a trigger starts, no sample
of its window has entered A yet.

* On a sample with seg_restart (n = 0): A = 16 x_0, so B_0 = x_0 and d_0 = 0,
  and the hold counter H is cleared.
* A hold counter H (5 bits) is set to 30 when d_n >= T and otherwise counts
  down to 0.  The sample is held if d_n >= T or H was above 0 before it.
* Samples 1 to 5 leave A unchanged.  For n >= 6, a sample that is not held,
  or any sample with n < 16, updates A = A - (A >> 4) + x_(n-6).  A never
  exceeds 65,520.

A sample n >= 16 with d_n >= T holds samples n to n + 30, so x_(n-6) to
x_(n+24) never enter A.  That range covers the whole window of a trigger at n
and 24 samples of pulse tail after the last sample above T.  The delayed
sample always belongs to the current segment, because samples before n = 6
do not read it.  On samples 6 to 15, x_0 to x_9 enter A whether held or not,
so a pulse at the start of a segment cannot freeze a baseline that has not
settled.  Triggers before n = 16 are suppressed (Section 6.3), so the
earliest window that gives a record starts at x_10, after these updates.

A seg_update without seg_restart leaves A, H and the delayed samples
unchanged.  The configuration it applies gives T for the hold decision from
that sample on.  The delayed samples need no clearing at a core reset,
because every segment starts with seg_restart and samples 1 to 5 do not
read them.

Trigger
-------

The trigger state of a channel is an armed bit and one pending trigger with
its age, the number of samples since its start.

1. A crossing is a sample with the channel armed and d_n >= T.  A crossing
   disarms the channel.  A disarmed channel re-arms on a sample with d_n < R.
   seg_restart arms the channel.
2. A crossing with no pending trigger starts one at n with the pile-up mark
   clear.  A crossing at n + 1 to n + 14 of a trigger pending since n sets
   that trigger's pile-up mark and increments PILEUP_COUNT.
3. The peak m is the first maximum of d over samples n to n + 5, that is the
   earliest of equal maxima.  The window is the 16 samples from w = m - 6 to
   m + 9.  The coarse time and fine phase are formed from t(m), the time of
   sample m, and the offset of the trigger (Section 6.10).
4. At sample n + 15 the pending trigger ends, before the crossing test of
   that sample, and becomes a request, unless it is suppressed at an edge
   because n < 16.  A crossing at n + 15 therefore starts a new trigger.
5. A sample with seg_last ends every trigger pending at it, one that starts
   on it included, unless the trigger reaches n + 15 on that sample.  Such a
   trigger is suppressed at the edge.  A seg_restart clears a pending trigger,
   which is then also suppressed at the edge.
6. Every suppressed trigger increments EDGE_COUNT of its channel once.
7. The library slot, the layer bit and the phase offset of the trigger are
   taken at sample n from the active configuration: LIB_SLOT_B, layer 1 and
   O_B if the channel's LAYER_SELECT bit is set, otherwise LIB_SLOT_A,
   layer 0 and O_A.  All three travel with the event.

The window lies between n - 6 and n + 14, so a request at n + 15 never waits
for a sample, and a trigger not suppressed at an edge has its whole window
inside its segment.  In a prototype segment of L samples (seg_last on the
last one only) a trigger at n is suppressed if n < 16 or n >= L - 15.

Circular buffer
---------------

Each channel writes d_n into a 1,024-entry circular buffer (one EBR,
1,024 x 18, 13 bits used) on every sample, at the address given by the
sample count modulo 1,024.  The address does not restart with seg_restart,
because a window of the previous segment may still wait in the queue when
the next segment starts.  The window of a request is read from it by the
dispatcher.  Admission (Section 6.6) guarantees that every window is read
before any of its entries is overwritten; the testbench asserts this on
every read.

Order of the rules
------------------

One sample of one channel is processed in the order below.

1. On a sample with seg_restart the accumulator is loaded, H is cleared,
   the channel is armed and a pending trigger is cleared (Section 6.3).
2. d_n is formed, the hold decision is taken, H and then A are updated.
3. A trigger pending since n - 15 ends as a request or is suppressed.
4. The crossing test: an armed channel with d_n >= T is disarmed, and the
   pending trigger gets its pile-up mark, or else a new trigger starts.
   Otherwise a disarmed channel with d_n < R is re-armed.
5. On a sample with seg_last, the triggers still pending are suppressed.

After all channels, admission runs on the requests of the sample (Section
6.6), and the sample count is incremented.

Admission
---------

Requests are admitted by a modelled backlog BL (0 to 48), common to all
channels and kept across segments until a core reset.

1. On every sample whose sample count is 15 mod 16, BL is decremented if it
   is above 0.  The first decrement after a core reset therefore falls on the
   16th processed sample.
2. Then the requests of that sample are taken in ascending channel order.  A
   request is admitted and BL incremented while BL < 48.  Otherwise it is
   rejected and BUSY_COUNT of its channel incremented.  An admitted request
   increments REQUEST_COUNT of its channel.

While the output queue of the event builder holds 16 or more of its 32
entries, every request is rejected and BL is not incremented.  The model does
not follow this rule, so the records and counters of the time in which it
acts differ from the model's.  It can act only when the link FIFO is full.
While lfifo_wr_ready is high the output queue is written to the link FIFO in
every cycle, and items reach it at most one per cycle, so it never holds more
than one entry.  It reaches 16 entries only after a long run of cycles
without a link FIFO write.  lfifo_wr_ready is low only while the link FIFO holds 1,024
entries (or core is in reset).  At the rated load the link drains the FIFO
faster than the core fills it (Section 12), so it never fills.  The FIFO
fills only when the framer stops reading because the link is stopped or held
in reset, and at the rated 2.7 million records per second the 1,024 entries
then take about 380 us to fill.

The engines serve one event per 16 cycles at full load (Section 6.8), never
less than BL falls, so an admitted event waits at most 16 (BL + 2) cycles for
its grant after it reaches the dispatcher.  The margin this leaves in the
circular buffer is derived with the pipeline depths in Section 6.15.

Dispatch
--------

Admitted requests are served oldest first: in order of request sample and,
within one sample, in ascending channel order.  A sample with seg_update
places a segment marker in the same order, ahead of that sample's requests.
Grants go to the engines in strict rotation 0, 1, 2, 3.  A grant needs the
window bus and the shadow register of the next engine in rotation.  The
window bus carries one sample per cycle, 16 cycles per grant, so one grant is
made per 16 cycles at most.  A marker takes no grant and no engine, and
passes the dispatcher in one cycle.

The dispatcher also holds one credit for each entry of the event builder's
output queue.  Every marker and every grant takes a credit, and every write
to the link FIFO returns one, so the engines and the event builder never
stall.

Samples with seg_update must lie at least 64 processed samples apart.  A
seg_update that comes sooner is ignored: the sample applies no configuration,
gives no marker and increments UPDATE_IGNORED_COUNT.  Its seg_restart, if
set, still acts.  The model accepts updates 16 or more samples apart, so a
source that breaks the 64-sample rule gives markers that the model has and
the core has not.

Queue depths
~~~~~~~~~~~~

Admitted samples wait in two queues.  The sample queue holds one group per
sample with a marker or an admitted request (32 entries in distributed RAM
and up to 3 entries in its output stage).  A serializer splits the head
group into its marker and its events, one item per cycle, and writes them to
the event queue (512 entries, block RAM) in dispatch order.  Grants and
markers leave the event queue.  The serializer stops only when the event
queue holds 511 entries.

The serializer therefore drains the sample queue at one item per cycle,
apart from 2 cycles of read latency when a group enters an empty queue.
Samples enter at most one per cycle.  Over any k consecutive samples the
number of items A(k) is bounded by three rules: requests of one channel lie
at least 15 samples apart (Section 6.3), BL admits at most 48 events plus one
per decrement, and markers lie at least 64 samples apart.

    A(k) <= min(16 ceil(k / 15), 48 + ceil(k / 16)) + ceil(k / 64)

The items not yet serialized are at most A(k) - (k - 1) + 2 for the worst k.
That maximum is 19 + 2 = 21, at k = 31 (48 events and one marker).  Every
waiting group holds at least one such item, so at most 21 groups wait.  The
values of the bound are listed below.

=====  ======  ===========================
k      A(k)    A(k) - (k - 1)
=====  ======  ===========================
1      17      17
16     33      18
31     49      19
46     52      7
=====  ======  ===========================

Admission keeps a guard at the full depth.  It rejects every request while
24 or more groups are in the queue memory.  The guard acts 5 cycles late,
and one marker may follow, so the memory never holds more than 30 groups
with events.  The guard lies above the bound of 21, so it never acts on
legal input while the link takes frames, and the testbench fails if it
does.  The deepest fill measured is 9 groups, with 8 channels triggered at
once and the other 8 on the following samples.

The event queue holds at most the events that BL counts plus the markers of
their wait, far below 512 entries.  The deepest fill measured is 47 entries
with BL at 48.

A link FIFO that refuses writes for more than about 34,000 samples fills the
event queue with markers (one per 64 samples at most, 511 entries) and then
the sample queue.  A sample group that arrives while the sample queue holds
32 groups is lost, and its marker is counted in MARKERS_LOST.  Such a group
never holds an event.  The guard has rejected every request since the queue
reached 24 groups, and the at most six groups with events that follow its
late action leave the queue at 30 groups or fewer.  The samples of a lost
group are still processed, so its triggers are counted in BUSY_COUNT.  The
host accounts for every segment and record with the identities below, read
after the link has drained.

=========================================  =================================================
Identity                                   Terms
=========================================  =================================================
markers received = MARKERS_SENT            good marker frames since the last core reset
markers received + MARKERS_LOST =          every replayed or played segment gives one
SEGMENTS_REPLAYED + SEGMENTS_PLAYED -       marker (SEGMENTS_PLAYED, Section 14.5)
UPDATE_IGNORED_COUNT
records received = RECORDS_SENT            records in good record frames
sum of REQUEST_COUNT = records received    every admitted event ends as a record, an aborted
+ RECORDS_ABORTED + OVERRUN_COUNT          record or an expired event
=========================================  =================================================

Expired events
~~~~~~~~~~~~~~

If the link FIFO refuses writes for long, the credits run out and admitted
events wait beyond the margin of Section 6.15 while the circular buffers are
overwritten.  Such an event is dropped at the head of the event queue and
counted in OVERRUN_COUNT, so no record is made from overwritten samples.
An event of request sample s expires one cycle after sample s + 960 reaches
the dispatcher.  The dispatcher keeps the number of events admitted at each
of the last 960 samples (one EBR) and counts the events of every sample that
expires.  Events leave the event queue in admission order, so the head event
is expired while fewer events have left the queue than have expired.  The
count does not depend on how long the event waited, so a stall of any
length is handled.

A grant made before expiry reads its last window sample 18 cycles later.
By then the circular buffer holds samples up to s + 983, while the window
starts no earlier than s - 21 and its first entry is overwritten only by
sample s + 1003.  In legal operation an event is granted within
9 + 16 (BL + 2) = 809 samples, well before expiry, so no event expires.

Correlation engine
------------------

Each engine holds a current window and a shadow window.  It evaluates the
current window one phase per cycle, 16 multiply-accumulates per phase, for
phases 0 to 63, while the dispatcher loads the next window into the shadow
register.  Every engine takes exactly 64 cycles per event and starts the next
event in the cycle after phase 63 if its shadow is loaded.  With equal times
and rotation, results leave the engines in grant order.

For window samples d_0 to d_15 (13-bit signed) and coefficients h_p[k]
(18-bit signed) the correlation of phase p is

    c_p = sum over k of d_k * h_p[k]

a 34-bit signed value, exact because abs(d_k) <= 4,095.  The best phase is
the p with the largest c_p; on a tie the lower p wins.  The engine also
returns S = sum of d_k^2 (28 bits, unsigned), accumulated while the window is
loaded.

Reference library
-----------------

Each engine's library is eight PDPW16KD memories of 512 x 36, read 36 bits
wide.  Memory j holds coefficients 2j (bits 17:0) and 2j + 1 (bits 35:18) at
address 64 s + p for slot s (0 to 7) and phase p.  All four engines hold the
same library.  The host writes one coefficient per register write to the
library window (Section 8.4), into all four engines at once.

The memory cells have no byte enable, so a ninth copy of the library (eight
more EBR) is kept for writes.  A write reads the 36-bit word from this copy,
replaces the addressed coefficient and writes the word into the copy and the
four engines.  Coefficients never written are undefined, except that slots
0 and 1, which the reset configuration selects, read as zero in the engines
from power-up until the host writes a coefficient of that slot.  Power-up is
the chip's power-on reset, which in the prototype is the power-on reset
counter that starts every domain reset.  A core reset, from RESET_CONTROL or
from a PLL_CORE unlock, does not blank them.  Every slot once written
therefore keeps its contents across every later core reset, and a segment
processed on the reset configuration makes its records from the libraries
last written, as the bit-exact model does.  A segment processed on slot 0 or
1 before any write makes its records from zero coefficients.

Slots 0 and 1 are in use by the reset configuration, so the host first loads
a library into another slot and then commits a configuration that selects
it.  A slot can be loaded again once it is no longer in use, and the
configurations committed after that load search the new library.

Phase p of a library generated for offset O is the pulse starting at window
time 1 + (p - O) / 64 samples (Section 13.2).  The offset moves the 64
phases as a block, so that they cover the starts that the first-maximum rule
gives for the layer's pulse shape.  The library and offset shipped for each
layer in ``tests/cases`` are generated by the model (Section 13.2).

Event builder
-------------

The event builder takes engine results in grant order and markers in their
place in that order.  For a result with best phase p, correlation c, energy
S and offset O it computes

* the fine time T64 = 64 (t(m) - 5) + p - O, two's complement, from which the
  record takes the coarse time C = T64 >> 6 and the fine phase T64 & 63;
* amplitude = c >> 17, clamped to 0 to 65,535;
* q = S - ((c >> 9)^2 >> 18), and quality = q >> 2 clamped to 0 to 4,095
  (0 when q is negative).

Shifts are arithmetic.  With O = 0 the coarse time is t(m) - 5 and the fine
phase is p.  q keeps nine more bits of c than c >> 18, because the
truncation of c >> 18 alone gives an error of up to 2 (c >> 18) in q, far
above the residual of a clean pulse.  c >> 9 has 25 bits, and its square
fits 49 bits unsigned.  The event builder writes the record, or the marker,
to a 32-entry output queue, from which entries go to the link FIFO whenever
lfifo_wr_ready is high.

Record
------

Each detected pulse gives one 64-bit record.  Its fields are listed below.

=======  =====  ==================================================================
Bits     Width  Field
=======  =====  ==================================================================
63:60    4      channel
59:36    24     coarse time C = T64 >> 6, low 24 bits (Section 6.10)
35:30    6      fine phase T64 & 63; the pulse starts at (C + phase / 64) x 12.5 ns
29:14    16     amplitude
13:2     12     quality
1        1      pile-up mark
0        1      library layer (0 = A, 1 = B)
=======  =====  ==================================================================

Segment marker
--------------

Each sample with seg_update gives one marker.  Its 64-bit payload is listed
below.

=======  =====  ==================================================================
Bits     Width  Field
=======  =====  ==================================================================
63:16    48     time of the sample with seg_update
15:8     8      active configuration identifier, after the apply at that sample
7:0      8      bits 5:0 descriptor flags 5:0 (Section 5.3); bit 6 set on the
                first marker after a core reset, bit 7 set when the sample has
                seg_restart
=======  =====  ==================================================================

Library slot use
----------------

A slot is in use while it is LIB_SLOT_A or LIB_SLOT_B of the active or the
committed configuration, while a pending trigger has taken it, or while any
admitted event that will search it has not left the event builder.
LIB_SLOTS_BUSY shows the slots in use.  A library write to a slot in use is
refused, so an engine never reads a row that is being written.

Registers
---------

The core answers the ``chip_core`` addresses of the Unit Interfaces document
(Section 2) one cycle after the access.  The outcomes that the register map
does not give are listed below.

==========================================  ==========================================
Access                                      Outcome
==========================================  ==========================================
Write to CONFIG_STATE or LIB_SLOTS_BUSY     ignored, status OK
Read of OVERRUN_COUNT (0x002D)              events dropped at expiry (Section 6.7)
Read of UPDATE_IGNORED_COUNT (0x002E)       seg_update samples ignored (Section 6.7)
Read of MARKERS_LOST (0x002F)               markers lost at the full sample queue (Section 6.7)
Read of CONFIG_COMMIT or the library        zero, status OK
THRESHOLD write with invalid levels         refused (Section 6.1)
Library write to a slot in use              refused, nothing written
Counter write                               clears the counter in the answer cycle;
                                            increments in the write cycle and the
                                            answer cycle are lost
==========================================  ==========================================

EDGE_COUNT can grow by two in one sample, when a trigger ends suppressed and
a new one starts on a sample with seg_last.  BACKLOG_HIGH_WATER holds the
largest BL of any cycle since it was cleared, so a read after a clear
returns the current BL.

Pipeline and buffer margin
--------------------------

The pipeline depths of the RTL, in core cycles, are listed below.  A sample
is processed in every cycle at most, so a depth in cycles is also a bound in
samples.

===============================================================  ======
Step                                                             Cycles
===============================================================  ======
Circular buffer write of the request sample to the head of the   9
dispatcher's queue, queues empty
Grant to the read of the last window sample                      18
===============================================================  ======

A window starts at most 21 samples before its request sample.  Its last
sample is read at most 21 + 9 + 16 (BL + 2) + 18 samples after the window
start was written, which is 848 samples with BL = 48, so 176 samples of the
1,024-sample buffer are spare.  The largest distance measured is 797
samples.  Only a link FIFO that refuses writes can lengthen the wait, and
then events expire (Section 6.7).
