Speed Bridge
============

Recording and replay
--------------------

The speed bridge records segments of SEG_LENGTH samples of all 16 channels
(register, default 2,048, multiple of 16 from 64 to 2,048) in sys and replays
them in core.  Each channel has two buffers of 2,048 x 12 bits, both held in
one 4,096 x 12 memory of three EBR (4,096 x 4 each) with the buffer number as
the top address bit.  One controller serves all 16 channels, because all
channels open and close their segments on the same sample.

The recorder opens a segment on the first sys cycle at which RECORD_ENABLE is
set, the time counter is valid, both sides have frame lock, cap_valid is set,
no drop is pending and a buffer is Free (Section 5.2).  When both buffers are
Free, the one not used by the last segment is taken.  The sample of the
opening cycle is the first sample.  Its stamp and the descriptor flags
(Section 5.3) are written into that buffer's descriptor, and from then on one
sample of every channel is written per sys cycle.  RECORD_ENABLE and
SEG_LENGTH are read only when a segment opens, so a segment that is open
when recording is disabled is completed and sealed.  A cycle without
cap_valid inside a segment drops the segment, because its samples would no
longer be contiguous.  After the last sample the recorder seals the segment
(Section 5.2.1) and offers the buffer to the replayer.

The replayer takes offered buffers in the order they were closed.  It
presents the descriptor with the first sample on the segment port and then
one sample of every channel per core cycle, and marks the last sample.  A
replay of 2,048 samples takes 2,048 core cycles (38.4 us) plus a turnaround
of at most 16 cycles between segments.  During one replay period one 25.6 us
segment is recorded, so two-thirds of the input is processed.

Ownership
---------

Ownership of each buffer b passes by two levels.  Each crosses through a
two-flop synchronizer.

==========  ==========  ==================  ==========================================================
Level       Driven by   Synchronizer reset  Meaning when 1
==========  ==========  ==================  ==========================================================
FULL[b]     recorder    0 in core           buffer b is sealed and offered to the replayer
HOLD[b]     replayer    1 in sys            the replayer owns buffer b (waiting to replay or replaying)
==========  ==========  ==================  ==========================================================

The recorder keeps the state of each buffer as listed below.  FULL[b] is set
exactly in state Offered.  HOLD[b] is the level seen through the
synchronizer.

=========  ======================================================================================
State      Meaning and exit
=========  ======================================================================================
Free       owned by the recorder; a segment may open in it if HOLD[b] = 0
Write      a segment is being written; exit to Closed after the last sample, to Free on a drop
Closed     complete, waiting for the seal channel; exit to Sealing, to Free on a drop
Sealing    SEAL_REQ is raised for b; exit to Sealed on SEAL_OK, to Free on SEAL_DROP or a drop
Sealed     sealed, waiting until no other buffer is Offered and no older segment is pending
Offered    FULL[b] = 1; exit to Returning when HOLD[b] = 1 is seen, clearing FULL[b]
Returning  owned by the replayer; exit to Dwell when HOLD[b] = 0 is seen
Dwell      16 sys cycles with HOLD[b] = 0, then Free; HOLD[b] = 1 seen meanwhile returns to Returning
=========  ======================================================================================

The replayer takes buffer b (raises HOLD[b]) only when it sees FULL[b] = 1,
holds at most one buffer at a time, and clears HOLD[b] only after its replay
is done and it sees FULL[b] = 0.  Neither level is a toggle, so either side
can rebuild its state from the peer's levels after its own reset.

The rules below keep both sides' views consistent.  Each was found necessary
by the protocol model (Section 5.6), which reports an error when the rule is
removed.

* At most one buffer is Offered at any time, and sealing and offering follow
  the order in which buffers were closed.  The replayer therefore needs no
  order information: it replays buffers in the order they are offered.
* The Dwell state covers a replayer that acts on a FULL level it has not yet
  seen fall.  A take on such a stale level reaches sys within 3 core cycles
  plus 3 sys cycles of the fall, well inside the 16 sys cycles of the dwell.
* After a sys reset the HOLD synchronizer reads 1 and every buffer starts in
  Returning.  A buffer that the replayer holds across the sys reset is
  therefore never taken for writing.

Seal
~~~~

