ADC Capture and Sample Alignment
================================

ADC lane format
---------------

Each ADC runs in two-wire mode.  Every channel sends its 12-bit sample on two
lanes, six bits per lane per frame, DDR at 480 Mb/s with a 240 MHz bit clock.
The ADC figures below are assumed and marked [A].

=====================================  ==================================================
Property                               Value
=====================================  ==================================================
Sample clock                           system clock, 80 MHz, same edge as sys [A]
Data format                            offset binary, 12 bits [A]
Wire 0 of a channel                    D11 to D6, MSB first [A]
Wire 1 of a channel                    D5 to D0, MSB first [A]
Frame lane                             1 1 1 0 0 0 per frame, first bit with D11, in
                                       every pattern mode [A]
Bit clock                              240 MHz DDR, edges centred in the data eye, the
                                       first bit of a frame centred on a rising edge [A]
Pipeline latency L_adc                 10 sample clocks, sampling edge to frame start [A]
Output delay t_PD                      2.0 to 5.0 ns, from the latency edge to the
                                       frame start at the ADC pins [A]
Lane skew at the FPGA pins             within +/-200 ps of the bit clock after board
                                       routing [A]
Side-to-side skew                      within +/-1.5 ns between ADC A and ADC B frame
                                       starts, clock distribution and board [A]
Deskew pattern                         alternating 0 1 on every data lane (word 0xAAA),
                                       so the first bit of a frame is 1 [A]
Custom pattern                         word 0xE38, so both wires show 1 1 1 0 0 0 [A]
Pattern select                         SPI register writes, Section 3.7 [A]
=====================================  ==================================================

Lane capture
------------

Every lane, the frame lane included, passes an input buffer (LVDS25), a
DELAYF and an IDDRX2F.  The IDDRX2F delivers four bits per 120 MHz cycle in
arrival order Q0 to Q3, Q0 taken on a rising edge of the edge clock.  The bit
clock of a side passes that side's ECLKBRIDGECS and one ECLKSYNCB, which
drives the edge clock of both banks of the side (ECLK1 of banks 6 and 7 for
ADC A, ECLK0 of banks 2 and 3 for ADC B).  CLKDIVF divides it by two for the
120 MHz fabric clock (cap_l, cap_r).  The pins and the edge clock assignment
are given in the pin plan (``doc/pinout.rst``).

Three 120 MHz cycles carry 12 bits, which is two frames.  The cycle whose word
holds the first bit of a frame pair in Q0 is cycle 0 of the three-cycle
group.  The gearbox keeps the last five words of every lane.  When the word of
cycle 3 (cycle 0 of the next group) has been registered, it takes the pair
from the bits of cycles 0, 1 and 2, shifted by the lane's bit offset, and
registers it.  The registered pair is written to the alignment FIFO on the
next edge, six 120 MHz edges after the IDDRX2F presents the word of cycle 0.
This write cycle never changes while the side is trained.

Training
--------

Training runs after the side's capture reset and after every loss of frame
lock.  The DELAYF codes, the registers that mirror them and the count of
trainings are outside the capture reset, so they are cleared only by
configuration.

1. The shell's SPI controller selects the deskew pattern.
2. All lanes of the side sweep their DELAYF together over the 128 codes.  At
   each code every lane is watched for 64 cycles.  A data lane is stable at
   that code when every word is 1 0 1 0, or every word is 0 1 0 1 (Q0 to
   Q3).  The frame lane is stable when every word equals the word three
   cycles earlier and the frame starts seen fall all on even bits or all on
   odd bits.  A run is a series of stable codes of one kind, so a change
   from one kind to the other starts a new run.  The code chosen is the
   centre of the longest run, the higher of the two middle codes for a run
   of even length, and of runs of equal length the one that ends at the
   higher code is taken.  A lane without a run of at least 16 codes fails
   training.
3. The SPI controller selects normal output.  The frame lane is watched for a
   frame start (0 1 1 1 0 0 0).  Frames start on even bits, alternately at
   bit 0 and bit 2 of a word.  The cycle whose word has a frame start at bit
   0 becomes cycle 0 of the group.  A frame start on an odd bit, or no frame
   start within 64 cycles, fails training.
4. The phase detector (Section 3.5) checks the pairing parity.  A wrong
   parity gives one CLKDIVF ALIGNWD pulse, which slips the 120 MHz clock by
   one edge clock cycle, and step 3 is repeated, so the other frame of each
   pair starts at bit 0.  A third wrong parity, a write outside the arc or a
   write moved from the remembered bin fails training.
