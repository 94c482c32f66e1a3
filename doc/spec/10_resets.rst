Resets
======

Each domain has its own reset, made by a reset cell (``reset_cell``) on the
domain's clock from two request levels in sup.  The asynchronous request
clears the domain at once and needs no clock.  The synchronous request passes
two synchronizer flops and then clears the cell's release chain at a clock
edge, so the reset output is a register in the domain and may be used as
data.  Release is synchronous in both cases and passes the same two flops, so
the output rises at the fourth or fifth edge of the domain clock after the
last request has ended.  Each request is decoded from supervision state and
registered in sup before it reaches a cell.  The power-on reset of the shell releases the sup reset cell, and a
counter then holds the rest of sup in reset for 256 oscillator cycles
(10.2 us).  Each other reset is released after the clock's source is locked,
as listed below.

=========  =========================================================================  ==========================
Reset      Released when                                                              Asserted again by
=========  =========================================================================  ==========================
sys        64 sup cycles have passed, PLL_SYS is locked and the last two windows      loss sequence, host
           showed the system clock in range (Section 9.2)
cap_l,     sys has run 64 cycles after its release                                    sys reset, frame-lock
cap_r                                                                                 loss, training timeout,
                                                                                      host
core       PLL_CORE has been locked for 16 sup cycles                                 PLL_CORE unlock, host
link       as core                                                                    PLL_CORE unlock, host
host       the host clock toggle showed at least two edges in each of two             never
           consecutive windows
=========  =========================================================================  ==========================

Two further resets are released once after power-up and asserted only with
sup.  The sys monitor reset holds the clock monitor toggle of the time base
(Section 4.7).  The kept core reset holds the time settings of the register
block (Section 9.8), so a core reset does not disturb the time.

No port accepts a transfer while the logic behind it is in reset.

A reset that can come with a stopped or failing clock is asserted
asynchronously.  A reset that sup raises while the domain's clock is known to
run is asserted synchronously.  The synchronous request carries every cause
of its reset, so a change of class while the reset is held never releases the
domain.  The causes of each class are listed below.

===============  =============================================  ===============================================
Reset            Asserted asynchronously by                     Asserted synchronously by
===============  =============================================  ===============================================
sys              sup reset, PLL_SYS unlock, system clock out    RESET_CONTROL bit 2, entered through the mask
                 of range, power-up hold                        handshake while PLL_SYS is locked and in range;
                                                                a loss before the release makes the hold
                                                                asynchronous
cap_l, cap_r     sup reset, frame-lock loss (a stopped bit      RESET_CONTROL bit 0 or 1; it does not assert
                 clock included, Section 3.8), training         while the ADC bit clock is stopped
                 time-out, sys reset and the capture hold
                 that follows it
core             sup reset, PLL_CORE unlock                     RESET_CONTROL bit 4
link             sup reset, PLL_CORE unlock                     RESET_CONTROL bit 3
host             sup reset, until the host clock is first seen  never
sys monitor,     sup reset, power-on reset                      never
kept core, sup
===============  =============================================  ===============================================

A reset asserted asynchronously while its domain's clock is stopped holds
until that clock runs again, because the release passes flops of that clock.
A capture side whose bit clock has stopped therefore stays in reset and
trains once the clock is back.

The latency of each class is counted in edges of the domain's own clock from
the change of the request level in sup, as listed below.  A level that
changes within the setup or recovery time of the first synchronizer flop is
taken one edge later, which gives the second figure.

=============  ================================  ===============================
Class          Reset output falls                Reset output rises after the
                                                 requests end
=============  ================================  ===============================
asynchronous   at once, without a clock edge     at edge 4 or 5
synchronous    at edge 3 or 4                    at edge 4 or 5
=============  ================================  ===============================

The state that each reset leaves alone is listed below.  Where that state
takes a write from logic that the reset clears, the write passes a two-step
commit.  It is staged at its strobe, and a single flop outside the reset,
which takes the domain reset as data, commits it one cycle later.  A reset
that reaches the staging edge holds the commit off, and one at the commit
edge leaves that flop alone to settle, so the write is whole or absent.

=============  ==========================================================================================
Reset          State after the reset
=============  ==========================================================================================
sys            clock monitor toggle and the sys copy of SYNC_LOG2P unchanged (sys monitor reset); the
               segment that the replayer holds is replayed unchanged, because the recorder writes only
               a buffer it owns and the replayer copies the descriptor when it takes the buffer
cap_l, cap_r   trainings count unchanged or one higher; DELAYF codes and their mirror registers
               undefined until training loads them, which it does before any sample is written