A closed segment is not offered at once.  The recorder raises SEAL_REQ to
supervision with the buffer number held on seal_buffer.  Supervision
answers SEAL_OK only after a complete 1 us monitor window that began after
SEAL_REQ was seen has passed with the sys clock in range, PLL_SYS locked,
both frame locks set and no sync mismatch.  If a loss is seen first,
supervision answers SEAL_DROP and the segment is dropped like an open one.
The seal takes at most 2.3 us, which the 12.8 us between the end of a
recording and the end of the replay that frees the next buffer hides.

The seal is a four-phase handshake.  SEAL_REQ falls only after an answer
and rises again only after both answers are low and SEAL_REQ has been low
for 32 sys cycles (more than three sup cycles), so supervision sees every
fall.  This matters after a sys reset, which drops SEAL_REQ at any point.
When a drop meets a segment in Sealing, the buffer is freed at once, and
SEAL_REQ stays up until the answer arrives, which is then discarded.  A drop
seen in the same cycle as an answer wins, and SEAL_OK together with
SEAL_DROP counts as SEAL_DROP.  A segment that has received SEAL_OK is
complete and is kept by a later drop.

Drop of the open segment
~~~~~~~~~~~~~~~~~~~~~~~~

On a loss of the system clock or of PLL_SYS lock, supervision resets sys
through the reset-entry handshake below.  On a frame-lock loss or a sync
mismatch, supervision changes the drop epoch (drop_epoch, a 2-bit gray
count).  The recorder then abandons the open segment and any segment in
Closed or Sealing and returns those buffers to Free.  No segment opens for
8 sys cycles after a drop, so the end of the dropped segment is seen in
core.  Dropped segments are counted (SEGMENTS_DROPPED) and flagged in the
next segment's descriptor.

Reset-entry handshake
~~~~~~~~~~~~~~~~~~~~~

Before sys is reset, supervision raises MASK_REQ to the replayer.  The
replayer stops taking offered buffers, keeps replaying a buffer it has taken,
and answers MASK_ACK (MASK_REQ through a synchronizer and one flop).  Only
then is the sys reset asserted.  After the sys reset is released and its
clock has run for at least 64 sys cycles, supervision clears MASK_REQ and the
replayer takes offered buffers again.

The sys reset clears FULL, so a segment that was Offered but not taken is
lost and counted as dropped in core.  A segment half-written when sys was
reset is never taken, because its FULL level was never set and its buffer
restarts in Returning.  The recorder ignores drop and flag epoch changes for
8 sys cycles after the release, while its synchronizers fill, and opens no
segment in that time.  The write address and data registers of the memory
have no reset, so a reset edge close to a clock edge can only write into the
buffer that the recorder owns.

Core reset
~~~~~~~~~~

After a core reset the replayer has no state.  For the first 63 core cycles
it takes nothing and marks every buffer it sees Offered.  After the window
it takes each marked buffer, returns it without replaying it and counts it as
dropped, because such a buffer may have been replayed in part before the
reset.  A buffer that the recorder had already seen taken has FULL low and is
reclaimed through Returning and Dwell.  The window outlasts a synchronizer
into core and the recorder's answer to a HOLD level in flight.  The core
reset also returns CONTROL, SEG_LENGTH and the counters to their reset
values.

Requirements on supervision
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The protocol relies on the supervision behavior below.  Each item is a design
rule of the model and gives an error when removed.

* A drop epoch change made before SEAL_OK reaches sys before SEAL_OK.  The
  seal's monitor window is far longer than the synchronizer, so this holds
  when SEAL_OK is given no earlier than one window after SEAL_REQ was seen.
* From a system clock or PLL_SYS lock loss until the sys reset is released,
  every seal request is answered SEAL_DROP.  Otherwise a core held in reset
  can delay MASK_ACK past the seal window, and a segment written with a bad
  clock is sealed.
* MASK_REQ falls no earlier than 64 sys cycles after the sys reset release,
  so every FULL fall caused by the reset has reached core.  The same wait
  lets every busy fall reach core, so a Sealed segment that the reset lost
  is counted as dropped before MASK_REQ falls.  The model needs either this
  or the busy term of bridge_empty (Section 14.3), and gives an error only
  when both are removed.
* After MASK_REQ falls, MASK_ACK must be seen low for 8 consecutive sup cycles
  before MASK_REQ may rise again.  A MASK_ACK pulse caught by the
  synchronizer across a core reset is otherwise taken for the answer to the
  next request.

Descriptor
----------

