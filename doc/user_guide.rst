==========================================================
PET Readout Chip Prototype: Board User Guide
==========================================================

.. sectnum::

The prototype module is an LFE5U-85F-8BG381 on a board with two octal ADCs,
an 80 MHz system clock and sync input from the detector's clock
distribution, a 25 MHz oscillator, a USB FIFO bridge, the LVDS event link
output and four status LEDs.  The host program ``petctl`` reaches every
register of the module through the USB bridge.  The board itself is
described only by the Pin and Bank Plan, so every board figure that does not
follow from the repository is an assumption, marked [A] with its source.
Data sheet figures that were not at hand are marked in the same way and must
be confirmed against the current revision before the board is laid out.

Supplies and power-up
=====================

Supplies
--------

The FPGA needs the supplies below.  The bank levels follow from the I/O
standards of the Pin and Bank Plan (Section 1).  The core and auxiliary
levels are those of the ECP5 and ECP5-5G Family Data Sheet (DC and
Switching Characteristics, Recommended Operating Conditions), which was not
at hand.

==================  ==========================  ======================  =============================================
Supply              Feeds                       Level                   Reason
==================  ==========================  ======================  =============================================
VCC                 core logic                  1.1 V, 1.045 to         data sheet [A]
                                                1.155 V [A]
VCCAUX              auxiliary circuits and      2.5 V, 2.375 to         data sheet [A]
                    PLLs                        2.625 V [A]
VCCIO0, VCCIO1      banks 0 and 1 (top)         3.3 V                   LVCMOS33 ports of the USB FIFO, the ADC SPI
                                                                        and resets, the oscillator and the LEDs
VCCIO2, VCCIO3      banks 2 and 3 (right)       2.5 V                   LVDS25 inputs of ADC B and the true LVDS
                                                                        outputs of the event link
VCCIO6, VCCIO7      banks 6 and 7 (left)        2.5 V                   LVDS25 inputs of ADC A, sys_clk and sync_in
VCCIO8              bank 8 (configuration)      that of the board's     the design uses no pin of bank 8
                                                configuration
                                                interface [A]
==================  ==========================  ======================  =============================================

Every LVDS input is terminated on the die with 100 ohm, so the board fits no
termination of its own on those pairs.  The two link pairs are terminated at
the receiving module.

Inputs
------

The module runs only with the inputs below.  The oscillator is the one
input without which nothing starts, because supervision, the core and the
link all run from it.

==========  ===================  ==========================================================================
Input       Standard             Requirement
==========  ===================  ==========================================================================
osc_clk     LVCMOS33             25 MHz, stable within 2 ppm over an outage [A] (Specification,
                                 Section 9.5)
sys_clk     LVDS25               80 MHz from the clock distribution, also the ADC sample clock, taken as
                                 in range by the clock monitor from about 72 to 88 MHz
sync_in     LVDS25               one sys period high every P = 2^SYNC_LOG2P sys cycles, both edges 2.7 to
                                 12.5 ns after a rising sys_clk edge at the pins [A] (Pin and Bank Plan,
                                 Section 5.3)
usb_clk     LVCMOS33             60 MHz from the USB bridge, which drives it in synchronous FIFO mode
                                 only [A]
ADC lanes   LVDS25               two-wire mode, 240 MHz DDR bit clock, set up by the module itself
==========  ===================  ==========================================================================

Power-up
--------

The design places no order on the supplies, because every domain reset
waits for its own clock.  The order and ramp rates that the device
needs are those of the data sheet (Power Supply Ramp Rates,
Power-On-Reset Voltage Levels) [A].  The device configures from its
configuration interface once its own power-on reset ends, and the design
then starts from the configuration values of its flops.  The steps that
follow are listed below (Specification, Sections 3.7 and 10).

====  ==========================================================  ========================================
Step  Event                                                       Time
====  ==========================================================  ========================================
1     power-on reset counter of the shell ends                    8 oscillator cycles after configuration
2     supervision leaves reset                                    256 oscillator cycles later (10.2 us)
3     core and link leave reset                                   PLL_CORE locked for 16 oscillator
                                                                  cycles
