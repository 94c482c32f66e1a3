Event Link
==========

Link FIFO
---------

Records and markers wait in a 1,024 x 72 link FIFO in core (four EBR).  Each
entry is a 64-bit payload with an 8-bit type in bits 71:64: 0x01 for a
record, 0x02 for a marker.  The FIFO cannot overflow at the rated load,
because the link drains 5.0 million records per second in full frames against
a peak engine output of 3.3 million (Section 12).  If it were full, the event
builder would stall the engines and the dispatcher, and admission would
reject triggers; nothing already admitted is dropped.

``lfifo_wr_ready`` is low while 1,024 entries wait and while core is in
reset.  An entry waits from its write until the framer takes it into a
frame.  LINK_FIFO_HIGH_WATER holds the largest number of waiting entries
(0 to 1,024) since it was last written; a write sets it to zero.  An entry
of any other type is taken and discarded without a count.

The memory is read ahead into a head register, from which the framer takes
its entries.  The read is decided from the FIFO's own pointers and flags and
never from the framer's take, so no path runs from the memory's output back
to its read port within a cycle.  A record or marker written into an empty
FIFO while the framer is idle starts its frame (/S/ written into the
crossing) in the third core cycle after the write cycle.

Frames
------

The framer reads the link FIFO and sends frames of bytes.  Frame layouts are
given below, bytes in the order sent.

=================  ===========================================================
Frame              Bytes
=================  ===========================================================
Record frame       /S/, 0x52, N records of 8 bytes (N = 1 to 8), CRC, /T/
Marker frame       /S/, 0x4D, 8 marker bytes, CRC, /T/
Idle               /K/ repeated
=================  ===========================================================

A record frame holds the records that are in the FIFO when it starts, up to
eight and up to the next marker or discarded entry.  The entries counted as
present include the first record of the frame.  Multi-byte fields are sent
most significant byte first.  The CRC is CRC-32 with polynomial 0x04C11DB7,
reflected input and output, initial value 0xFFFFFFFF and final XOR
0xFFFFFFFF (the CRC of IEEE 802.3).  It is computed over the frame type byte
(0x52 or 0x4D) and the payload bytes in the order sent, and the 32-bit result
is sent most significant byte first.  A frame cut short by a reset ends
without /T/; the receiver discards any frame that is not ended by /T/ with a
correct CRC.

Symbols
-------

Bytes are coded 8b/10b as in IEEE 802.3 clause 36, with the running
disparity negative after reset.  The control symbols are listed below.

======  ========  ===================
Symbol  Code      Use
======  ========  ===================
/K/     K28.5     idle and comma
/S/     K27.7     start of frame
/T/     K29.7     end of frame
======  ========  ===================

Each 10-bit symbol is sent bit a first.  The serializer sends four bits per
120 MHz link cycle through an ODDRX2F at 480 Mb/s, D0 first.  Symbols follow
each other without gaps, so a symbol starts at bit 0 or bit 2 of a
``link_bits`` word, 2.5 link cycles apart.  A second ODDRX2F sends the
forwarded 240 MHz clock with the pattern 1, 0, 1, 0, so its edges coincide
with data transitions; the receiver centres its sampling point [A].

Link symbol port
----------------

The framer runs in core and writes bytes with a control flag into a
gray-pointer FIFO (``cdc_gray_fifo``) to link, which holds 15 of them in 16
slots of 9 bits.  The link side encodes and serializes them, and sends /K/
whenever no frame is in progress.  The framer writes one byte per core cycle
once a frame has started and waits only when the crossing is full.  Because core writes faster (53.33 million bytes per
second) than link reads (48 million symbols per second), the crossing never
runs empty inside a frame.  The link side starts a frame four link cycles
after its /S/ reaches the head of the crossing, which covers the jitter of
the pointer crossing.  Back-to-back frames are separated by five /K/
symbols, so full record frames drain 8 records per 76 symbols.  The chip
drives ``link_bits[3:0]`` in link to the shell's ODDRX2F.

A frame counts as sent once the last bits of its /T/ have left the output
cell.  The cell takes ``link_bits`` at every link edge into a word register
that the link reset clears, and sends the word in the next link cycle, so a
word taken at the edge just before a link reset never reaches the wire.  The
link side removes the /T/ from the crossing one link edge after its last
bits were taken, and the framer sees the removal through the crossing's
write-side level.
RECORDS_SENT and MARKERS_SENT count frames at that point.  The framer keeps
at most one sent frame awaiting this confirmation and holds the /T/ of the
next frame until the confirmation arrives.

Resets
------

A reset of core or link alone flushes the crossing on both sides
(Section 10).  In its first flushing cycle the framer still sees every read
made before the peer's reset and confirms the waiting frame if its /T/ was
taken.  All other records already taken from the link FIFO, in the waiting
frame and in the frame in progress, are counted in RECORDS_ABORTED and
reported by one ``records_aborted_event`` pulse.  They are not sent again,
so no record is duplicated.  Entries still in the link FIFO are kept through
a link reset and cleared by a core reset.

Note that the framer works ahead of the wire.  A frame waits in the crossing
until the frame before it has left ``link_bits``, so a link reset can abort a
frame whose /S/ never reached the wire, and at most two such frames (16
records) at one reset.  Their records are counted in RECORDS_ABORTED like
those of a frame cut on the wire.

A marker is kept by the framer from the start of its frame until the frame
is confirmed.  When a link reset aborts a marker frame, the waiting one, the
one in progress or both, the framer sends each such marker again in a new
frame, in their order, before any other entry, once the flush has ended.
A marker whose /T/ was taken is confirmed and not kept, so no marker is
duplicated or lost, and MARKERS_SENT counts each marker once.  A link reset
during such a frame sent again aborts and keeps it in the same way.  A core
reset clears the kept markers with the rest of core, and the next marker
carries flag bit 6 (Section 6.12).

During a link reset ``link_bits`` carries the alternating pattern 0101,
which completes no /T/ that the reset cut, so a cut frame is never taken as
whole by the receiver.  The pattern is held for the first link cycle after
the reset ends, K28.5 at negative disparity follows from the third, and the
first frame after either reset is sent whole.  The shell holds its output
cells in reset with link, so the pins carry only the two words of the pattern
after the release.  These eight bits either move the symbol alignment or
leave a symbol other than /K/ on the old alignment, so every link reset shows
in the received stream as a break.  The receiver aligns again on the next
comma.

Registers
---------

The link registers are listed below.  Each counter is 32 bits, saturates at
its maximum and is cleared by a write of any value; a clear and an increment
in one cycle leave zero.

=======  ======================  ============================================
Address  Name                    Content
=======  ======================  ============================================
0x0028   RECORDS_SENT            records in frames confirmed as sent
0x0029   MARKERS_SENT            marker frames confirmed as sent
0x002A   RECORDS_ABORTED         records in frames cut short by a reset
0x002B   LINK_FIFO_HIGH_WATER    largest number of waiting entries
=======  ======================  ============================================
