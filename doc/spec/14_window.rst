Sample Window
=============

The sample window (``sample_window``, shell, core domain) sits on the segment
port between the speed bridge and the chip.  It holds one segment of every
channel, 16 x 2,048 samples of 12 bits, and serves two purposes on a board.
A snapshot stores the next whole segment that the chip accepts, so the host
can run the bit-exact model on the samples that made the records it reads
from the trace.  Playback sends a segment that the host wrote into the window
to the chip in place of the bridge, so a test case of the project runs at
speed on the device.  The unit adds no clock crossing.  Silicon does not get
the unit, and the chip RTL does not change for it.

Memory
------

Each channel has a memory of 1,024 words of 24 bits (``cell_sram_2p``, two
DP16KD at 1,024 x 18), so one read gives two samples of one channel.  Word k
of channel c holds sample 2k in bits 11:0 and sample 2k + 1 in bits 23:12.
All 16 memories share the write address and the read address.  The host sees
them through the window of 16,384 words below, at one word per access.

==================  ==============================================================
Address             Content
==================  ==============================================================
0xC000 + 1,024 c    channel c, word k (0 to 1,023): bits 11:0 sample 2k, bits
+ k                 27:16 sample 2k + 1, other bits zero; samples in offset
                    binary as on the segment port
==================  ==============================================================

A write goes through a two-step commit (Section 10): the word, channel and
address are staged at the access, a flop that takes the core reset as data
commits the write one cycle later, and the memory is written at the end of the
cycle after the commit.  The register port starts one access every three core
cycles at most, so a read in the next access returns the new word.  A
snapshot writes its sample pairs through the same two stages.

A read takes the memory read port in the cycle of the access.  The answer is
the memory output, selected by channel, one cycle after the access, as every
slave answers (Section 8.3).  Reads have no side effect, so a lost or
repeated answer moves nothing.

Modes
-----

WINDOW_MODE selects the mode.  The modes are listed below.

====  ========  ==========================================================================
Mode  Name      Segment port and window
====  ========  ==========================================================================
0     idle      the bridge is the source; the host reads and writes the window
1     snapshot  the bridge is the source; the next whole segment that the chip accepts
                is stored
2     playback  the window is the source; the bridge's seg_ready is held low
====  ========  ==========================================================================

A change of source at the segment port is taken only between segments.
Playback starts only with the bridge empty, so no bridge segment is in
progress when it starts, and it ends after the last sample of a played
segment.

Snapshot
~~~~~~~~

A write of 1 to WINDOW_MODE arms the snapshot and clears complete and cut
short in WINDOW_STATUS.  It is refused while a segment is being stored and
while playback runs, and changes nothing while the snapshot is already armed.  The first sample with seg_valid and seg_first from
the bridge while the snapshot is armed and not storing starts it.  In that
cycle the window sets bit 5 of seg_flags towards the chip, so the segment's
marker carries flag bit 5 (Section 6.12), and it takes seg_time, seg_flags as
sent to the chip and the sample.  Every later sample with seg_valid is stored
up to the sample with seg_last.  The snapshot is then complete: storing and
armed clear, complete sets, and SNAPSHOT_INFO gives the length.  The window
then holds until it is armed again, and WINDOW_MODE reads 0.  A segment of
odd length, which the bridge never sends, leaves the high half of its last
word zero.

A snapshot ends without complete in three cases.  A write of 0 to
WINDOW_MODE while armed and not storing disarms it.  A write of 0 while
storing abandons the segment and sets cut short.  A seg_first while storing,
or a 2,049th sample, also abandons the segment and sets cut short.  A core
reset clears the status, so a segment cut by a core reset is never reported
complete.  The bridge cuts a replay only when seg_ready falls, which happens
only at a core reset.  A write of 0 in the cycle of the first sample ends the
snapshot cut short, because that sample's marker already carries flag bit 5.

A snapshot ends, complete or cut short, only once the write of its last
sample pair has reached its commit, at most three core cycles after the
sample or access that ends it.  Until then WINDOW_STATUS shows it armed and
storing, so a read accepted after the end never meets a write on its way to
the memory.  SNAPSHOT_INFO gives the number of samples stored, also for a
snapshot cut short.

Window reads are refused while a snapshot is armed, because the snapshot may
write the word being read.  Reads are accepted in idle, after completion and
during playback.  Window writes are refused while a snapshot is armed.

Playback
~~~~~~~~

A write of 2 to WINDOW_MODE starts playback.  It is refused unless all of the
following hold in the cycle of the access: mode idle, the bridge empty
(Section 14.3), RECORD_ENABLE clear, and PLAY_STRIDE at or above PLAY_LENGTH.
The window then sends the first PLAY_LENGTH samples of every channel as one
segment, PLAY_COUNT times, or until stopped when PLAY_COUNT is 0.  Played
segment n (from 0) has seg_time PLAY_TIME + n x PLAY_STRIDE on its first
sample, plus one per sample after it, modulo 2^48.  Its first sample carries
seg_first, seg_restart and seg_update with seg_flags 0x20, and its last
seg_last, as the bridge sends its segments (Section 5.4).