4     sys leaves reset                                            at least 64 oscillator cycles after
                                                                  step 2, PLL_SYS locked and two 1 us
                                                                  windows with sys_clk in range
5     capture A and B leave reset and wait for the ADC set-up     64 sys cycles after step 4
6     ADC set-up (ADC_SPI_READ bit 18), started at step 1         reset pins low until 10 us after step
                                                                  1, two waits of 100 us, eight SPI
                                                                  frames of 15.4 us
7     each side trains and sets frame lock (STATUS bits 2, 3)     the sweep of 128 codes takes over 68 us
8     host port leaves reset                                      two 1 us windows with usb_clk running
====  ==========================================================  ========================================

Step 8 falls after the first ``petctl`` command has switched the bridge to
synchronous FIFO mode.  The bytes of that command wait in the bridge until
the host port reads them.  The time stays invalid until the host arms it
(Section 3.3), and the module records nothing before that.  In the
top-level testbench FLAGS reads zero after power-up and a forced sys reset
(scenario ``regmap``).

Bitstream
=========

Building
--------

``make pnr`` synthesizes the design and places and routes it on seed 1 with
the board constraints.  nextpnr-ecp5 writes the routed configuration and
``ecppack --compress`` turns it into the ECP5 bitstream
``build/top/pnr/pet_proto_top.bit``.  The make target then fails unless
every clock meets its constraint.  Note that the bitstream is written before
that check, so a bitstream is used only from a run that ended without an
error.

``make pnr`` runs none of the hold, crossing and edge clock site checks.
``make full`` runs them on seeds 1 to 4 and writes one bitstream per seed to
``build/full/seedN/pet_proto_top.bit``.  In the ``make full`` of commit
8930765 every clock met its constraint and the hold, crossing and edge
clock checks passed on all four seeds, with the hold report of seed 2 read
again by a corrected script, and place and route took 1,614 to 3,412 s per
seed (run record *Full-size runs of commit 8930765*).  The
checks below are run on a bitstream of ``make pnr`` before it is loaded::

    flow/hold_check.sh log build/top/pnr/pnr.log
    flow/io_cells_check.py build/top/pnr/routed.json build/top/pnr/pnr.log
    flow/cdc_report.py build/top/pnr/pnr.log

Loading over JTAG
-----------------

The bitstream is loaded into the configuration memory over JTAG with the
open-source programmer openFPGALoader.  The cable is assumed to be one of
its FT2232-based JTAG cables [A], named ``ft2232`` on its command line.  The
first command below finds the device, the second loads the bitstream::

    openFPGALoader -c ft2232 --detect
    openFPGALoader -c ft2232 build/top/pnr/pet_proto_top.bit

A load into the configuration memory is lost at power-down.  When the board
carries an SPI flash on bank 8 [A], ``openFPGALoader -c ft2232 -f`` with the
same file writes the flash, and the device then configures from it at every
power-up.  A new load restarts the design from step 1 of Section 1.3.  No
programmer is installed on the build machine, so these commands have not
been run.

Host program
============

Connection
----------

``petctl`` runs on Python 3.11 and needs pyftdi for the board.  It assumes
an FT232H, or channel A of an FT2232H, whose EEPROM selects the 245 FIFO
interface [A], and opens ``ftdi://ftdi:232h/1`` unless ``--url`` names
another bridge.  pyftdi is the only package it needs beyond the standard
library, and it is imported only when the board is opened.  Times given to
the program are in microseconds.  The program checks every answer and exits
with status 1 at the first failure, with the reason on the standard error.

Each line of the examples below is one command of the program.  It is run
from the repository root as ``PYTHONPATH=host python3 -m petctl LINE``, so
the file names are those of the repository.  Every start of the program
resynchronizes the host port first (Section 5.4), which takes about 0.31 s.
A session is therefore best kept in a file with one command per line and
``#`` comments, and run on one connection with
``PYTHONPATH=host python3 -m petctl batch FILE``.

