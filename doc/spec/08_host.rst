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
the byte of that strobe and for that of the strobe already at the pin.
Responses pass through a four-byte transmit buffer.  WR# is lowered only for
an edge whose previous edge has no strobe, and a refused byte is offered
again at the next strobe, because the TXE# of the previous edge is not yet
known when a strobe is set.  The FPGA therefore receives one byte per cycle
(60 MB/s) and sends at most one byte every two cycles (30 MB/s).  The
argument, edge by edge, is in the Pin and Bank Plan (USB FIFO).  Each word of
a register command waits for the register handshake (Section 8.3), about 15
host cycles, so register bursts move about 0.27 bytes per cycle.

The ``host_bridge`` ports are listed below.  The I/O buffers and registers of
the FIFO pins are placed in the I/O ring (``usb_io``).

==================  =====  =========  ===========================================
Port                Width  Direction  Function
==================  =====  =========  ===========================================
clk, rst_n          1      in         host clock (usb_clk) and host reset
usb_data_in         8      in         data from the bus, one I/O register late
usb_data_out        8      out        data to the bus, at the pins one cycle later
usb_data_oe         1      out        drive ``usb_data``, at the pins one cycle later
usb_rxf_n           1      in         RXF#, one I/O register late
usb_txe_n           1      in         TXE#, one I/O register late
usb_rd_n            1      out        RD#, at the pin one cycle later
usb_wr_n            1      out        WR#, at the pin one cycle later
usb_oe_n            1      out        OE#, at the pin one cycle later
hreq .. hstatus     -      -          host handshake (Unit Interfaces, Host
                                      handshake)
core_rst_n          1      in         core reset, asynchronous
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

Every register access crosses from host to core by a four-phase level
handshake.  The host side raises REQ with the address, write flag and write
data held stable.  The core side performs the access once, then raises ACK
with the read data and status held stable.  The host side drops REQ after
seeing ACK, and the core side drops ACK after seeing REQ low.  The core side
takes no access while core is in reset, and after its reset it waits for REQ
low before taking one.  The host side sees the core reset level through a
synchronizer; when it is set, an access is answered at once with status
RESET, and a pending access completes with status RESET.

Each level is seen through ``cdc_sync2``.  The rules below make the exchange
safe against a reset of either side.

* ACK and the REQ view in core are on the kept core reset, which is asserted
  only with sup (Section 10).  A core reset therefore leaves an ACK that has
  risen high until the host side has taken it and dropped REQ, so an access
  answered before a core reset keeps its answer however soon the reset
  follows.
* After a core reset the core side takes a request only once it has seen
  REQ low, and the ACK view in host resets to 1, so a side fresh from reset
  waits for the peer's level to be seen low.  A request pending across a
  core reset is therefore never performed.
* The core reset view in host has one stage more than the ACK view, and an
  ACK seen in the same cycle as the reset is taken.  An ACK that rose before
  the core reset is therefore seen no later than the reset.  The held answer
  registers in core and the held request registers in host have no reset, so
  a reset never changes a value the other side may be sampling.
* An access answered RESET may have been performed before the reset (status
  RESET, done and then reset); no access is performed after its answer.

A RESET_CONTROL write that resets core is therefore answered OK, even when
the core reset starts in the first core cycle after ACK rises.  A core reset
must last at least three host cycles to be seen by the host side; the
shortest core reset, 16 sup cycles after a PLL_CORE unlock, meets this.

``reg_port`` drives the register bus defined in the Unit Interfaces
(Register bus).  It raises ``rbus_valid`` for one cycle in the core cycle
after it sees REQ, takes the answer of the ORed slave outputs in the cycle
after ``rbus_valid`` and raises ACK in the next cycle.  No answer in that
cycle gives status UNMAPPED with read data zero.  Its ports are listed below.

==================  =====  =========  ===========================================
Port                Width  Direction  Function
==================  =====  =========  ===========================================
clk, rst_n          1      in         core clock and reset
keep_rst_n          1      in         kept core reset, asserted only with sup
hreq .. hstatus     -      -          host handshake (Unit Interfaces, Host
                                      handshake)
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
