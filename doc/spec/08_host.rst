Host Port and Registers
=======================

USB FIFO
--------

The host bridge speaks the synchronous 245 FIFO protocol of a USB bridge with
an 8-bit bidirectional data bus, RXF#, TXE#, RD#, WR#, OE# and a 60 MHz clock
from the bridge [A].  The bridge drives data and flags after the rising edge
and samples RD#, WR# and data on the rising edge [A].  A byte moves from the
bridge at every rising edge with RD# and RXF# low, and to the bridge at every
rising edge with WR# and TXE# low, so either side can hold the transfer off
in any cycle.

The bus turns around as follows.  OE# falls one cycle before RD# falls, and
the FPGA stops driving one cycle before OE# falls.  OE# rises one cycle
before the FPGA drives, so the bus is never driven from both ends.  The bus
stays turned to the FPGA for the whole response of a read command.

Every synchronous pin of the FIFO is registered in its I/O cell.  The host
bridge drives the inputs of the output registers, so a strobe it sets in one
cycle is at the pin from the next edge on, and RXF#, TXE# and data reach the
host bridge one cycle after the edge at which the bridge showed them.  The
host bridge pairs each RD# and WR# at the pin with the RXF# or TXE# of the
same edge, so a byte is counted exactly when it moves.  It reads bytes into
a four-byte receive buffer and lowers RD# only while the buffer has room for
the byte of that strobe and for that of the strobe already at the pin.  The
command decoder takes each byte from a one-byte stage behind the buffer, which
adds one host cycle between the buffer and the decoder and none to the rate.

In the transmit direction TXE# also goes from its input buffer, through a
fixed input delay and one LUT, into the D inputs of the WR# and data output
registers, without an input register.  The flag of an edge therefore decides
what is loaded at that same edge: the next byte when the byte at the pins
moved or none was offered, the same byte again when it was refused.  WR# can
stay low at every edge, and every byte moves exactly once and in order for
any TXE# pattern.  The host bridge learns the outcome one cycle later from the
registered TXE#.  The FPGA thus moves one byte per cycle (60 MB/s) in each
direction.  The argument, edge by edge, and the timing budget of the TXE#
path are in the Pin and Bank Plan (USB FIFO).

The ``host_bridge`` ports are listed below.  The I/O buffers and registers of
the FIFO pins are placed in the I/O ring (``usb_io``).

==================  =====  =========  ===========================================
Port                Width  Direction  Function
==================  =====  =========  ===========================================
clk, rst_n          1      in         host clock (usb_clk) and host reset
usb_data_in         8      in         data from the bus, one I/O register late
usb_data_out        8      out        data to the bus, at the pins one cycle later;
                                      depends on ``usb_txe_n_now``
usb_data_oe         1      out        drive ``usb_data``, at the pins one cycle later
usb_rxf_n           1      in         RXF#, one I/O register late
usb_txe_n           1      in         TXE#, one I/O register late
usb_txe_n_now       1      in         TXE# from its input buffer and delay, no register
usb_rd_n            1      out        RD#, at the pin one cycle later
usb_wr_n            1      out        WR#, at the pin one cycle later; depends on
                                      ``usb_txe_n_now``
usb_oe_n            1      out        OE#, at the pin one cycle later
req_* , ans_*       -      -          host side of the register queues (Unit
                                      Interfaces, Register queues)
core_rst_n          1      in         core reset, from its reset cell
host_clk_alive      1      out        toggles every eight host cycles, also in
                                      reset
==================  =====  =========  ===========================================

Commands
--------

The host sends commands as bytes.  Every command starts with five bytes: the
command code, a 16-bit word address and a 16-bit word count (1 to 65,535),
most significant byte first.  The command codes are listed below.

======  ====================  ================================================
Code    Command               Following bytes and response
======  ====================  ================================================
0x57    write, incrementing   count x 4 data bytes; response trailer
0x77    write, fixed address  count x 4 data bytes; response trailer
0x52    read, incrementing    response: count x 4 data bytes, then trailer
0x72    read, fixed address   response: count x 4 data bytes, then trailer
======  ====================  ================================================