The host port moves one byte per host cycle (60 MB/s) in each direction
whenever the bridge does not hold it off, and a register command of many
words runs at that rate, so the 16,384 words of a whole trace are read in
one command in about 1.1 ms of port time (Pin and Bank Plan, USB FIFO).  The
USB latency of the host adds to every command and has not been measured.

Identity and status
-------------------

The module is checked first, as below.  ``identity`` fails unless ID reads
"PET1", and ``status`` decodes the control and status registers, CAL_COUNT,
TIME_BOUND and TRACE_STATUS::

    identity
    status

Once set up and recording, STATUS reads 0x0000033F: PLL_SYS locked, the
system clock in range, both frame locks, time valid, time state VALID,
recording and PLL_CORE locked.  Without recording it reads 0x0000023F.
CAPTURE_A and CAPTURE_B show the write-phase bin (3, 4 or 5 when locked),
the training step (1 to 6 while training, 7 when locked, 15 while a failed
training waits for its retry) and the trainings since configuration.

Time and sync
-------------

The time counter is loaded at a sync pulse named by the host.  ``sync``
writes SYNC_LOG2P, SYNC_NEXT_TIME_LO and SYNC_NEXT_TIME_HI, then SYNC_ARM,
as the top-level scenarios do.  The first pulse after the arm loads the
given time, and every later pulse is checked against it.  The session goes
on as below, with the sync period of the clock distribution assumed to be
P = 2^24 sys cycles [A] and the first pulse named 2^24::

    sync 24 0x1000000
    wait time_valid --timeout 1000000
    flags --clear

The time must be a multiple of P, and the arm must reach the module at
least 100 sys cycles before the pulse.  In a scanner the host reads TIME_LO
and TIME_HI of a module already running (``read TIME_LO 2``), takes the next
multiple of P and names the one after it when the next is too close.  STATUS
bit 13 stays set until the pulse uses the arm.  Every arm raises the RESYNC
flag, which is cleared here.  SYNC_LOG2P is changed only together with an
arm, because sys and supervision take a new value a few cycles apart.

Libraries and configuration
---------------------------

Slots 0 and 1 belong to the reset configuration and read as zero until they
are written, so a library is first loaded into another slot.  ``library
load`` reads LIB_SLOTS_BUSY and writes the 1,024 coefficients of a slot in
one command.  ``free`` in place of the slot number takes the lowest slot not
in use.  ``commit`` then writes LIB_SLOT, LAYER_SELECT and every THRESHOLD
and writes CONFIG_COMMIT with the identifier.  Options left out take the
values of the reset configuration, so a commit always names its slots.  The
session goes on as below::

    library load 2 tests/cases/library_slot.hex
    commit 1 --slot-a 2 --slot-b 2 --threshold 120 --rearm 60
    read CONFIG_STATE --expect 0x00010100 --mask 0x0001ff00

The commit stays pending (CONFIG_STATE bit 16, STATUS bit 10) until the next
replayed segment applies it, so it is pending until recording starts.
While it is pending every processing register refuses writes and ``commit``
fails.  ``wait commit_pending --clear`` waits for the apply.

Recording
---------

``record on`` writes SEG_LENGTH when ``--seg-length`` is given and then sets
RECORD_ENABLE.  A segment opens when the time is valid, both sides have
frame lock and a buffer is free, and SEG_LENGTH is read at every opening.
The session goes on as below::

    wait frame_lock_a --timeout 100000
    wait frame_lock_b --timeout 100000
    record on --seg-length 2048
    wait recording --timeout 100000
    sleep 100
    read CONFIG_STATE --expect 0x00000101 --mask 0x0001ffff

SEG_LENGTH takes a multiple of 16 from 64 to 2,048 samples.  ``record off``
clears RECORD_ENABLE, and the segment that is open then is completed and
replayed.  The two buffers hold at most two segments, which replay in less
than 0.1 ms, so the link has sent everything 1 ms after STATUS bit 8 clears.

Two crystal layers
------------------

