Clocks
======

Clock domains
-------------

The clock domains are listed below.

=======  =============================  ===========================================================  ==============================================
Domain   Frequency                      Source                                                       Logic
=======  =============================  ===========================================================  ==============================================
cap_l    240 MHz edge, 120 MHz fabric   ADC A bit clock on a PCLK pair, ECLKSYNCB, ECLKBRIDGECS,     DELAYF, IDDRX2F, gearbox, word alignment,
                                        CLKDIVF (/2)                                                 alignment FIFO write
cap_r    240 MHz edge, 120 MHz fabric   ADC B bit clock, as cap_l, on ECLK0 of banks 2 and 3          as cap_l
sys      80 MHz                         system clock pin, PLL_SYS CLKOP                              sync input register, time counter, alignment
                                                                                                     FIFO read, segment recorder
sys90    80 MHz, 90 degrees             PLL_SYS CLKOS                                                alignment phase detector only
core     53.33 MHz                      oscillator, PLL_CORE CLKOS                                   segment replay, chip core, registers, trace
link     240 MHz edge, 120 MHz fabric   PLL_CORE CLKOP, ECLKSYNCB on ECLK1 of bank 2, CLKDIVF (/2)   8b/10b encoder, gearbox, ODDRX2F
host     60 MHz                         USB bridge clock on PCLKT0_0                                 FIFO protocol, command decoder
sup      25 MHz                         oscillator pin, no PLL                                       clock and lock monitors, reset sequencer,
                                                                                                     loss flags, flywheel
=======  =============================  ===========================================================  ==============================================

PLL settings
------------

Both PLLs are EHXPLLL.  The settings below keep the VCO inside its 400 to
800 MHz range.

========  ======  ========  =========  ==========  ==============  ==============  ================
PLL       CLKI    CLKI_DIV  CLKFB_DIV  Feedback    VCO             CLKOP           CLKOS
========  ======  ========  =========  ==========  ==============  ==============  ================
PLL_SYS   80 MHz  1         1          CLKOP       640 MHz         80 MHz (/8)     80 MHz (/8), 90
                                       (clock                                      degrees (2 VCO
                                       tree)                                       cycles)
PLL_CORE  25 MHz  5         48         CLKOP       480 MHz         240 MHz (/2)    53.33 MHz (/9)
========  ======  ========  =========  ==========  ==============  ==============  ================

PLL_SYS uses feedback through the clock tree, so the sys edge at the sync
input register is aligned with the edge at the clock pin.  PLL_CORE derives
the core and link clocks from the oscillator, so the core keeps replaying
closed segments and the link keeps sending while the system clock is lost.

Out-of-context targets
----------------------

Each unit is placed and routed alone with ``--out-of-context`` and must meet
a target about a third above its clock, because a full device takes that
margin back.

=============================  =========  ==============
Clock                          Clock      OOC target
=============================  =========  ==============
core                           53.33 MHz  71 MHz
core, sample window            53.33 MHz  71 MHz
sys, sys90                     80 MHz     107 MHz
host                           60 MHz     80 MHz
cap_l, cap_r, link fabric      120 MHz    160 MHz
sup                            25 MHz     34 MHz
=============================  =========  ==============

The sample window is placed and routed with the answer register of the
register port, in which its read answer path ends.

Clock crossings
---------------

Every crossing between domains is asynchronous, core and link included,
because nextpnr does not time paths between clock nets.  Each crossing is one
of three kinds: a gray-pointer FIFO (``cdc_gray_fifo``), a four-phase level
handshake with a bus held stable until acknowledged (``cdc_handshake_bus``),
or a two-flop synchronizer on a level (``cdc_sync2``).  The bound for a
handshake bus is that the held data settle within one destination period,
and its status bit (Section 10) within one source period; for a gray pointer,
that the pointer bits skew by less than one source period.
The clock plan (``doc/clock_plan.rst``) lists every crossing with its kind,
bound and worst routed delay.

A level that crosses through ``cdc_sync2`` is taken straight from a flop of
its source domain, so the first synchronizer flop never sees a decoding
glitch.  Levels that are read together, such as a pattern request and its
valid level (Section 3.7), each pass their own synchronizer flops.  The
source sets the data a cycle before the qualifying level rises and holds it
while that level is high, so the data has arrived when the qualifying level
has.

The alignment FIFO read (Section 3.5) is the one crossing that is not
synchronized by flops alone.  It relies on the write phase lying inside the
arc, which the phase detector checks on every entry.

Handshake bus
-------------

``cdc_handshake_bus`` moves one word at a time.  The source loads the word
into its held bus at the edge at which it accepts it, raises its request at
the next source edge and accepts no other word until the acknowledge has
risen and fallen again.  The destination presents the word (``dst_valid``)
at the second edge after its first synchronizer flop has taken the request
and raises its acknowledge in the cycle after that.  The held bus therefore
changes only while the request is low and is taken at least one destination
period after the request has passed the first synchronizer flop.  The bus
under reset is described in Section 10.

Gray-pointer FIFO
-----------------

``cdc_gray_fifo`` keeps its words in distributed RAM of N = 2^A slots
(A = ``ADDR_WIDTH``), of which one is always spare, so it holds at most
N - 1 words.  Its instances are listed below.

======================  =====  =====  ========  =====================  ==================
Instance                Width  Slots  Capacity  Write side             Read side
======================  =====  =====  ========  =====================  ==================
register request queue  50     16     15        host, host reset       core, core reset
register answer queue   35     16     15        core, kept core reset  host, host reset
link symbol crossing    9      16     15        core, core reset       link, link reset
======================  =====  =====  ========  =====================  ==================

Each side holds its pointer as an (A + 1)-bit gray count and has no other
copy of it.  The pointers have no reset.  A push steps the write pointer to
the next gray value and a pop steps the read pointer, so every step changes
exactly one bit, and each pointer reaches the other side through
``cdc_sync2``.  The write side converts its pointer and its view of the read
pointer to binary, and their difference is the level (``wr_level``).  The
write side is full at a level of N - 1.  The read side shows a word while
its pointer differs from its view of the write pointer.  Both sides address
the RAM with the gray code of the low A bits of the count, which is the low
A pointer bits with the top bit added (XOR) into the highest of them.

The write side writes ``wr_data`` into the slot at its pointer in every
cycle, whether it pushes or not, so a push only moves the pointer.  The read
side reads only the slots from its own pointer up to its view of the write
pointer.  The write side is never more than N - 1 words ahead of its view of
the read pointer, and that view lags the read pointer, so the slot at the
write pointer is never one that the read side can still read.  That slot is
the spare one.  A user whose write pointer is kept through a reset that
clears its push logic registers the write data a cycle before the push and
takes that reset as a data input on ``wr_en``.  The answer queue is the one
such user, because the flush that follows every reset clears the pointers of
the others.

These rules keep a queue whole when a reset cuts a push.  The answer queue's
write pointer is kept through a core reset, while its push comes from logic
that the core reset clears.  A core reset that reaches the push edge can
change only the one pointer bit that the push toggles, so the pointer keeps
its old value or takes the new one.  Either way the slot at the old pointer
was written at that edge from data that had settled a cycle before, so the
host later takes the pushed word or never sees it.  A reset that asserts a
cycle or more before the push edge has held ``wr_en`` low through the reset
qualifier.  A binary copy of the pointer, or a RAM write enabled by the push,
could instead leave the copies apart or publish a slot that was never
written, and every later word would then be misplaced.

A reset of either side flushes both sides, which clear their pointers to
zero while the peer is known to be flushing (Section 10).  While either side
flushes, the write side takes no word and the read side shows none.