core           SYNC_NEXT_TIME, SYNC_LOG2P, CAL_LOG2, BOUND_LOG2, CORE_RESET_COUNT, the library
               memories and their blank-slot flags each hold their old or whole new value at their own
               address; every answer already queued reaches the host in order with its own data
link           nothing kept; the symbol crossing is flushed
host           nothing kept; both register queues are flushed
sup            nothing kept
=============  ==========================================================================================

A write to a kept time setting or to CORE_RESET_COUNT is committed in the
second core cycle after its cycle on the register bus and written at the end
of that cycle.  reg_port starts one access every three core cycles at most,
so a read in the next access returns the new value.  A library write passes
the same commit before its read-modify-write.  reg_port queues the answer of
the write after the commit edge, and the answer queue takes no answer while
the core reset is asserted, so a write answered OK has taken effect.  A
write answered RESET may have taken effect or not.  After a PLL_CORE unlock,
as after any core reset, the host rewrites the processing configuration,
which returns to its reset values, and every write of a kept setting, of
CORE_RESET_COUNT or of the library that was answered RESET.  A write
answered OK needs no repeat.

Reset of one domain alone
-------------------------

The effect of a reset of each domain alone is given below.  A reset forced
by the host (RESET_CONTROL) is held for 64 sup cycles.  A forced sys reset
is entered by the mask handshake and released by the rules above.  The
request level of a forced core, link or capture reset changes two sup cycles
after the write reaches sup, and the reset asserts at edge 3 or 4 of its own
clock after that.

======  ==========================================================================  ============================================
Domain  Effect                                                                      Peers
======  ==========================================================================  ============================================
cap_l   capture A retrains, frame lock A clears; training loads the DELAYF codes    supervision drops the open segment
cap_r   as cap_l for side B                                                         as cap_l
sys     time counter invalid, recorder state rebuilt as Free, alignment FIFO        replayer masked first and keeps replaying
        read and phase detector restart; a pending SYNC_ARM is cancelled;           what it holds; time follows Section 9.4
        entered only by the mask handshake                                          from HOLDOVER
core    chip core, dispatcher, engines, link FIFO, registers and replayer cleared;  recorder keeps its data; link FIFO crossing
        replayer discards buffers it finds Offered or Taken; configuration          and request queue flushed; queued words are
        returns to reset values except the time settings; backlog BL and            answered RESET by the host side, and the
        sample count cleared                                                        answers already given are kept
link    8b/10b disparity negative, serializer sends /K/ from the third cycle        crossing flushed; the frames not confirmed
                                                                                    are aborted and their records counted;
                                                                                    their markers are sent again
host    host bridge command decoder idle; partial command discarded; the request    both register queues flushed; a request
        word registers and the command tag keep their values                        the core has taken is done once and its
                                                                                    answer discarded; a queued one is not done
sup     everything is reset                                                         power-up sequence
======  ==========================================================================  ============================================

Every gray-pointer FIFO is flushed on both sides when either side resets,
through the request and acknowledge levels of ``cdc_gray_fifo``: the reset
side raises its request, the peer empties its pointers and acknowledges, and
both resume when both levels are low.

Every handshake bus (``cdc_handshake_bus``) answers each transfer that its
source accepted with one ``src_done`` pulse and a status bit ``src_reset``.
Status 0 means that the transfer was delivered exactly once.  Status 1 (RESET)
means that the destination was in reset at some time while the transfer was
pending, and that the transfer was delivered at most once.  A transfer whose
destination is not reset while it is pending always ends with status 0, no
transfer is delivered twice, and none is delivered after its ``src_done``.
The request view and the acknowledge of the destination have no reset, so a
transfer delivered before a destination reset is never delivered again.  The
acknowledge rises in the cycle after ``dst_valid``, so a reset that clears
``dst_valid`` before the user has taken it leaves the transfer undelivered.
Such a transfer, and one not yet seen, is delivered after the reset.  A source
fresh from reset accepts no transfer for 31 cycles and then waits for the
acknowledge low, so the destination has answered any request the reset cut
before the next one rises.

The source loads the held bus at the edge at which it accepts a transfer and
raises its request at the next source edge, and it accepts nothing in
between.  The held bus loads only while the source reset is off.  A source
reset that reaches the load edge can leave the held bus loaded in part, but
the reset clears the load flag before the request can rise, so that word is
never offered, and the next transfer loads the bus again before its own
request.  A reset that reaches the request edge finds the held bus whole and
leaves the request flop alone to settle, so the destination takes the whole
word or nothing.  A transfer cut by a source reset gets no ``src_done`` and
is delivered at most once.  The request edge adds one source cycle to every
transfer, between the acceptance and the request.  The destination side is
unchanged by it, so the table of outcomes below still holds.