A detector with two crystal layers needs a library and an offset per layer.
``petmodel library`` generates a slot for a peaking time of 3.5 to 5.5
samples and prints the offset that goes with it.  A slot for any shape but
the reference also holds the offset in its second line::

    make -C model
    build/model/petmodel library --peaking 5.25 --out slot_b.hex

The two shipped slots are ``tests/cases/library_slot.hex`` (peaking time 4.5
samples, offset 0) and ``tests/cases/library_slot_b.hex`` (5.25 samples,
offset 48).  The offsets go into LAYER_OFFSET (0x0110), O_A in bits 7:0 and
O_B in bits 15:8 as two's complement bytes, which ``commit`` writes from
``--offset-a`` and ``--offset-b``.  A new configuration can be committed
while recording.  The session goes on as below, with slot 3 free because
configuration 1 uses only slot 2, and puts channels 8 to 15 on layer B::

    library load 3 tests/cases/library_slot_b.hex
    commit 2 --slot-a 2 --slot-b 3 --layer 0xff00 --offset-b 48 --threshold 120 --rearm 60
    wait commit_pending --clear --timeout 100000
    read LAYER_SELECT --expect 0xff00

A slot can be loaded again once no configuration, pending trigger or waiting
event uses it, and the configurations committed after the load search the
new library.  A channel fits every pulse with the layer its LAYER_SELECT bit
names, so a pulse of the other layer is placed about 7 ns off
(Specification, Section 13.8.1).

Counters
--------

``counters`` reads and decodes every counter, with the per-channel counters
summed and listed.  ``counters --clear`` clears them all after reading.
Counters saturate and are cleared by a core reset as well, except
CORE_RESET_COUNT, which counts the core resets (Section 5.3).

The counters account for every segment and record, together with what the
receiving module counted since the first marker with flag bit 6.  The
checks below hold once recording is off and the link has drained
(Specification, Section 6.7).  The counters are cleared by hand only in
that state, because the two writes of ``counters --clear`` are not one
instant.

======================================================  ============================================
Check                                                   Meaning
======================================================  ============================================
markers received = MARKERS_SENT                         no marker frame lost on the link
markers received + MARKERS_LOST =                       every replayed segment gave a marker or
SEGMENTS_REPLAYED - UPDATE_IGNORED_COUNT                was counted lost
records received = RECORDS_SENT                         no record frame lost on the link
sum of REQUEST_COUNT = records received +               every admitted event gave a record or was
RECORDS_ABORTED + OVERRUN_COUNT                         counted
======================================================  ============================================

After a playback the second check reads SEGMENTS_REPLAYED + SEGMENTS_PLAYED
- UPDATE_IGNORED_COUNT on its right-hand side (Specification, Section
14.2.2), and ``counters`` reads SEGMENTS_PLAYED where the bitstream has the
sample window.

BUSY_COUNT counts the requests that admission rejected.  The high-water
counters show the margins.  In ``full_rated`` at commit 8930765 no request
was rejected, the link FIFO held at most 4 of its 1,024 entries and the
backlog reached 20 of 48.  A captured link stream can be compared with the
bit-exact model by ``petmodel check`` (Specification, Section 13.4).

Trace
-----

The trace keeps the last 4,096 entries of core activity, records and
markers, and stops a set number of entries after a condition.  ``trace
arm`` writes the condition kind, its value and the post depth and arms the
trace.  The kinds are those of the Specification (Section 8.5).  The
example below stops 2,048 entries after the first marker that carries a
descriptor flag (kind 4, flags 4:0), which is the first segment after a
disturbance.  Armed before recording starts, it stops at the first segment,
because that segment carries the RESYNC of the arm::

    trace arm --kind 4 --value 0x1f --post-depth 2048
    trace status
    trace wait --timeout 10000000
    trace dump --out trace.txt

``trace dump`` reads every written entry, oldest first, and appends the
decoded text to the file.  The memory refuses reads while the trace is
armed, so an armed trace is stopped with ``trace stop`` before a dump.  Kind
0 (``trace arm`` without options) stops 2,048 entries after the first entry
written after the arm.  A core reset disarms the trace and loses the place
of its entries.

ADC registers
-------------