Each buffer has a descriptor written by the recorder when the segment opens.
The replayer copies it when it takes the buffer, while the recorder keeps it
unchanged from the open until the buffer is Free again.  Time and flags reach
the segment port unchanged.

======  =====  ====================================================================
Field   Width  Content
======  =====  ====================================================================
time    48     time of the first sample (cap_time)
flags   8      bit 0 RESYNC: the time counter was reloaded
               bit 1 SYS_LOSS: a system clock or PLL_SYS lock loss, or a sys reset
               bit 2 FRAME_LOSS: a frame-lock loss on either side
               bit 3 SYNC_MISMATCH: a sync pulse disagreed with the counter
               bit 4 DROPPED: at least one segment was dropped
               bits 7:5 zero
length  12     segment length in samples, taken from SEG_LENGTH at the open
======  =====  ====================================================================

Each flag reports an event since the previous segment opened.  Bits 0 to 3
are set when the matching 2-bit gray count of flag_epoch (RESYNC in bits 1:0,
SYS_LOSS in 3:2, FRAME_LOSS in 5:4, SYNC_MISMATCH in 7:6) has changed.  The
recorder watches every change, so repeated events never cancel.  The first
segment after a sys reset carries SYS_LOSS and DROPPED, because the recorder
cannot tell what the reset cut.  A segment that is dropped passes its flags
on to the next segment opened.  A segment that opened before the drop of an
earlier one does not carry DROPPED for it.

An event is reported by the first segment that opens 0.5 us or more after
it, and one that opens earlier may carry it or leave it to the next.  The
longest path is that of a sync pulse, whose report reaches sup up to 210 ns
after the pulse edge (Section 9.5).  Supervision steps the count four sup
cycles after the report (160 ns), and the recorder sees the step through its
two-flop synchronizer within three sys cycles.  A frame-lock loss reaches
the count about 360 ns after the side's frame lock falls.  For a stopped bit
clock the fall itself comes up to 2.5 us after the last edge (Section 3.8).

Segment port
------------

The segment port carries samples from the shell to the chip core in core.  In
silicon, the same port is driven by the ADC interface at 80 MHz with a
continuous stream.  The signals are listed below.

=============  =====  ==========  ================================================================
Signal         Width  Direction   Meaning
=============  =====  ==========  ================================================================
seg_valid      1      to chip     one sample of every channel is on seg_sample
seg_sample     192    to chip     channel c in bits 12c+11 to 12c, offset binary
seg_first      1      to chip     with seg_valid: the side signals below are valid
seg_time       48     to chip     time of this sample
seg_restart    1      to chip     restart baseline, trigger and edge rules at this sample
seg_update     1      to chip     apply the committed configuration and send a segment marker
seg_flags      8      to chip     descriptor flags, copied into the marker
seg_last       1      to chip     with seg_valid: the next sample is not contiguous
seg_ready      1      to shell    the chip core is out of reset and accepts samples
=============  =====  ==========  ================================================================

The shell sends nothing while seg_ready is low and starts a new segment when
seg_ready returns.  If seg_ready falls during a replay, the rest of that
segment is not sent, its buffer is returned and the segment is counted as
dropped.  The chip counts only cycles with seg_valid, so gaps of any length
between samples change no result.  The prototype sends every segment with
seg_first, seg_restart and seg_update on its first sample and seg_last on its
last.  A continuous source sends seg_first with seg_restart only once, then
seg_first with seg_update alone whenever it wants a new configuration or a
time marker, and never seg_last.

Samples with seg_update must lie at least 64 samples apart, counted in
samples sent with seg_valid.  The chip core ignores a seg_update that comes
sooner and counts it (Section 6.7).  The prototype meets the rule, because
its shortest segment is 64 samples long.

Registers and counters
----------------------

The speed bridge answers the register addresses below on the register bus,
one cycle after the access.  Read-only registers accept a write with status
OK and ignore it.  A SEG_LENGTH value that is not a multiple of 16 from 64 to
2,048 is refused with status REFUSED and leaves the register unchanged.
CONTROL and SEG_LENGTH are sent to sys continuously through a handshake
bus, so sys rebuilds them after its own reset within a few cycles, and a
transfer answered RESET needs no action.