The trailer is four bytes: 0xA5, the status, and the number of words done
(16 bits).  Data words are sent most significant byte first.  The address of
an incrementing command wraps from 0xFFFF to 0x0000.  A command stops at the
first word that does not complete with status OK; the data bytes of the
remaining words of a write are read and discarded, and the remaining words of
a read, the failing word included, are sent as zero.  A count of zero gives
the trailer at once with status OK and no word done.  An unknown command code
gives the trailer with status BAD_COMMAND and resynchronizes on the next
byte.

======  ===========  ============================================================
Status  Name         Meaning
======  ===========  ============================================================
0x00    OK           every word was done
0x01    REFUSED      a rule refused the access (Section 11); the word was not done
0x02    RESET        the core was in reset, or entered reset during the access;
                     the word was not done, or done and then reset
0x03    UNMAPPED     no register at that address; the word was not done
0x04    BAD_COMMAND  unknown command code
0x05    TIMED_OUT    no byte of the command came for COMMAND_TIMEOUT host cycles;
                     the words done are counted, the partial word is discarded
======  ===========  ============================================================

A command that stops part way is ended by a time-out, so that a host program
that was stopped inside a command does not leave the decoder waiting for the
rest.  The host bridge counts the host cycles since the last byte moved to
the FPGA in which OE# is low.  The count restarts at every byte that moves
and holds while the bus is turned to the host, so a response that the host
has not read yet never times out a command queued behind it.  When the count
reaches COMMAND_TIMEOUT, a parameter of ``host_bridge`` and
``pet_proto_top`` (2^24 cycles, 279.6 ms at 60 MHz, in the bitstream), and
the decoder is waiting for one of the four bytes after the command code or
for a data byte of a write, it discards the bytes of the partial word and
sends the trailer with status TIMED_OUT and the number of words done.  With
OE# low throughout, WR# first falls for the trailer between COMMAND_TIMEOUT
and COMMAND_TIMEOUT + 8 host cycles after the last byte of the command
moved.  TIMED_OUT replaces an earlier failure status of a write whose
remaining data were being discarded.  The response of a read is not timed,
because the bridge holds TXE# high until the host reads, and the rest of a
cut response waits until it is read.  A host reset restarts the count.  A
byte that moves after the time-out is decoded as a command code.

A host program that starts, or that has an answer it cannot decode, brings
the decoder to idle in three steps.  It reads and discards bytes until none
come for 10 ms (10 us in simulation, whose bridge model has no USB latency),
waits longer than COMMAND_TIMEOUT without sending, and reads and discards
again, which takes the TIMED_OUT trailer of a cut command.  The next byte it
sends is decoded as a command code.

A host reset returns the command decoder to idle and discards a partial
command.  Bytes of that command still queued in the bridge are then taken as
new commands, so the host software resynchronizes on the trailers.  What the
host sees is given in the Interface Specification (Host reset).

Register port
-------------

Register accesses cross from host to core through two queues in
``reg_port``: a request queue from host to core and an answer queue from
core to host.  Both are instances of ``cdc_gray_fifo`` with 16 slots in
distributed RAM, so each holds 15 words (Section 2.5).  A request holds the
command tag, the write flag, the word address and the write data (50 bits).
An answer holds the status and the read data (35 bits).  The resets of the
queue sides are listed below.

=============  ===========  ====================  =================================================
Queue          Side         Clock and reset       Effect of the reset
=============  ===========  ====================  =================================================
request        write        host, host reset      flushes the queue
request        read         core, core reset      flushes the queue; a queued request is never
                                                  performed
answer         write        core, kept core       asserted only with sup, so a core reset keeps
                            reset                 every answer already given
answer         read         host, host reset      flushes the queue
=============  ===========  ====================  =================================================

While either side's reset flush runs, the write side takes no word and the
read side shows none, so no queue takes a word while the logic behind it is
in reset.

The core side takes a request when it is out of reset, has no access under
way and the answer queue takes a word.  It raises ``rbus_valid`` for one
cycle in the next core cycle, takes the ORed slave answer in the cycle after
and writes the answer in the third.  It performs at most one access every
three core cycles, 17.8 million per second, above the 15 million words per
second that the pins carry.  No answer in the answer cycle gives status
UNMAPPED with read data zero.  The core side never holds an answer: one that
the answer queue refuses is dropped, which can happen only while the queue
flushes for a host reset.