The window sends one sample per core cycle.  A window read during playback
takes the memory read port in its cycle, which delays the played samples by
one cycle, and the chip counts only cycles with seg_valid, so no result
changes.  Back-to-back segments keep seg_update 64 samples or more apart,
because PLAY_LENGTH is 64 or more.

A write of 0 to WINDOW_MODE during playback sets stop pending.  The segment
being sent is completed, and the window returns to idle after its last
sample, or at once between segments.  Window writes, writes of PLAY_LENGTH,
PLAY_COUNT, PLAY_TIME and PLAY_STRIDE, a write of 1 or 2 to WINDOW_MODE, and
a write of CONTROL with RECORD_ENABLE set are refused while playback runs
(WINDOW_STATUS bit 4).

Every played segment ends with seg_last and is counted in SEGMENTS_PLAYED.
The marker identity of Section 6.7.1 then reads

    markers received + MARKERS_LOST = SEGMENTS_REPLAYED + SEGMENTS_PLAYED - UPDATE_IGNORED_COUNT

and flag bit 5 tells every played record's segment from a detector segment
downstream.

Cycle timing
~~~~~~~~~~~~

An access is decided on the state in its cycle and takes effect at the end
of that cycle, and a read returns the values of that cycle.  A sample in the
cycle of a WINDOW_MODE write is therefore handled by the mode before the
write.  While the bridge is the source, the segment port passes through the
window in the same cycle, and only bit 5 of seg_flags changes, on the
snapshot's first sample.  bridge_seg_ready is seg_ready of the cycle before,
through one register, because seg_ready changes only at a core reset.  WINDOW_STATUS bit 0 stays set while a
segment is stored.  The timing rules below also hold.

* A write of 0 in a cycle that stores a sample of the snapshot, its first
  and last included, cuts the snapshot short.
* The seg_first or the 2,049th sample that abandons a snapshot is neither
  stored nor marked with flag bit 5.  SNAPSHOT_TIME and the flags in
  SNAPSHOT_INFO are undefined after a cut.  A snapshot writes only the words
  of its samples, so the later words keep their contents.
* The window is the source from the cycle after an accepted write of 2 up to
  the cycle of the last played sample.  bridge_seg_ready is low and
  window_playing is high in exactly these cycles.
* The played samples follow one another without a gap, across segments
  too.  The only gaps are those of window reads, at most one cycle for each.
* A stop is taken by the memory read, which runs two cycles ahead of the
  port.  A write of 0 completes the segment of the sample read in its cycle
  and plays no later one, so a write while the port shows a segment's last
  two samples lets the next segment out in full, and a write in a cycle that
  reads a segment's last sample, or that reads nothing between segments,
  ends playback after the segment on the port.
* SEGMENTS_PLAYED counts in the cycle of each played seg_last.
* A write of 0 in idle is accepted and changes nothing.  Playback leaves
  complete and cut short as they are.

Hand-over with the speed bridge
-------------------------------

The bridge is empty when no segment can reach the segment port from it until
RECORD_ENABLE is set again.  The bridge reports it to the window as
``bridge_empty``, and WINDOW_STATUS bit 6 shows it.  It holds in a core
cycle when all of the conditions below held in the cycle before, because the
bridge registers it.

==============================  =========================================================================
Condition                       Reason
==============================  =========================================================================
RECORD_ENABLE clear in core     clear for 128 core cycles or more, counted from its last set value and from
                                the core reset release, so the sys copy below is current
sys idle seen in core           sys holds RECORD_ENABLE clear and has no buffer in Write, Closed, Sealing,
                                Sealed or Offered, one registered level through a two-flop synchronizer
replayer idle                   no buffer taken, held or replayed, and the discard window after a core
                                reset (Section 5.2.4) ended
FULL and busy clear in core     no offer or recording in flight through the core synchronizers
MASK_REQ clear in core          no sys reset entry under way
==============================  =========================================================================

The 128 cycles cover the CONTROL bus.  A value sent before the last change
reaches sys first, and sys keeps the value it had before a core reset until
the first transfer after it, which the source accepts at the 32nd core edge
after the release (Section 10.1) with the value then in core.  A four-phase
transfer takes at most seven core and seven sys periods, 11.7 core cycles at
the clocks of Section 2, and the recorder takes its word one core and four
sys periods after the acceptance, 3.7 core cycles.  After a change the
transfer in progress therefore ends within 12 core cycles and the next one
has delivered the new value within 16, and after a core reset release the
first transfer has delivered it within 36 core cycles.  The sys idle level
reaches bridge_empty within four core cycles more: one sys period to the
idle register, up to two core periods through the synchronizer and one core
period to the bridge_empty register.  The 128 cycles leave more than three
times the 40 cycles needed.  The sys idle level is one registered bit, so the
conditions it combines are never seen apart in core.  The sys reset clears
that register and the core reset clears its synchronizer, so bridge_empty
stays low after either reset until sys is seen idle again.

