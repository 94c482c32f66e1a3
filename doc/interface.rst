=====================================================
PET Readout Chip Prototype: Interface Specification
=====================================================

.. sectnum::

This document gives what is seen at the ports and registers of
``pet_proto_top``, fully enough to verify the design from it.  Behavior
behind the registers is specified in ``doc/specification.rst``.

Top-level ports
===============

The board ports are listed below.  Pins, banks and I/O standards are in
``constraints/pet_proto.lpf`` and the pin plan (Section 1.2).

===================  =====  =========  ==========  =====================================================
Port                 Width  Direction  Standard    Function
===================  =====  =========  ==========  =====================================================
adc_a_data           16     in         LVDS25      ADC A lanes; lane 2c is wire 0 of channel c, 2c + 1 wire 1
adc_a_dclk           1      in         LVDS25      ADC A bit clock, 240 MHz DDR
adc_a_fclk           1      in         LVDS25      ADC A frame clock, 80 MHz
adc_b_data           16     in         LVDS25      ADC B lanes, channels 8 to 15
adc_b_dclk           1      in         LVDS25      ADC B bit clock
adc_b_fclk           1      in         LVDS25      ADC B frame clock
sys_clk              1      in         LVDS25      system clock, 80 MHz
sync_in              1      in         LVDS25      time-sync pulse
osc_clk              1      in         LVCMOS33    25 MHz oscillator
usb_clk              1      in         LVCMOS33    USB FIFO clock, 60 MHz
usb_data             8      inout      LVCMOS33    USB FIFO data
usb_rxf_n            1      in         LVCMOS33    receive FIFO has data
usb_txe_n            1      in         LVCMOS33    transmit FIFO has room
usb_rd_n             1      out        LVCMOS33    read strobe
usb_wr_n             1      out        LVCMOS33    write strobe
usb_oe_n             1      out        LVCMOS33    data bus output enable of the bridge
usb_siwu_n           1      out        LVCMOS33    send immediate, held high
adc_spi_sclk         1      out        LVCMOS33    ADC SPI clock
adc_spi_mosi         1      out        LVCMOS33    ADC SPI data to the ADCs
adc_spi_miso         1      in         LVCMOS33    ADC SPI data from the ADCs
adc_spi_cs_n         2      out        LVCMOS33    ADC selects, bit 0 ADC A
adc_reset_n          2      out        LVCMOS33    ADC resets, bit 0 ADC A
link_data            1      out        LVDS25      event link data, 480 Mb/s
link_clk             1      out        LVDS25      event link forwarded clock, 240 MHz DDR
status_led           4      out        LVCMOS33    0 time valid, 1 recording, 2 any sticky flag, 3 link sending
===================  =====  =========  ==========  =====================================================

Register map
============

Registers are 32 bits wide at 16-bit word addresses.  Unused bits read as
zero.  Access types: RO read only, RW read and write, W1C write one to clear,
WO write only (reads as zero), SH shadowed (Section 6.1 of the
specification).  Counters are 32 bits, saturate at their maximum and are
cleared by a write of any value.

Control and status
------------------

The control and status registers are listed below.

=======  ====================  ======  ===========  ===========================================================
Address  Name                  Access  Reset        Fields
=======  ====================  ======  ===========  ===========================================================
0x0000   ID                    RO      0x50455431   "PET1"
0x0001   VERSION               RO      0x00010003   major 31:16, minor 15:0
0x0002   STATUS                RO      0            0 PLL_SYS locked, 1 system clock in range, 2 frame lock A,
                                                    3 frame lock B, 4 time valid, 6:5 time state (0 INVALID,
                                                    1 VALID, 2 HOLDOVER, 3 RESYNC), 7 TIME_UNCERTAIN,
                                                    8 recording, 9 PLL_CORE locked, 10 commit pending,
                                                    11 trace armed, 12 trace done, 13 SYNC_ARM pending
0x0003   FLAGS                 W1C     0            0 SYS_LOSS, 1 FRAME_LOSS_A, 2 FRAME_LOSS_B,
                                                    3 SYNC_MISMATCH, 4 RESYNC, 5 SEGMENT_DROPPED,
                                                    6 IGNORED_PULSE, 7 MISSING_PULSE, 8 BUSY_REJECT,
                                                    9 RECORDS_ABORTED