The host side pushes the words of a command as fast as the request queue
takes them.  A read pushes one request per host cycle, and a write pushes a
request in the cycle in which the fourth data byte of its word is taken from
the byte stage.  Answers are taken in order and turned into response bytes or
counted as done, and the host side counts the requests whose answers it has
not yet taken.  The trailer follows once every request of the command has
its answer.  The rules below keep the register port's outcome word by word.

* Every request gets one answer, in order, because both queues keep their
  order and the core side performs one access at a time.
* No word of a command is performed after its first non-OK word.  The host
  side flips a one-bit command tag at the first request of every command
  and stops pushing at the first non-OK answer.  The core side keeps the
  tag of its last request and whether a request with it failed.  A request
  with the tag of a failed one is not performed, and is answered with the
  failing status and read data zero.  The host side takes and discards the
  answers of the words it had pushed behind the failing one.
* A core reset flushes the request queue, so a request still queued is never
  performed, and keeps the answer queue.  The host side sees the core reset
  through ``cdc_sync2`` and one more register, one stage more than its view
  of the answer queue's write pointer, so every answer given before the
  reset is in its view no later than the reset.  While it sees the reset
  with words outstanding, it pushes no further word, takes the answers still
  queued and answers RESET every outstanding word whose answer is not
  queued.  A word answered RESET ends the command like any other failure.
  A word that becomes due while the reset is seen is answered RESET without
  a push, once the words before it have their answers.  When no word was
  lost, the words due after the reset go to the fresh core.
* An access answered RESET may have been performed before the reset (status
  RESET, done and then reset).  No access is performed after its answer.
* A host reset flushes both queues.  A request that the core side takes
  before it sees the flush is answered at most three core cycles after the
  take, so the answer is either cleared by the answer queue's flush or
  refused while the flush runs, and is never taken for a later request.  The
  host side also takes and drops every answer while it has no request
  outstanding.  The tag registers are set at configuration and not cleared by
  a host reset.  The core side clears its failure state while the request
  queue flushes, because a host reset can bring a later command back to the
  tag of a failed one whose successor never reached the core.  The request
  queue takes a word only once the answer queue's host side has been out of
  its flush for 14 host cycles, longer than a round trip of the flush request
  and acknowledge, so no answer can be queued while the host side still shows
  none.  The wait covers a second host reset within a flush, after which the
  host side can leave the flush on the acknowledge of the first one and enter
  it again.

The host reset is asserted asynchronously, and the request queue writes its
free slot from the request word at every host edge and keeps its write
pointer without reset.  A host reset that starts inside the edge of a push
can therefore step the pointer, and the core side can take the word before
it sees the flush.  The host side presents the tag, write flag, address and
data from registers that the host reset does not clear (the byte stage, the
three data bytes before it, the address, the write flag and the tag of the
command), each loaded at least one host cycle before the push that carries
it, so such a word is always one that the host sent.  ``reg_port`` takes
``host_rst_n`` into the push as a data input, as it takes the core reset
into the answer push.

A core reset must last at least three host cycles to be seen by the host
side; the shortest core reset, 16 sup cycles after a PLL_CORE unlock, meets
this.  A RESET_CONTROL write that resets core is answered OK, because the
answer is in the answer queue long before the supervisor asserts the reset.

The ``reg_port`` ports are listed below.

==================  =====  =========  ===========================================
Port                Width  Direction  Function
==================  =====  =========  ===========================================
clk, rst_n          1      in         core clock and core reset
keep_rst_n          1      in         kept core reset, asserted only with sup
host_clk            1      in         host clock
host_rst_n          1      in         host reset
req_* , ans_*       -      -          register queues, host side (Unit
                                      Interfaces, Register queues)
rbus_valid          1      out        one-cycle access strobe
rbus_write          1      out        write when 1
rbus_addr           16     out        word address
rbus_wdata          32     out        write data
rbus_ack            1      in         OR of the slaves' ``x_rbus_ack``
rbus_rdata          32     in         OR of the slaves' ``x_rbus_rdata``
rbus_status         3      in         OR of the slaves' ``x_rbus_status``
==================  =====  =========  ===========================================