=======  ===================  =======  ======================================================
Address  Name                 Access   Content
=======  ===================  =======  ======================================================
0x0004   CONTROL              RW       0 RECORD_ENABLE, read at each segment open
0x0006   SEG_LENGTH           RW       segment length, read at each segment open
0x000C   CAPTURE_A            RO       capture_status_a
0x000D   CAPTURE_B            RO       capture_status_b
0x0024   SEGMENTS_RECORDED    counter  rises of FULL seen in core
0x0025   SEGMENTS_DROPPED     counter  see below
0x0026   SEGMENTS_REPLAYED    counter  segments sent up to seg_last
=======  ===================  =======  ======================================================

The counters count in core from the last core reset.  SEGMENTS_DROPPED
counts a segment whose recording ended in sys without an offer (drop epoch,
gap in cap_valid, SEAL_DROP, sys reset), an offered segment lost at a sys
reset, a buffer discarded after a core reset and a replay cut by seg_ready.
Core sees the end of a recording as the fall of a per-buffer busy level
(states Write to Sealed) and the offer as the rise of FULL on the same sys
edge, and decides two core cycles later.  segment_dropped_event pulses for
every count.

Protocol model
--------------

The ownership protocol, the seal, the drop and the resets of either side are
model-checked with Rumur (``protocol/bridge_ownership.m``, ``make -C
protocol``).  The model holds the recorder, the replayer and supervision
with two buffers, and in its window runs the sample window as a second
source of the segment port (Section 14.3).  Every level crossing is a
two-flop synchronizer whose stages move in separate steps, so any delay and
any lost pulse occurs.  A level change that the receiving state does not
expect is an error.  The core reset, physical losses and their later
detection, the host's sys reset and a fall of seg_ready occur at any time.
Buffer contents are abstract: a complete bit, a seal bit, a taint bit set on
every segment that is being written when a loss occurs or a sys reset cuts
it, and replay marks.

In the window runs the host sets and clears RECORD_ENABLE at any time, and a
set is refused while playback runs.  The value reaches sys in order and with
any delay, one transfer at a time.  Sys keeps its copy across a core reset
until a transfer after the release, and a transfer cut by a core reset may
be lost.  The recorder opens a segment only while its copy is set.  The sys
idle level is cleared by a sys reset, and its synchronizer into core is
cleared by a core reset.  Playback starts whenever bridge_empty holds,
holds the replayer's seg_ready low, and ends at any time between segments
and at every core reset.  The busy level is held only as the fall of a
sealed segment lost at a sys reset.  The sys idle level covers every other
busy buffer, and leaving the term out there only lets playback start more
often.

The properties checked are listed below.

=========================  ==============================================================================
Property                   Check
=========================  ==============================================================================
Ownership                  the recorder never writes a buffer the replayer holds; the replayer holds only
                           buffers in Offered, Returning or Dwell
Data                       a replayed buffer is complete, sealed for its own request and not tainted
Order                      no segment is replayed after one sealed later; none is replayed twice, a
                           part-replayed buffer included
Messages                   every level change is expected by the receiving state
Progress                   no deadlock; from every state a replay can start again and, with the window,
                           playback can start again (liveness)
Hand-over                  while playback runs, no buffer is in Write, Closed, Sealing, Sealed or Offered,
                           and the replayer neither has a buffer taken nor replays one
Hand-over order            when playback starts, every segment sealed before has been replayed or counted
                           as dropped; a segment lost at a sys reset is counted once its FULL and busy
                           changes have reached core, and one lost to a core reset leaves the count with
                           the counters
=========================  ==============================================================================

No segment is sealed while playback runs, and none is replayed, so no
segment sealed after the start of playback is replayed before its end.

Waits that the RTL makes as a fixed number of cycles appear as guards that a
crossing has settled: the dwell, the discard window, the SEAL_REQ rest, the
supervision rules of Section 5.2.5 and the 128-cycle RECORD_ENABLE wait of
Section 14.3.  The bounds behind them assume that both clocks run.  The
RECORD_ENABLE wait asks for the CONTROL crossing and the sys idle crossing
to be settled.  With the sys copy clear, the sys idle level can only rise
until a sys reset clears it, and a sys reset is entered only once core sees
MASK_REQ.  Whenever the guard holds back the end of the wait, bridge_empty
is therefore low for another reason.

The liveness check runs with at most one or two losses and resets per run,
because Rumur's liveness pass does not finish in five minutes on the
unbounded state space.  The window runs do not finish in five minutes
without a bound either.  They run with one loss or reset of any kind, and
with two resets of core or sys without losses, where the seal is one step.
The runs of the bridge alone cover the losses and the seal handshake.  The
results below were measured with four threads on the shared 15-core machine.