``spi`` reads or writes one register of ADC A or B through ADC_SPI_COMMAND
and ADC_SPI_READ.  It waits for the ADC set-up and for the previous
transfer, then polls until the transfer is done.  A read takes three SPI
frames and a write one.  The example below reads the serialization register
written by the set-up and passes the deskew pattern of ADC B as samples,
then returns it to normal output::

    spi read A 0x46 --expect 0x8801
    spi write B 0x25 0x0040
    spi write B 0x25 0x0000

The module refuses a write to ADC register 0x00, and ``petctl`` refuses it
before sending.  A pattern selected by the host stays until the next
training of that side writes register 0x25 again.  Writes to registers 0x46
and 0x26 change the format that capture assumes and are undone only by a
new load of the bitstream.

LEDs and sticky flags
=====================

The four LEDs are driven directly by the levels below, without stretching.
Each pin is high while its condition holds, and whether high lights the LED
depends on the board [A].

===  ================  =================================================================
LED  Name              Lit while
===  ================  =================================================================
0    time valid        the time counter in sys is valid
1    recording         a segment is being written (STATUS bit 8)
2    any sticky flag   any bit of FLAGS is set
3    link sending      a frame is being sent or a marker waits to be sent again
===  ================  =================================================================

LED 3 lights for each frame, so its brightness follows the link load, which
is 54 % of the symbols at the rated load (Specification, Section 12).

The sticky flags are listed below.  ``flags`` decodes FLAGS, and ``flags
--clear`` writes back the bits it read, which clears them.  A flag raised
again in the cycle of the clear stays set.  A core reset clears every flag.

===  ================  ===========================================================  =====================
Bit  Flag              Raised by                                                    Counted in
===  ================  ===========================================================  =====================
0    SYS_LOSS          system clock out of range or PLL_SYS unlock                  LOSS_COUNT
1    FRAME_LOSS_A      frame lock A lost outside a capture reset                    FRAME_LOSS_COUNT 15:0
2    FRAME_LOSS_B      frame lock B lost outside a capture reset                    FRAME_LOSS_COUNT 31:16
3    SYNC_MISMATCH     a sync pulse off a multiple of P while the time is valid     MISMATCH_COUNT
4    RESYNC            the time loaded by an arm, after a holdover or with a        -
                       non-zero offset
5    SEGMENT_DROPPED   a segment dropped in recording or replay                     SEGMENTS_DROPPED
6    IGNORED_PULSE     a sync pulse in holdover too far from a multiple of P        IGNORED_PULSE_COUNT
7    MISSING_PULSE     no sync pulse P + 2 sys cycles after the previous one        MISSING_PULSE_COUNT
8    BUSY_REJECT       a request rejected by admission                              BUSY_COUNT
9    RECORDS_ABORTED   records in frames cut short by a reset                       RECORDS_ABORTED
===  ================  ===========================================================  =====================

Losses and resets
=================

Supervision handles every loss below without the host, and recording
resumes by itself once the time is valid and both sides have frame lock.
The host re-arms the time only when STATUS bit 7 (TIME_UNCERTAIN) is set,
and commits and records again after a core reset.

Clock and frame losses
----------------------

The losses of a clock or of frame lock are listed below with what the user
sees (Specification, Sections 9.2 to 9.4).

===========================  ==========================================  ==========================================
Event                        Module                                      Seen by the user
===========================  ==========================================  ==========================================
System clock out of range    raises SYS_LOSS, goes to HOLDOVER, drops    LEDs 0 and 1 go off and LED 2 on.  The
or stopped, or PLL_SYS       the open segment and holds sys and both     time state reads HOLDOVER and both frame
unlock                       captures in reset until the clock has been  locks clear and return.  The first
                             in range for two 1 us windows.  Capture     segment after the loss carries SYS_LOSS
                             then retrains.  The core finishes the       and DROPPED in its marker.
                             segment it replays and the link keeps
                             sending.
PLL_CORE unlock              resets core and link until PLL_CORE has     Accesses are answered RESET, and then
                             been locked for 16 oscillator cycles        CONFIG_STATE reads 0, recording is off
                                                                         and every counter and flag is zero.  The
                                                                         next marker carries flag bit 6.