Library window
--------------

A library coefficient is written at word address 0x8000 + 1,024 s + 16 p + k
for slot s, phase p and coefficient k, with the coefficient in bits 17:0.
Reads of the window return zero with status OK.

The register map, reset values and access types are in the Interface
Specification (Register map).

Trace capture
-------------

Trace capture keeps the last entries of core activity in a 4,096 x 72 memory
(16 EBR) and stops a programmable number of entries after a condition.  An
entry is written in every cycle with activity, as listed below.

======  ================================================================
Type    Bits 71:70 and content
======  ================================================================
ACT     01; bits 69:48 cycle count, 47:32 request mask, 31:16 reject
        mask, 15:12 engines busy, 11:6 backlog BL, 5:0 zero
RECORD  10; bits 69:64 cycle count low 6 bits, 63:0 record
MARKER  11; bits 69:64 cycle count low 6 bits, 63:0 marker payload
======  ================================================================

The cycle count is a 22-bit count of core cycles since the core reset.
Records and markers are taken from the link FIFO write port in the cycles in
which the FIFO accepts them (``lfifo_wr_en`` of ``trace_capture`` is the
accepted write).  ACT is written in a cycle whose request mask or reject mask
is not zero or whose engines-busy set differs from that of the previous
cycle.  When a record or marker falls in the same cycle as activity, the
record or marker is written first and the activity in the next free cycle;
activity entries merge their masks while they wait.  A waiting ACT keeps the cycle count of its first cycle,
merges the masks of every later cycle up to and including the cycle in
which it is written, and takes engines busy and BL of that cycle.

Writing 1 to TRACE_CONTROL bit 0 arms the trace: the write index, the
condition index and the status bits return to zero and entries are written
from index 0 upward, wrapping from 4,095 to 0.  The condition kinds of
TRACE_CONDITION are listed below; the condition is tested on each entry
as it is written, and the first entry that meets it is the condition entry.

====  ==========================================================================
Kind  Condition entry
====  ==========================================================================
0     the first entry written after arming
1     an ACT whose request mask has a bit of TRACE_VALUE 15:0
2     an ACT whose reject mask is not zero
3     a RECORD whose amplitude (bits 29:14) is at or above TRACE_VALUE 15:0
4     a MARKER whose flags (bits 7:0) have a bit of TRACE_VALUE 7:0
5-15  never; the trace runs until it is stopped
====  ==========================================================================

After the condition entry, TRACE_POST_DEPTH further entries are written and
the trace stops with TRACE_STATUS done set.  Writing 1 to TRACE_CONTROL
bit 1 stops the trace at once without setting done.  A stop leaves the
indices, triggered and wrapped as they are, so the entries written so far
can be read.  An ACT still waiting when the trace stops is not written.
TRACE_STATUS gives the next write index, the condition index and whether
the memory wrapped, so the host finds the oldest entry at the next write
index when it wrapped and at index 0 otherwise.  The register fields are in
the Interface Specification (Register map).

TRACE_CONDITION, TRACE_VALUE and TRACE_POST_DEPTH are used as they stand in
every cycle, so they must be written before the trace is armed.  A core
reset disarms the trace and returns TRACE_STATUS and the settings to their
reset values.  The memory keeps its entries, but nothing then locates them.
An entry that has not been written since power-up reads as undefined data,
so the host reads only the entries that TRACE_STATUS shows as written.

The request mask, reject mask and BL of an ACT entry follow from admission
(Section 6.6).  BL reaches trace capture two core cycles ahead of the masks,
so an entry written in the cycle of its masks shows BL after the admission
of its last request and of the samples that entered admission in the next
two cycles, and an ACT that waited shows BL of the cycle in which it is
written.  Engines busy, the cycle counts and the ACT entries written only
for a change of the engines-busy set depend on the cycle timing of the core
(replay cadence, engine grants, link FIFO acceptance), which the bit-exact
model does not follow, so they are checked only against the inputs of
trace capture in the RTL.