0x0004   CONTROL               RW      0            0 RECORD_ENABLE
0x0005   RESET_CONTROL         WO      0            write one to pulse: 0 cap_l, 1 cap_r, 2 sys, 3 link, 4 core;
                                                    each reset asserts at an edge of its own clock, with
                                                    the latency of Section 10 of the specification
0x0006   SEG_LENGTH            RW      2048         segment length, multiple of 16, 64 to 2,048; other values
                                                    refused; taken when a segment opens
0x0007   CONFIG_COMMIT         WO      0            7:0 configuration identifier
0x0008   CONFIG_STATE          RO      0            7:0 active identifier, 15:8 committed identifier,
                                                    16 commit pending
0x0009   LIB_SLOT              RW SH   0x00000010   2:0 LIB_SLOT_A, 6:4 LIB_SLOT_B
0x000A   LAYER_SELECT          RW SH   0            15:0 one bit per channel
0x000B   LIB_SLOTS_BUSY        RO      0x00000003   7:0 slots in use
0x000C   CAPTURE_A             RO      0            2:0 write-phase bin, 3 frame lock, 7:4 training step
                                                    (0 before the first training, 1 deskew pattern,
                                                    2 delay sweep, 3 frame start, 4 pairing parity,
                                                    5 lane bit offsets, 6 normal output until frame
                                                    lock, 7 locked, 15 waiting to retry after a
                                                    failed step), 15:8 trainings since configuration;
                                                    bits 7:0 read 0 while the side's capture reset
                                                    is on (Specification, Section 3.9)
0x000D   CAPTURE_B             RO      0            as CAPTURE_A
0x000E   ADC_SPI_COMMAND       RW      0            15:0 write data, 23:16 ADC register address, 24 read,
                                                    25 ADC B; a write starts a transfer unless it is
                                                    refused (Section 3.7 of the specification)
0x000F   ADC_SPI_READ          RO      0x00010000   15:0 data of the last read, 16 busy (a command is
                                                    pending, and from power-up until the ADC set-up
                                                    is done), 17 done (the last accepted command has
                                                    ended), 18 ADC set-up done
=======  ====================  ======  ===========  ===========================================================

Time and sync
-------------

The time and sync registers are listed below.

=======  ====================  ======  ===========  ===========================================================
Address  Name                  Access  Reset        Fields
=======  ====================  ======  ===========  ===========================================================
0x0010   SYNC_NEXT_TIME_LO     RW      0            time of the coming sync pulse, bits 31:0
0x0011   SYNC_NEXT_TIME_HI     RW      0            bits 47:32 in 15:0
0x0012   SYNC_ARM              WO      0            write 1: load SYNC_NEXT_TIME at the next sync pulse
0x0013   SYNC_LOG2P            RW      24           sync period P = 2^value, 8 to 32
0x0014   CAL_LOG2              RW      22           calibration window 2^value oscillator cycles, 8 to 32
0x0015   BOUND_LOG2            RW      17           bound growth: one cycle per 2^value oscillator cycles,
                                                    4 to 31
0x0016   TIME_LO               RO      0            reading takes a snapshot of the time counter, bits 31:0
0x0017   TIME_HI               RO      0            bits 47:32 of the last snapshot
0x0018   CAL_COUNT             RO      0            last calibration count N
0x0019   TIME_BOUND            RO      0            current error bound in sys cycles
=======  ====================  ======  ===========  ===========================================================

Counters
--------

The counters are listed below.  Per-channel counters are at the base plus
the channel number.

=======  ======================  ===========================================================
Address  Name                    Counts
=======  ======================  ===========================================================
0x0020   LOSS_COUNT              system clock and PLL_SYS lock losses
0x0021   MISMATCH_COUNT          sync pulses failing the check
0x0022   IGNORED_PULSE_COUNT     sync pulses ignored in HOLDOVER
0x0023   MISSING_PULSE_COUNT     sync periods without a pulse
0x0024   SEGMENTS_RECORDED       segments sealed and offered
0x0025   SEGMENTS_DROPPED        segments dropped, open or offered
0x0026   SEGMENTS_REPLAYED       segments replayed to the end
0x0027   FRAME_LOSS_COUNT        15:0 side A, 31:16 side B
0x0028   RECORDS_SENT            records sent in frames with /T/
0x0029   MARKERS_SENT            marker frames sent
0x002A   RECORDS_ABORTED         records in frames cut short by a reset
0x002B   LINK_FIFO_HIGH_WATER    highest link FIFO fill since cleared
0x002C   BACKLOG_HIGH_WATER      largest BL of any cycle since cleared, so a read after
                                 a clear returns the current BL