Frame lock lost on one side  raises FRAME_LOSS_A or FRAME_LOSS_B, drops  LED 2 goes on and LED 1 off for a while.
                             the open segment and retrains that side     The trainings count in CAPTURE_A or
                             after a capture reset of 16 oscillator      CAPTURE_B rises by two, one for the
                             cycles.  The time stays valid.              training that starts at the loss and one
                                                                         for the training after the capture
                                                                         reset.  The next segment carries
                                                                         FRAME_LOSS and DROPPED.
ADC bit clock stopped on     takes the side's clock out of range within  As above while the clock is stopped,
one side                     2.5 us and handles it as a frame-lock       with the side's frame lock clear in
                             loss.  The side stays in its capture reset  STATUS and CAPTURE_A or CAPTURE_B
                             until the clock runs again and then         reading 0 in bits 7:0.  The trainings
                             retrains.  The time stays valid.            count rises by one, for the training
                                                                         after the clock is back.
Sync pulse off a multiple    raises SYNC_MISMATCH, drops the open        LEDs 0 and 1 stay off until two pulses
of P                         segment and goes to RESYNC                  exactly P apart reload the time.
===========================  ==========================================  ==========================================

In HOLDOVER the next sync pulse within the error bound of a multiple of P
reloads the time and raises RESYNC.  The bound grows from 8 sys cycles by
one every 2^BOUND_LOG2 oscillator cycles.  The time goes to RESYNC instead
when the bound exceeds P / 4, after about 6.1 hours at the default settings,
or when no calibration window has completed since power-up.  The first
clean window ends up to 0.34 s after the time became valid at the default
CAL_LOG2.  A reload in RESYNC after a holdover, or one that moves the
counter, sets TIME_UNCERTAIN, and the host then arms the time again
(Section 3.3).

A side that keeps failing training shows training step 15 and a rising
trainings count and never sets frame lock.  A failed step is retried after
1 ms and a training without frame lock is restarted after 10 ms, so such a
side points to the lane budget of the Pin and Bank Plan (Section 5.4) and
not to a transient.  The specification does not cover a loss of the
oscillator.  The module then stops answering, ``petctl`` fails with
``ShortRead`` after 1 s and a resynchronization, and the bitstream is loaded
again.

Link hold
---------

The link has no flow control, so it is held only while its domain is in
reset.  Records and markers then wait in the 1,024-entry link FIFO, which
fills in about 380 us at the rated load.  After that, admission rejects
requests (BUSY_COUNT, BUSY_REJECT), admitted events that wait too long are
dropped (OVERRUN_COUNT), and after about 34,000 samples markers are lost
(MARKERS_LOST).  At the reset the frames not yet confirmed are aborted and
counted in RECORDS_ABORTED, and their markers are sent again once the link
runs.  The receiving module sees a break and aligns again on the next
comma.  The checks of Section 3.7 still hold.  On the board only a forced
link reset holds the link alone, for 64 oscillator cycles (2.56 us), which
the link FIFO absorbs.  The longer holds of the scenarios ``link_hold`` and
``full_link_hold`` are forced in the testbench.

Forced resets
-------------

``reset`` pulses RESET_CONTROL bits, each for 64 oscillator cycles.  Each
forced reset asserts at an edge of its own clock shortly after the write
(Specification, Section 10.1), so a forced capture reset does not assert
while the ADC bit clock of its side is stopped.  The effect of each domain
is listed below.

======  ==================================================================  ==================================
Domain  Effect                                                              Flag
======  ==================================================================  ==================================
cap_l   capture A retrains and the open segment is dropped                  SEGMENT_DROPPED if a segment was
                                                                            open
cap_r   capture B retrains and the open segment is dropped                  SEGMENT_DROPPED if a segment was
                                                                            open
sys     as a system clock loss, and a pending SYNC_ARM is cancelled         SEGMENT_DROPPED if a segment was
                                                                            open, no SYS_LOSS