A destination reset that clears ``dst_valid`` at the edge at which the
acknowledge samples it leaves the acknowledge flop alone to settle either way.
Both values are allowed.  The reset sets ``reset_seen`` before the acknowledge
can reach the source, so the source reads RESET, which promises delivery at
most once.  A high acknowledge counts the transfer as delivered at the last
edge before the reset.  A low one lets a bus without RESET_DROPS present it
again after the reset and one with RESET_DROPS drop it.  Every user of a bus
into sys or core takes ``dst_valid`` and ``dst_data`` into registers on the
destination reset, so whatever it took at that edge is cleared with the rest
of the domain, and the transfer takes effect at most once.

A bus built with RESET_DROPS instead answers RESET, without delivering it,
every transfer whose request has risen when the reset starts and every request
that its synchronizer passes on while the reset is on.  A transfer accepted
just before a reset that ends before its request reaches the first
synchronizer flop is delivered after the reset with status 0.  The destination
sees a request only at the output of its two-flop synchronizer.  A request
whose first synchronizer flop takes it at the release edge (the last edge of
the reset, at which the reset synchronizer output rises) or later is therefore
seen only after the reset has ended.  The port presents it as any other
request, at the second edge after the first flop took it, and answers it with
status 0, so no port takes a transfer while it is in reset.  Such a request is
not dropped, because both users of RESET_DROPS handle it correctly after the
reset.  An arm carries the absolute time of a pulse named by the host and
stays pending, as STATUS bit 13 shows, until that pulse (Section 4.8).  Sup
raises a late load only from a pulse report of a running sys, and no report
can reach sup in the last cycles of a sys reset, which lasts at least 64 sup
cycles.

The outcome of a transfer is given below by the destination edge at which the
first synchronizer flop takes its request.  Edges are counted from the first
edge of the reset (edge 0) to the release edge (edge L - 1 for a reset of L
edges).  A transfer delivered at edge N is seen with ``dst_valid`` high by the
user at edge N.

========================  ===========================================  ================================
Request taken at edge     RESET_DROPS                                  Without RESET_DROPS
========================  ===========================================  ================================
-4 or earlier             delivered at the arrival edge + 3, before    as with RESET_DROPS
                          the reset, with status 0 or RESET
-3 to L - 2               not delivered, RESET                         delivered at edge L + 1, RESET
L - 1 or later            delivered at the arrival edge + 3, status 0  as with RESET_DROPS
========================  ===========================================  ================================

These rules hold for a destination reset of any length, the shortest that a
reset cell gives included, and for any ratio of the two clocks up to a
source clock seven times faster than the destination clock.  The design
uses at most 120 / 25 = 4.8.  Each level is held until the peer has seen
it, so the only timing bounds are that the held data settle within one
destination period and the status bit within one source period.  The status
bit changes at a destination reset while the acknowledge may already be
high.  The source then reads either value, and both are true.

The users of the handshake buses act on status RESET as listed below.

==============================  ============  ==============================================================
Bus                             Destination   Action on RESET
==============================  ============  ==============================================================
settings, SYNC_LOG2P, time      sup, sys,     none; the value is sent continuously, so the next transfer
copy, status, CONTROL and       core          carries it
SEG_LENGTH
SYNC_ARM time                   sys           none; the bus drops the arm (RESET_DROPS), so a sys reset
                                              cancels it (Section 4.8) and STATUS bit 13 clears
late load                       sys           none; the bus drops the load (RESET_DROPS), because it is an
                                              offset to the counter that the reset cleared, and sup is in
                                              HOLDOVER from the loss or forced reset that preceded it
pulse report, calibration,      sup           none; a sup reset resets the requester as well
RESET_CONTROL, ADC SPI command
ADC SPI result                  core          none; the result is dropped, and ADC_SPI_READ stays busy
                                              until the controller is idle again (Section 3.7)
==============================  ============  ==============================================================

Sys keeps the CONTROL and SEG_LENGTH values it last received before a core
reset until the first transfer after it, because the source of that bus sends
nothing in its reset and for 31 core cycles after the release.  A segment that
opens in that time therefore has the SEG_LENGTH sent before the reset.  The
replayer drops it when it is offered within its window after the release
(Section 5.2.4) and otherwise replays it with that length.