0x002D   OVERRUN_COUNT           events dropped because their window expired before
                                 its grant (a long link stall)
0x002E   UPDATE_IGNORED_COUNT    samples with seg_update ignored, less than 64 samples
                                 after the last applied one
0x002F   MARKERS_LOST            segment markers lost because the sample queue was full
                                 (a long link stall)
0x0030   CORE_RESET_COUNT        core resets of any cause (PLL_CORE unlock, RESET_CONTROL
                                 bit 4); kept through a core reset, cleared by a sup reset
0x0031   SEGMENTS_PLAYED         segments played from the sample window up to seg_last
0x0040   EDGE_COUNT[16]          triggers suppressed at a segment edge
0x0050   PILEUP_COUNT[16]        crossings during a pending trigger
0x0060   BUSY_COUNT[16]          requests rejected by admission
0x0070   REQUEST_COUNT[16]       requests admitted
=======  ======================  ===========================================================

Processing, trace and library
-----------------------------

The remaining registers and windows are listed below.

=============  ====================  ======  ===========  ====================================================
Address        Name                  Access  Reset        Fields
=============  ====================  ======  ===========  ====================================================
0x0100 + c     THRESHOLD[c]          RW SH   0x00320064   12:0 trigger level T (100), 28:16 re-arm level R (50)
0x0110         LAYER_OFFSET          RW SH   0            7:0 O_A, 15:8 O_B, phase offsets of layers A and B in
                                                          1/64 sample, two's complement (-128 to 127)
0x0200         TRACE_CONTROL         WO      0            write 1 to bit 0: arm; write 1 to bit 1: stop (stop
                                                          wins when both are set)
0x0201         TRACE_CONDITION       RW      0            3:0 kind: 0 at once, 1 request on a channel in
                                                          TRACE_VALUE, 2 any reject, 3 record amplitude at or
                                                          above TRACE_VALUE, 4 marker with a flag in
                                                          TRACE_VALUE, 5 to 15 never
0x0202         TRACE_VALUE           RW      0            15:0 mask or amplitude for the condition
0x0203         TRACE_POST_DEPTH      RW      2048         11:0 entries written after the condition, 1 to
                                                          4,095; other values refused
0x0204         TRACE_STATUS          RO      0            0 armed, 1 triggered, 2 done, 3 wrapped, 15:4 next
                                                          entry index, 27:16 entry index of the condition;
                                                          writes refused
0x4000-0x7FFF  TRACE_MEMORY          RO      -            entry e at 0x4000 + 4e: word 0 bits 31:0, word 1
                                                          bits 63:32, word 2 bits 71:64, word 3 zero; reads
                                                          refused while armed, writes refused
0x8000-0x9FFF  LIBRARY               WO      -            slot s, phase p, coefficient k at
                                                          0x8000 + 1,024 s + 16 p + k, bits 17:0; refused
                                                          while the slot is in use
=============  ====================  ======  ===========  ====================================================

Sample window
-------------

The registers and the memory window of the sample window (Section 14 of the
specification) are listed below.

=============  ====================  ======  ===========  ====================================================
Address        Name                  Access  Reset        Fields
=============  ====================  ======  ===========  ====================================================
0x0300         WINDOW_MODE           RW      0            1:0 mode: 0 idle, 1 snapshot, 2 playback; 3
                                                          refused; reads the mode in effect, 0 again after a
                                                          completed or cut snapshot and after playback
0x0301         WINDOW_STATUS         RO      0            0 snapshot armed, 1 storing, 2 complete, 3 cut short,
                                                          4 playback runs, 5 stop pending, 6 bridge empty;
                                                          writes refused
0x0302         PLAY_LENGTH           RW      2048         11:0 samples per played segment, multiple of 16, 64
                                                          to 2,048; other values refused