link    as a link hold of 2.56 us                                           RECORDS_ABORTED if a frame was cut
core    as a PLL_CORE unlock, with the write answered OK before the reset   every flag cleared
======  ==================================================================  ==================================

After a core reset the configuration is the reset configuration, RECORD_ENABLE
is clear and SEG_LENGTH is 2,048, so the host commits and starts recording
again.  Every library slot and the time settings are kept.  Every flag and
counter except CORE_RESET_COUNT is cleared by a core reset.  CORE_RESET_COUNT
counts the core resets of any cause since power-up or since it was last
written, so a core reset from a PLL_CORE unlock shows in CORE_RESET_COUNT,
CONFIG_STATE, CONTROL and the flag bit 6 of the next marker.

Commands cut by a core reset
----------------------------

A core reset during a register command ends it with status RESET.  The
words answered before the reset keep their answers, so a read returns their
data and the trailer counts them, and no word after the first RESET word is
done.  The first word answered RESET may have been written just before the
reset, which then cleared the register again, except for the library RAM,
the time settings and CORE_RESET_COUNT, which a core reset keeps.  Such a
word holds its old or its whole new value.  After a write of one of these
that ends with RESET, the program therefore writes it again from the word
that the trailer names.  The next command after the reset runs on the fresh
core.

Program restart
---------------

The host port is reset only at power-up.  A command whose bytes stop coming,
because ``petctl`` was stopped or crashed while it sent it, is ended by the
command time-out of the host bridge 2^24 host cycles (279.6 ms) after its
last byte, with a trailer of status TIMED_OUT.  A read whose response was
not read completely stays in the bridge until it is read.  ``petctl``
therefore resynchronizes the port every time it starts: it reads and
discards bytes until none come for 10 ms, waits 0.29 s without sending, and
reads and discards again.  The next command is then decoded from its first
byte, and the program prints the number of bytes of an earlier session that
it discarded.  After a crash or an interrupt the program is simply started
again, and the bitstream need not be loaded again.  A write ended by the
time-out is done for the words before its partial word only, so the
registers it was writing are written again.

The program also resynchronizes after an answer that it cannot decode
(``ProtocolError`` or ``ShortRead``).  It then exits with status 1 and does
not send the command again, because a write may have been done in part.
The wait is 1.05 times ``--command-timeout SECONDS``, whose default is the
command time-out of the bitstream.

On-board model check
====================

The sample window (Specification, Section 14) lets the bit-exact model check
the chip on the board.  A snapshot stores the samples of one whole segment
that the chip accepts, and the trace holds the records and admission
decisions of that segment, so the host runs the model on the same samples
and compares record by record.  Playback sends a segment file from the host
to the chip at full rate, so a test case of the project runs on the module.
``petctl`` runs ``petmodel`` for both, so the model is built on the host
computer first with ``make -C model``.  The steps of each command are in
*petctl: Host Program* (Section 5).

Model configuration
-------------------

The library window reads zero, so the module cannot tell the host which
libraries it holds.  The host therefore describes what it loaded and
committed in a model configuration file (Specification, Section 13.7), and
``window check`` and ``window play`` take it with ``--config``.  Library
paths are taken from the folder of the file.  For the session of Section 3,
kept as ``board.cfg`` in the repository root, the file reads as below, with
the threshold and re-arm level given once for each of the 16 channels::

    library 2 tests/cases/library_slot.hex
    library 3 tests/cases/library_slot_b.hex
    config 1 slot_a 2 slot_b 2 thr 120 120 120 120 120 120 120 120 120 120 120 120 120 120 120 120 rearm 60 60 60 60 60 60 60 60 60 60 60 60 60 60 60 60
    config 2 slot_a 2 slot_b 3 layer ff00 offset_b 48 thr 120 120 120 120 120 120 120 120 120 120 120 120 120 120 120 120 rearm 60 60 60 60 60 60 60 60 60 60 60 60 60 60 60 60

Each segment is checked with the configuration that its marker names.  A
file that differs from what the module holds makes the check fail, because
the model then finds other requests or other records.

Snapshot check
--------------