============================================  ==========  ============  =======
Configuration                                 Result      States        Time
============================================  ==========  ============  =======
safety, no event bound                        no error    21,082,832    201 s
liveness, one event                           no error    91,700        2 s
liveness, two events                          no error    1,400,887     29 s
window safety, one event                      no error    5,104,884     58 s
window safety, two resets                     no error    5,909,603     64 s
window liveness, one event                    no error    5,104,884     141 s
window liveness, two resets                   no error    5,909,603     170 s
============================================  ==========  ============  =======

Each design rule of this section and of the hand-over in Section 14.3 is a
constant of the model.  ``make -C protocol mutants`` turns off one rule at a
time and requires the checker to report an error, which it does for every
rule below.  The rules of the bridge alone are turned off in its unbounded
safety run, and the hand-over rules in the window run with one event.  The
four-phase cancel of a seal (SEAL_FOUR_PHASE) is an exception: with the
32-cycle rest of SEAL_REQ, an early fall of SEAL_REQ is also safe, so the
model does not require the cancel rule.

==================  ============================================================================
Rule off            First error found
==================  ============================================================================
HOLD_RESET_ONE      sys reset during a replay: the recorder rebuilds the held buffer as Free
DWELL               core reset just after a take: the recorder frees a buffer the replayer
                    then takes on a stale FULL level
ONE_OFFERED         two sealed buffers are both offered and the newer one is taken first
CLOSE_ORDER         of two sealed buffers the later one is offered and replayed first
SEAL_REST           a request cut by a sys reset is never seen low, and its answer seals the next
                    segment
CORE_SETTLE         a buffer replayed in part is replayed again after a core reset
CORE_DISCARD        as CORE_SETTLE
OK_AFTER_DROP       SEAL_OK overtakes the drop epoch change and seals a segment written during
                    a frame loss
DROP_IN_SYS_LOSS    a segment closed after a sys loss is sealed and replayed before the sys reset
MASK_WAIT           the replayer sees FULL fall after MASK_REQ has cleared
ACK_REST            a MASK_ACK pulse from before a core reset answers the next MASK_REQ
ENABLE_SETTLE       RECORD_ENABLE set and cleared at once: sys opens a segment with the set
                    value, core still sees the sys idle level from before, and playback starts
                    with a buffer in Write
IDLE_ONE_LEVEL      sys idle as three levels (RECORD_ENABLE clear, no buffer in Write to Sealed,
                    none Offered): at an offer core sees the second rise before the third falls,
                    and playback starts with a buffer Offered
ENABLE_REFUSED      RECORD_ENABLE set during playback reaches sys, and a segment opens
EMPTY_MASK          a FULL rise waits in the first stage across a sys reset that loses the
                    offered segment, and playback starts before core has counted it
EMPTY_REPLAYER      playback starts while the replayer holds a taken buffer, which sys counts
                    as idle in Returning
EMPTY_LEVELS        core reset just after a take: the recorder sees the stale HOLD rise after
                    the discard window and clears FULL, sys turns idle, and playback starts
                    while core still sees FULL high; the replayer then takes the buffer
EMPTY_BUSY and      a sys reset loses a Sealed segment, MASK_REQ falls before the busy fall
MASK_BUSY           reaches core, and playback starts before core has counted the segment
==================  ============================================================================

Four rules are not needed alone, and ``make -C protocol mutants`` requires
that turning any one off still gives no error, so that a later change that
makes one needed is seen.  The hold of the replayer's seg_ready during
playback (READY_HOLD) is not needed, because no buffer can be offered while
playback runs and the replayer is idle when it starts.  The end of the
discard window in the replayer-idle condition (EMPTY_DISCARD) is not
needed, because a buffer seen offered in the window keeps the sys idle
level low until it is taken.  The busy term of bridge_empty (EMPTY_BUSY) and
the wait for busy before MASK_REQ falls (MASK_BUSY) each cover the other, so
the run above turns them off together.  All four stay in the design as
margins.

The RTL takes and applies every ownership change on one clock edge from
registered inputs.  The only pipeline stage is the memory write register, and
it writes the last sample one cycle after the buffer leaves Write, long
before the seal can set FULL.  A cycle-level model of the pipeline is
therefore not needed.