0x0303         PLAY_COUNT            RW      1            15:0 segments to play, 0 until stopped
0x0304         PLAY_TIME_LO          RW      0            time of the first played segment, bits 31:0
0x0305         PLAY_TIME_HI          RW      0            bits 47:32 in 15:0
0x0306         PLAY_STRIDE           RW      4096         time between played segments in samples; 0 refused
0x0308         SNAPSHOT_TIME_LO      RO      0            time of the stored segment's first sample, bits 31:0;
                                                          writes refused
0x0309         SNAPSHOT_TIME_HI      RO      0            bits 47:32 in 15:0; writes refused
0x030A         SNAPSHOT_INFO         RO      0            7:0 flags as sent to the chip, bit 5 set; 27:16
                                                          length in samples; writes refused
0xC000-0xFFFF  WINDOW                RW      -            channel c, word k at 0xC000 + 1,024 c + k: 11:0
                                                          sample 2k, 27:16 sample 2k + 1; reads refused while a
                                                          snapshot is armed, writes refused while a snapshot is
                                                          armed or playback runs
=============  ====================  ======  ===========  ====================================================

The PLAY registers and a WINDOW_MODE of 1 or 2 are refused while playback
runs.  A WINDOW_MODE of 2 is also refused unless the mode is idle, the bridge
is empty (WINDOW_STATUS bit 6), RECORD_ENABLE is clear and PLAY_STRIDE is at
or above PLAY_LENGTH.  The window memory keeps its words through a core reset.
After a sup reset its contents are undefined.

An access to any other address gives status UNMAPPED.

Where accesses meet
===================

Two requests can meet on one address or resource as below; the outcome is
fixed.

===========================================  ===============================================================
Case                                         Outcome
===========================================  ===============================================================
Write to a SH register with a commit         refused (REFUSED); the pending set is unchanged
pending
CONFIG_COMMIT with a commit pending          refused
Library write to a slot in use               refused
Trace memory read while armed                refused
SEG_LENGTH write while recording             accepted; a segment that opens 0.4 us or more after the
                                             start of the write's cycle on the register bus takes the
                                             new length, one that opens earlier takes either.  The
                                             value reaches the recorder on the continuous CONTROL
                                             handshake within one loop (nine core and nine sys cycles)
                                             and one delivery (one core and five sys cycles), 0.38 us
                                             at 53.33 and 80 MHz
Counter write and increment in one cycle     the counter is cleared and the increment is lost.  The cycle
                                             is the core cycle of the write on the register bus
                                             (``rbus_valid``).  The counters of the core block also lose
                                             an increment in the answer cycle.
CORE_RESET_COUNT write and a core reset      the count is 1: the reset that meets the clear is counted and
counted in its commit cycle                  those before it are cleared.  The commit cycle is the second
                                             core cycle after the cycle of the write on the register bus.
Read of a time setting or CORE_RESET_COUNT   the read returns the value written.  SYNC_NEXT_TIME,
in the access after its write                SYNC_LOG2P, CAL_LOG2, BOUND_LOG2 and the clear of
                                             CORE_RESET_COUNT are written at the end of the second core
                                             cycle after the cycle of the write on the register bus, and
                                             the register port starts an access every three core cycles
                                             at most.
FLAGS write-one-to-clear and a new flag in   the flag stays set
one cycle
SYNC_ARM and a sync check on one pulse       the load wins and no check is made
RESET_CONTROL bit for core                   the write completes with OK, then the core resets; the answer
                                             stands even when the reset starts in the first core cycle
                                             after it
ADC_SPI_COMMAND while busy, before the ADC   refused
set-up is done, or writing ADC register
0x00
ADC_SPI_COMMAND transfer and a training      frames never overlap, a waiting pattern request goes first,
pattern request                              and the three frames of a host read are never split
Host write of ADC register 0x25 and a        the last frame wins, and each training step writes 0x25
training                                     again
Any access while core is in reset            RESET, not done
Core reset during a command                  the words answered before the reset keep their status and data;
                                             every later word is answered RESET, and of these only the first
                                             can have been done; no later word is done
Core reset during a write of a time          the register or library word holds its old or its whole new
setting, CORE_RESET_COUNT, the library or    value at its own address; a write answered OK has taken
the sample window                            effect, and one answered RESET is written again
Window write while a snapshot is armed or    refused; the word is unchanged
playback runs
Window read while a snapshot is armed        refused; the rest of the read is sent as zero words
Window read in the first access after a      accepted; returns the stored word
snapshot completes
Window read during playback                  accepted; the played samples wait one core cycle, which
                                             changes no record