The snapshot check runs while the module records.  The session goes on as
below, and the second line also keeps the snapshot as a segment file::

    wait commit_pending --clear --timeout 100000
    window check --config board.cfg --save board_segment.hex

The program arms the trace on the first marker with flag bit 5, arms the
snapshot and waits up to ``--timeout`` (100,000 us) for it to complete.  It
then reads the snapshot and the trace, runs the model on the stored samples
with the rejects that the trace's ACT entries show, and compares the
marker and every record up to the next marker.  It prints one line per
differing, missing or extra record, with its fields decoded, and ends with
``window check: PASS`` or ``window check: FAIL``.  Recording must stay on
until the check ends, because the records of the segment are known to be
whole only once the next marker is in the trace, and the trace is done only
after ``--post-depth`` (2,048) entries.  The outcomes that fail the check
are listed below.

============================================  ==================================================================
Message                                       Cause
============================================  ==================================================================
``snapshot cut short``                        a seg_first while storing, a 2,049th sample or a write of 0 to
                                              WINDOW_MODE cut the stored segment
``snapshot ended without completing``         a core reset or a write of 0 disarmed the snapshot
``WINDOW_STATUS reads ... after ... us``      no segment came within ``--timeout``; recording is off or the
                                              time is not valid
``without the next marker``                   recording stopped, or the post depth ended, before the next
                                              segment's marker
``request samples are not found``             the module's requests differ from the model's: the model
                                              configuration file differs from the module, or the chip does
``rejects are not decided``                   the segment's requests fit several places in the trace with
                                              different rejects, which a short segment behind a backlog can give
``record N: ...``, ``missing``, ``extra``     the records differ from the model's
``OVERRUN_COUNT moved``,                      the link stalled during the check, so records or markers may be
``MARKERS_LOST moved``                        lost without showing in the trace
============================================  ==================================================================

Bit 6 of the marker (first after a core reset) is not compared, because the
model runs the segment alone.  ``--work DIR`` keeps the segment file,
reject list and model output of the check for a closer look.

Playback of a test case
-----------------------

A test case of the project becomes a segment file through the stimulus
generator, whose ``--flags`` option adds the flags line.  The example below
writes one segment of 2,048 samples with two pulses on all 16 channels at
one instant, plays it four times and returns to recording::

    build/model/petmodel stimulus --seed 5 --start 1000000 --count 2048 --coincident 2 --flags 20 --out case.hex

    record off
    window play case.hex --config board.cfg --count 4 --time 1000000 --stride 4096
    record on

``window play`` refuses to start while RECORD_ENABLE is set.  It writes the
window and reads it back, sets the play registers, arms the trace and waits
for the bridge to be empty, and writes WINDOW_MODE 2 again while it is
refused, up to ``--timeout``.  The played segments carry seg_flags 0x20 and
the times PLAY_TIME + n x PLAY_STRIDE, and each is checked against the
model at its own time as in a snapshot check.  The last one is listed as
not checked, because no marker follows it, so at least two are played.  The
check also fails when SEGMENTS_PLAYED does not rise by ``--count``.  A
configuration committed before the playback applies at the first played
segment.  The receiving module sees the played markers with flag bit 5, and
``petmodel check --played`` with one ``TIME FILE`` line per played segment
compares a captured link stream that holds them.

Saving a board segment as a test case
-------------------------------------

``window save FILE`` writes the stored snapshot as a segment file, with the
snapshot's time and seg_flags.  It refuses while a snapshot is armed or when
none has completed.  A window write after the snapshot is not seen, so a
segment is saved before anything is played.  The session below saves the
snapshot of a check for later use::

    window check --config board.cfg
    window save tests/fixtures/window/board_segment_1.hex

A saved segment comes from the board, not from the project, so it is kept
in ``tests/fixtures``.  ``window play`` plays it on any module, and
``petmodel process --stim FILE --config board.cfg --segment ID --out FILE``
gives the model's records for it on the host.

The window commands have been run only against the stand-in of the sample
window in the host program's unit tests, not against the design in
simulation or on a board.