An access in the first cycle after a reset ends is accepted or refused by the
rules above and never half-done.  The testbench applies each domain's reset
alone in mid-traffic and an access in the first cycle after it ends.  In every
cycle it checks that the port behind the reset takes no transfer while the
reset is on.  The CONTROL bus into the recorder takes a transfer waiting at
the end of a sys reset at the first sys edge after it, because its request
view runs through the reset.  A SYNC_ARM whose request the sys synchronizer
takes at the release edge of a sys reset is presented to sys at the second sys
edge after that edge, as an arm arriving after the reset.
The core side of the link crossing accepts at most three symbols after a link
reset starts, until it sees the flush request through three flops, and the
flush discards them.  The link side reads again only once both flush levels
have fallen through the synchronizers, and Section 10.2 bounds its first
read.  Capture writes its alignment FIFO again only after the frame search of
its retraining.  A host reset cuts a command as the Interface Specification
(Host reset) gives.  The unit testbench of the handshake bus
checks the answers of every transfer under destination resets of two cycles
and longer in nine runs, which cover both reset modes and clocks of 25 to 120
MHz on either side, and source resets at two clock ratios in both directions.
A second unit testbench places the request at every destination edge from six
edges before a destination reset to four edges after its release, for resets
of 2, 3, 5 and 17 edges, four times each.  It requires the delivery edge and
status of the table above for every transfer, at five clock pairs with
RESET_DROPS (core and sup to sys, sys to core, 120 to 25 MHz and 25 to 120 MHz)
and three without, and it fails on three planted faults of the bus.  A third
unit testbench starts a source reset just after the load edge, the request
edge and each of the two edges after it, at four clock pairs, with
destination edges placed just after source edges so that a short request is
sampled.  A reset at the load edge leaves the held bus with a mixed word.  The
testbench requires that no mixed word is delivered, that the next transfer is
delivered once with status 0 and that its request rises one source edge after
the acceptance.  It fails on a bus that raises the request at the load edge.

Ports after a release
---------------------

The testbench counts every release of the sys, link and capture resets and
watches the port behind it for its first transfer, as listed below.  Each
release that ends without one is reported, and the run log gives per port
the releases, the first transfers and the releases that ended otherwise.

=========  ===================  ==========================  ==================================================
Port       First transfer       Watched for                 Without a transfer
=========  ===================  ==========================  ==================================================
sys        CONTROL taken by     4,096 sys cycles            fails, unless core was in reset in that time,
           the recorder                                     because CONTROL is sent continuously while core
                                                            runs
link       symbol read from     4,096 link cycles           fails once core has written a symbol after the
           the crossing                                     flush; otherwise reported (no record or marker
                                                            was waiting)
cap_l,     alignment FIFO       until the next reset of     reported, because training may take up to its
cap_r      write                the side or the end of the  time-out of 10 ms and a run can end during a
                                run                         retraining
=========  ===================  ==========================  ==================================================

A new reset before the first transfer is reported and ends the watch.

The first read of the link side after a release falls between link edges 23
and 33 after the edge at which its reset output rose, when a frame waits in
core as the flush ends.  The bound holds for any reset length and any phase
of the core (53.33 MHz) and link (120 MHz) clocks, whose periods are 18.75 ns
and 8.33 ns, so that four core cycles last nine link cycles.  It follows from
``cdc_gray_fifo`` and ``link_serializer`` as below, for a reset long enough
that core has raised its flush acknowledge before the release.

1. The acknowledge passes the link side's two synchronizer flops and its
   flag register at edges 1 to 3.  Edge 4 clears the read pointers and edge 5
   drops the link side's flush request.
2. Core sees the request low after three core edges, the first of them up to
   one core period after edge 5.  It drops its acknowledge at the fourth edge,
   so the crossing is ready at the fifth, where the framer writes the /S/ of
   the waiting frame.  The write falls 14 to 16.25 link periods after edge 0.
3. The write pointer passes two link flops, the first of which takes it at
   edge 15, 16 or 17, so the serializer first sees the /S/ valid at edge 17,
   18 or 19.
4. The serializer holds the /S/ for four edges and reads it at the first byte
   fetch from the fifth edge on, which is edge 22, 23 or 24.  The gearbox
   restarts with the reset, so fetches fall on the edges that are 0 or 3
   modulo 5 from edge 3 on, and the read falls on edge 23 or 25.

A shorter reset delays the acknowledge, because core raises it one edge after
it has seen the request through three flops, 6.75 to 9 link periods after
the reset started.  The shortest reset that a reset cell gives lasts more
than one link period, and its acknowledge reaches the first link flop at edge 8 at
the latest instead of edge 1.  Steps 1 to 4 then give edge 33 at the latest.

When core has nothing to send as the flush ends (the link FIFO is empty and
no marker waits to be sent again), the first write comes later and the read
moves with it.  The read then falls 7 to 9 link edges after the first link
edge that follows the write, from the two flops, the start delay and the next
fetch.  The testbench requires edge 23 or later for every first read, 7 to 9
edges after the first write for every first read that follows a flush seen
in core, and edge 33 or earlier when a frame waited as the flush ended.  A
core reset during the release leaves the read uncompared and reported.