5. The custom pattern is selected and every data lane must show 1 1 1 0 0 0
   in the frame-aligned word for five consecutive pairs.  A lane one bit
   early, one bit late or two bits late gets a lane bit offset of -1, +1 or
   +2.  Any other word fails training, and so does an odd offset on a lane
   trained in the 1 0 1 0 eye or an even offset on a lane trained in the
   0 1 0 1 eye.
6. Normal output is selected and frame lock is set after five consecutive
   pairs show 1 1 1 0 0 0 on the frame lane.

In the deskew pattern every bit sent with a rising bit clock edge is 1, so
a lane that reads 1 0 1 0 takes those bits on rising edge clock edges.  The
0 1 0 1 eye lies one bit further on in delay, and a lane trained there
takes every bit one bit late.  Both eyes are accepted, so an eye repeats
every bit of delay and every lane finds a run at every clock-to-data offset
(pin plan, Section 5.4).  A frame lane trained in the 0 1 0 1 eye is read
one bit later in the gearbox, so its frame starts fall on even bits again
and the write phase of the side does not depend on the eye it chose.  A
data lane trained there is corrected by its bit offset in step 5.

The bit offset of a data lane against the frame lane is at most one bit
either way, because two chosen codes differ by at most 127 steps (3.175 ns)
and the lanes of a side by at most 0.40 ns of skew, together less than
2 UI.  The frame lane read one bit later adds one bit, which gives the
range of -1 to +2.  The eye one bit earlier in delay also reads 0 1 0 1.  A
frame lane that takes it is read two bits early, and the write phase of the
side moves by 2 UI (4.17 ns), as it does for the 1 0 1 0 eye 2 UI away.
The clock-to-data offsets at which this happens are given in the pin plan
(Section 5.4).

A failed step retries from step 1 after 1 ms.  A training that has not set
frame lock 10 ms after it started is stopped and retried the same way.  Frame
lock is cleared on any frame lane pair other than 1 1 1 0 0 0 1 1 1 0 0 0, on
any write outside the arc, on a sampled write pointer that did not advance by
exactly one, or on a training failure.

Alignment FIFO entry
--------------------

Each side writes one entry per 25 ns.  The entry layout is given below.

=========  =====  ============================================
Bits       Width  Content
=========  =====  ============================================
191:180    12     channel 7, second sample of the pair
...        ...    ...
107:96     12     channel 0, second sample
95:84      12     channel 7, first sample
...        ...    ...
11:0       12     channel 0, first sample
=========  =====  ============================================

The FIFO holds eight entries in distributed RAM.  Its write pointer is a
3-bit gray count in cap_l (cap_r), and a write toggle flop changes with
every write.

Cut, arc and phase detector
---------------------------

The sys domain reads one entry every second sys cycle.  A free-running slot
bit toggles on every sys cycle after the sys reset; the read slot edge is the
sys edge at which the slot bit is 0.  The phase detector samples the write
toggle on both edges of sys and sys90, which gives eight samples per 25 ns,
and locates the write edge in one of eight bins of 3.125 ns, bin 0 starting at
a read slot edge.  The bin is the number of samples, after the first of the
window, that still show the value of the first, so one metastable sample at
the change moves the bin by one at most.

The arc is bins W0 to W1 - 1 (W0 = 3, W1 = 6, that is 9.375 ns to 18.75 ns
after the read slot edge).  The gray write pointer is sampled by a flop that
is enabled only at read slot edges.  An entry written in the arc after slot
edge k is therefore taken at slot edge k + 1, passes a second flop on the
next sys edge and is read at slot edge k + 2.  No write in the arc falls
within 6.25 ns of a sampling edge, so the pointer is stable there and the
read is deterministic.  The second flop guards against metastability when the
phase is outside the arc, which the detector flags.

A write in bins W0 + 4 to W1 + 3 (bins 7, 0 and 1) means that the pairing
parity is wrong, and training slips one frame.  A write in bin W0 - 1 or W1
(bins 2 and 6) clears frame lock and raises the side's phase alarm.  The cut
and the arc never move.

The last bin seen under frame lock is remembered in sys until the sys reset.
A training whose write lands in the arc more than one bin away from the
remembered bin fails.  Such a write can only come from a phase that crossed
the gap between two arcs, and a lock there would name every sample one sys
cycle early or late.  After a sys reset the first lock is taken wherever the
arc is met.

The write phase is the frame-pair start phase plus a constant of the capture
pipeline.  The sides differ by the side-to-side skew, and the arc must hold
both for every t_PD, as budgeted below.

===========================================  ===========
Term                                         Width
===========================================  ===========
t_PD range, 2.0 to 5.0 ns [A]                3.0 ns
Side-to-side skew, +/-1.5 ns [A]             3.0 ns
Clock insertion spread, sides and sys        2.0 ns
Total variation                              8.0 ns
Arc width, three bins                        9.375 ns
Margin for centring the nominal phase        1.375 ns
===========================================  ===========