While playback runs the bridge's seg_ready is held low.  A buffer offered in
that time would wait in the replayer, which takes an offered buffer whatever
seg_ready is.  None can be offered, because RECORD_ENABLE stays clear.  Every
bridge segment sealed before the playback request has therefore been
replayed or counted as dropped before the first played sample, and every
bridge segment after it opens only after the playback has ended and the host
has set RECORD_ENABLE again.  The link carries the markers in that order.

The protocol model (Section 5.6) holds the window as a second source and
finds no error in this hand-over with one loss or reset, or with two resets.
It needs every condition of the table except the end of the discard window
and the busy term, and it does not need the hold of seg_ready, because no
buffer is offered while playback runs.  The busy term is needed only if
MASK_REQ may fall before a busy fall caused by a sys reset has reached core,
which Section 5.2.5 rules out.  The FULL term matters after a core reset
that cuts a take.  The recorder can see the HOLD rise of that take after the
discard window has ended, so a buffer that core still sees offered keeps
bridge_empty low until its FULL fall has reached core.  The MASK_REQ term
matters after a sys reset that loses an offered segment, because core counts
it as dropped only once every change of its FULL level has reached core.

Reset of one domain alone
-------------------------

The effect of each domain's reset alone on the window is listed below.
During a reset the window takes no access, because the register port takes
none (Section 8.3).

======  ==========================================================  ==================================================
Domain  During a snapshot                                           During playback
======  ==========================================================  ==================================================
core    mode idle, status, settings and SNAPSHOT registers          as for a snapshot; the played segment is cut,
        cleared; memory words hold their old or whole new value,    its records may be cut as for any segment
        so a stored segment is partly old                           (Section 13.4.1); SEGMENTS_PLAYED cleared
sys     none; the bridge replays the segment it holds, which is     none; bridge empty clears until sys is idle
        stored whole                                                again
cap_l,  none; a segment open in sys is dropped, which the stored    none
cap_r   segment never is, because it is already being replayed
link    none; records of the stored segment may be aborted          none; records of played segments may be aborted
        (Section 7.5)                                               and their markers sent again
host    none; the command in progress is cut                        none
sup     everything is reset; the memory contents are undefined      as for a snapshot
======  ==========================================================  ==================================================

A played segment cut by a core or sup reset loses its marker when the
marker still waits in the core's queues at the reset, as a bridge segment
does.  The checker's played list (Section 13.7) therefore names a cut played
segment only when its marker came, and the host tells the two apart by the
markers it received.

The memories keep their contents through a core reset.  They are written
only from the commit registers, which the core reset leaves alone, so the
staging and commit registers, not the memories, are listed in the clock plan
(Reset-domain crossings) with their two-step commit.  The commit flops run on
a kept core reset of the window's own, which only the power-on reset asserts
and two core-clock flops release.

Registers
---------

The window answers the addresses below on the register bus, one cycle after
the access.  The register map with reset values is in the Interface
Specification (Register map).

=======  ==================  =======  ===================================================================
Address  Name                Access   Fields
=======  ==================  =======  ===================================================================
0x0031   SEGMENTS_PLAYED     counter  played segments sent up to seg_last
0x0300   WINDOW_MODE         RW       1:0 mode; reads the mode in effect
0x0301   WINDOW_STATUS       RO       0 snapshot armed, 1 storing, 2 complete, 3 cut short, 4 playback
                                      runs, 5 stop pending, 6 bridge empty
0x0302   PLAY_LENGTH         RW       11:0 samples per played segment, multiple of 16, 64 to 2,048
                                      (reset 2,048)
0x0303   PLAY_COUNT          RW       15:0 segments to play, 0 until stopped (reset 1)
0x0304   PLAY_TIME_LO        RW       time of the first played segment, bits 31:0
0x0305   PLAY_TIME_HI        RW       bits 47:32 in 15:0
0x0306   PLAY_STRIDE         RW       time between played segments in samples, 1 to 2^32 - 1 (reset
                                      4,096)
0x0308   SNAPSHOT_TIME_LO    RO       seg_time of the stored segment's first sample, bits 31:0
0x0309   SNAPSHOT_TIME_HI    RO       bits 47:32 in 15:0
0x030A   SNAPSHOT_INFO       RO       7:0 seg_flags as sent to the chip (bit 5 set), 27:16 length
=======  ==================  =======  ===================================================================

A PLAY_LENGTH that is not a multiple of 16 from 64 to 2,048, a PLAY_STRIDE of
0 and a WINDOW_MODE above 2 are refused and change nothing.  PLAY_LENGTH and
WINDOW_MODE are checked on the whole written word, while the bits above the
fields of PLAY_COUNT and PLAY_TIME_HI are ignored.  Read-only registers refuse
writes.