WINDOW_MODE 1 while a bridge segment is      accepted; the snapshot stores the next whole segment, and the
being replayed                               segment in progress passes unchanged
WINDOW_MODE 1 while a segment is stored      refused
WINDOW_MODE 0 while a segment is stored      accepted; the segment is abandoned and cut short is set
WINDOW_MODE 0 during playback                accepted; stop pending is set, the segment being played is
                                             completed and the window is idle after its last sample
WINDOW_MODE 2 with the bridge not empty,     refused; the host waits for WINDOW_STATUS bit 6 and writes
including the access after CONTROL = 0 in    the mode again
the same command and the first access
after a core reset
CONTROL with RECORD_ENABLE set during        refused; CONTROL is unchanged
playback
PLAY register write during playback          refused; the setting is unchanged
Domain reset during a snapshot or playback   as the reset table of Section 14.4 of the specification; a
                                             core reset returns the window to idle with its settings at
                                             their reset values
Words of one command after a failing word    not done, even when already queued; the rest of a read is sent
                                             as zero words
===========================================  ===============================================================

Host reset
==========

A host reset clears the host bridge and leaves the core running.  A byte
moves to the FPGA at a rising edge of usb_clk with RD# and RXF# low, and to
the host at an edge with WR# and TXE# low.  The reset cuts the command in
progress.  Every byte moved to the FPGA before the reset ends belongs to the
cut command and is discarded, and its response ends with the last byte moved
to the host before the reset ends.  The first byte moved after the reset is
decoded as a command code.  RD# and WR# are registered in their I/O cells
without a reset, so a strobe can still be low at the first edge of the reset
and move one byte, which is treated like the bytes before it.  No byte moves
at a later edge of the reset or in the first three host cycles after it.

What the host sees depends on where the reset falls, as listed below.

=========================================  ====================================================================
Reset falls                                Seen by the host
=========================================  ====================================================================
between commands                           nothing; the next command is answered as usual
in the five command bytes                  no word is done; each byte of the command still in the bridge is
                                           decoded as a command, so a byte that is no command code gives one
                                           trailer with BAD_COMMAND and no word done
in the data of a write                     the words whose access ended before the reset are done and the
                                           others are not; the data bytes still in the bridge are decoded as
                                           commands, as above
in a read response or a trailer            the response stops where the reset cut it, with no trailer
while words of a command are queued or     a request that the core takes before it sees the flush, about three
under way                                  core cycles after the reset starts, is done once and its answer is
                                           discarded; the requests still queued then are flushed and not done
=========================================  ====================================================================

The answer to an access cut by the reset is removed by the flush of the
answer queue, so it is never taken for a later one.  A write cut by a host
reset is done for a leading part of its words only, so the host reads the
written registers back.

Command time-out
================

A command whose bytes stop coming is ended by the command time-out of the
host bridge (Section 8.2 of the specification).  The time-out counts host
cycles with OE# low since the last byte moved to the FPGA.  With OE# low
throughout, WR# first falls for the trailer between COMMAND_TIMEOUT and
COMMAND_TIMEOUT + 8 host cycles after the last byte of the command moved,
2^24 cycles in the bitstream.  What the host sees depends on where the
command stopped, as listed below.

=========================================  ====================================================================
Command stops                              Seen by the host
=========================================  ====================================================================
in the four bytes after the command code   trailer with TIMED_OUT and no word done
in the data of a write                     trailer with TIMED_OUT and the words done before the partial word;
                                           the bytes of the partial word are discarded
in the data of a write after a failed      trailer with TIMED_OUT and the words done before the failure
word
in a read response (the host stops         no time-out; the rest of the response and its trailer are sent
reading)                                   as the host reads them
=========================================  ====================================================================

A byte that comes before the time-out continues the command, however late,
and a byte that comes after it is decoded as a command code.  A program that
starts, or that has an answer it cannot decode, reads and discards bytes
until none come for 10 ms, waits longer than COMMAND_TIMEOUT without sending,
and reads and discards again.  The next command is then
decoded from its first byte.