Bin quantization takes no margin, because the bin edges are the sampling
edges themselves.  The nominal write phase is placed at the arc centre by
the choice of W0 and of the write cycle.  The derivation with the insertion
delays is kept in the clock plan (``doc/clock_plan.rst``).

A phase outside the arc is flagged, and a phase 12.5 ns later lands in the
arc of the other pairing parity.  The gap between the two arcs (3.125 ns) is
wider than the side-to-side skew (3.0 ns), so both sides always lock in the
same arc.  An ADC output that is one sample period late cannot be told from an
ADC with one more cycle of latency.  The stamps are therefore exact only
while the output phase stays within the arc around the nominal phase, that is
for t_PD from -1.1 ns to 8.3 ns with the delays of the clock plan.  Beyond
that, the window memory above refuses a relock that would shift the stamps.

Timestamp
---------

Each side emits, in sys, one sample of each of its eight channels per sys
cycle: the first sample of an entry on the cycle that follows its read slot
edge and the second on the next cycle.  A sample emitted on sys cycle t is
stamped T(t) - L_cap, where T(t) is the time counter at that cycle.  L_cap
counts the sys cycles from the sampling edge of the ADC to the emitting
cycle: L_adc, the frame and pair assembly, the gearbox and FIFO write, the cut
and the read pipeline.  It is 18 sys cycles.  Its cycle-by-cycle derivation is
in the clock plan, and the capture testbench checks it with an ADC model that
stamps every sample with the sys edge that took it.  Both sides use the same
slot bit and the same L_cap, so both sides, and every board within the
budget, agree to the sample.  ``sample_valid`` is set only for samples whose
entry was written in the arc under frame lock.

ADC configuration
-----------------

The shell's SPI controller (sup domain, 1.5625 MHz SPI clock) sends 24-bit
frames to either ADC (8-bit address, 16-bit data, MSB first, data latched on
the rising SPI clock edge).  The registers below are assumed [A].

=======  =======  ==========================================
Address  Value    Effect [A]
=======  =======  ==========================================
0x00     0x0001   software reset
0x00     0x0002   readout mode on (0x0000 turns it off)
0x46     0x8801   two-wire mode, 6x serialization, DDR
0x25     0x0000   normal output
0x25     0x0040   deskew pattern
0x25     0x0010   custom pattern, word from register 0x26
0x26     0xE380   custom pattern word, left-justified
=======  =======  ==========================================

In readout mode the ADC drives the addressed register on MISO during the 16
data bits of every frame, each bit at most 20 ns after the falling SPI clock
edge that follows the previous bit [A].  Writes to registers other than 0x00
are then ignored [A].  An ADC drives MISO only while its CS# is low, and
drives it low outside the data bits of a frame in readout mode [A].  Both
ADCs share MISO.

SCLK, MOSI and both CS# pass an output register in the I/O cell (OFS1P3DX,
OFS1P3BX for CS#, which comes out of configuration high), and MISO an input
register (IFS1P3DX), all on the sup clock.  The output registers delay every
output by one sup cycle, so the pin timing between them is that of the
controller, with MOSI and CS# changing on the falling SPI clock edge, 320 ns
before the next rising edge.  The MISO input register samples at the sup
edge that raises the pin SPI clock, which leaves 320 ns less the ADC's
output delay for setup.  The controller takes the registered bit one sup
cycle later.

Set-up and pattern requests
~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the power-on reset of the shell the controller holds both ADC reset
pins low for 10 us, waits 100 us, writes the software reset to both ADCs,
waits 100 us, and then writes 0x46, 0x26 and 0x25 (normal output) to each.
It releases the pins before supervision leaves its reset.  A capture side
asks for a
pattern with a four-phase handshake: it holds ``pattern_request`` and raises
``pattern_valid``; the controller writes register 0x25 of that side's ADC and
raises ``pattern_done``; the side drops ``pattern_valid`` and the controller
drops ``pattern_done``.  When both sides ask at once, the side not served last
goes first.  The controller raises ``pattern_done`` only if ``pattern_valid``
stayed high, as seen through its synchronizer, for the whole frame.  A
request that a capture reset withdraws while its frame is on the bus, or
whose synchronized valid starts a frame after the reset has cleared
``pattern_request``, is therefore never answered, and the side's next request
gets a frame of its own.  Otherwise the retrained side would take the answer
to the withdrawn request as its own and sweep step 2 on whatever pattern that
frame wrote.

Host transfers
~~~~~~~~~~~~~~

The host reaches the ADC registers through ADC_SPI_COMMAND and ADC_SPI_READ
(Interface Specification, Register map).  A write of ADC_SPI_COMMAND that is
not refused starts one transfer.  A host write is one frame.  A host read is
three frames to the same ADC: 0x00 = 0x0002, the address with zero data
(the register comes back on MISO), and 0x00 = 0x0000.  The frames of one
host transfer follow each other without a pattern frame between them, so no
pattern write reaches an ADC in readout mode.  When a pattern request and a
host transfer both wait, the pattern request goes first.  A pattern request
that arrives during a host transfer waits at most three frames (about 47 us).

A command is refused (status REFUSED, ADC_SPI_COMMAND unchanged) in the
cases below.

=============================================  ===================================================
Case                                           Reason
=============================================  ===================================================
busy (ADC_SPI_READ bit 16) is set              one host transfer at a time
set-up not done (ADC_SPI_READ bit 18 clear)    the controller is in reset or still sets up the
                                               ADCs
write to ADC register 0x00                     software reset and readout mode belong to the
                                               controller
=============================================  ===================================================

The command crosses from core to sup on a handshake bus, and the result
(read data) comes back on a second one.  Busy is set from the accepted write
until the result has arrived and the controller's host path, as seen through
a two-flop synchronizer, is idle again, so the next command never meets the
previous result.  A core reset during a transfer clears done and the read
data.  The transfer still completes at the ADC, and its result is dropped.
The synchronized idle level resets to busy, and a core reset lasts at least
16 sup cycles, so core sends no command until a transfer still running in
sup has ended.  A command that reaches sup while its host path is busy is
dropped, but the rules above leave no way to send one.

The host owns the result of its writes.  A write of register 0x25 selects a
test pattern in place of the samples without clearing frame lock, because
the frame lane keeps its pattern in every mode.  Capture then passes the
pattern words as samples.  The next training writes register 0x25 again.  A
host write of 0x46 or 0x26 changes the format that training and capture
assume, and is undone only by a sup reset.

Bit clock check
---------------

A side's frame lock is a flop of its cap clock, which stops with the ADC's
bit clock, so supervision does not take it directly.  Each side runs a
four-bit count on its cap clock from its configuration value, outside the
capture reset.  Bit 3 of the count (the clock toggle) changes every eight
cap cycles (66.7 ns).  The shell's clock check (``capture_clock_check``,
sup domain, on the power-on reset of the shell) takes both toggles and both
frame locks through two-flop synchronizers and counts the toggle changes of
each side in windows of 25 sup cycles (1 us).  A side's clock is in range
from the end of a window with 14 to 16 changes until the end of a window
with fewer or more.  The check registers the synchronized frame lock of a
side, cleared while that side's clock is out of range, and this register is
the frame lock that supervision watches (Section 9.1).

A bit clock that stops is therefore a frame-lock loss.  The frame lock that
supervision sees falls within 2.5 us of the last bit clock edge, and
supervision raises FRAME_LOSS_A or FRAME_LOSS_B, changes the drop epoch and
asserts the side's capture reset asynchronously (Section 9.2).  The reset
clears frame lock, training and the alignment FIFO write pointer without a
clock edge.  Its release passes flops of the side's own clock (Section 10),
so the side stays in reset while its clock is stopped and trains once the
clock runs again.  The training time-out of supervision pulses the reset
again every 10 ms while the clock stays stopped, which changes nothing.  A
clock at the wrong rate is taken out of range in the same way.

Status word
-----------

The status word of a side is {trainings count, training step, frame lock,
write-phase bin} (CAPTURE_A and CAPTURE_B, Interface Specification,
Register map).  It reaches core through ``capture_status_cdc`` on the three
paths below, so that a read returns a word that the side held as a whole.

====================  ==========================================  ===========================================
Path                  Crossing                                    Used in core
====================  ==========================================  ===========================================
status word           continuous handshake from cap, its source   the last word delivered, while the capture
                      on the capture reset                        reset is seen off
trainings count       registered in gray code in cap, outside     with bits 7:0 at 0, while the capture reset
                      the capture reset, one level synchronizer   is seen on
                      per bit
capture reset         level synchronizer of the side's reset      selects between the two
====================  ==========================================  ===========================================

In its capture reset the side holds its count with step, frame lock and bin
at 0.  Core shows that word from four core cycles after the reset asserted
until the first word after its release.  While the side is out of reset and
its clock runs, a read returns a word that the side held at most 0.5 us
earlier.  After a core reset the word reads 0 until the first word crosses,
or shows the count with bits 7:0 at 0 once the side is seen in reset.  A
word that the side takes up less than one handshake loop (about 0.2 us)
before its bit clock stops may not cross.  Core then shows the word before
it until the capture reset that the clock check leads to (Section 3.8).
