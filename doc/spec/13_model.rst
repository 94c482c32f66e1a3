Bit-Exact Model
===============

The bit-exact model (``model/``, C++) implements Sections 6 and 7 exactly and
serves three purposes: it generates the library slots, it generates
stimulus, and it checks the records received on the link.  It is one program,
``petmodel``, built by ``make -C model`` into ``build/model/petmodel``.  All
arithmetic of the core rules is integer arithmetic and gives the same result
on every machine.  The stimulus generator and the library use only IEEE
additions, products, quotients and square roots (exponential and logarithm
are computed by series in the model), so their output is bit-identical on
every machine as well.

Pulse shape
-----------

The pulses of a crystal layer have the shape

    s(t) = (t / t_p)^2 exp(2 (1 - t / t_p))  for t > 0, else 0

with its peak of 1 at the peaking time t_p.  The reference shape, layer A of
every test, has t_p = 4.5 samples (56.25 ns).  Layer B of the tests has
t_p = 5.25 samples (65.6 ns).

Sample m of a pulse that starts at t_0 is its first maximum when
s(m - t_0) >= s(m + 1 - t_0), that is when m - t_0 >= a with

    a = 1 / (e^(1 / t_p) - 1)

so the peak sample lies a to a + 1 samples after the start.  a is 4.018
samples for t_p = 4.5 and 4.766 samples for t_p = 5.25.

Supported shapes
~~~~~~~~~~~~~~~~

The chip core supports peaking times from 3.5 to 5.5 samples (43.75 to
68.75 ns), and the library generator refuses any other.  Two rules bound the
range.

* The peak must lie within samples n to n + 5 of the trigger (Section 6.3).
  With threshold 1 a pulse of 3,695 counts crosses on the first sample after
  its start that rounds to 1 count, which can be as little as 0.02 samples
  after the start.  The peak then lies up to a + 1 samples later, so a must
  stay below about 5.02.  At t_p = 5.5, a is 5.015.
* Every coefficient must fit 18 bits signed (131,071 at most).  The largest
  coefficient grows as the pulse gets shorter, from 109,547 at t_p = 4.5 to
  123,944 at 3.5 and 133,763 at 3.0.

A sweep of noise-free pulses at thresholds 1, 20 and 100, amplitudes from 150
to 3,695 counts and 512 start phases finds no pulse that still rises after m
and no coefficient above 131,071 at t_p = 3.5 and 5.5.  At t_p = 5.75, 1,202
of 6,144 pulses at threshold 1 rise after m, and at t_p = 3.0 the largest
coefficient is 133,763 (run record *Two crystal layers in the bit-exact
model*).  The lower end has margin on the coefficients.  The upper end has
none, and a longer shape would need a longer peak span, with the request
sample, the edge rule and the baseline delay moved with it.

Reference library
-----------------

A library is generated for a peaking time t_p and an offset O in 1/64
sample.  Phase p (0 to 63) is the pulse starting at window time
1 + (p - O) / 64 samples.  Its coefficients are

    h_p[k] = round(2^18 s(k - 1 - (p - O) / 64) / ||s_p||),  k = 0 to 15

where ||s_p|| is the Euclidean norm of s(k - 1 - (p - O) / 64) over the 16
samples and round() rounds half away from zero.  Because every shape has
nearly the same norm (2^18), the largest correlation is the least-squares
best phase, and c_p >> 18 estimates the pulse's projection on the unit shape.

The window starts 6 samples before m, so phase p stands for a start
5 - (p - O) / 64 samples before m.  The 64 phases cover starts from
5 + (O - 63) / 64 to 5 + O / 64 samples before m, and they are centred on
the range a to a + 1 of Section 13.1 when O = 64 (a - 4) - 1/2.  The
generator takes the largest whole O at or below that value unless
``--offset`` gives another.  This gives O = 0 for t_p = 4.5, 48 for 5.25,
-63 for 3.5 and 64 for 5.5.  The configuration that selects the library
must carry the same offset for its layer (Section 6.1).  Without noise, at
1,000 counts and threshold 100, the layer B library puts 3.5 % of the pulses
on phases 0 and 63, against 2.8 % for the reference and 75.6 % for a layer B
library generated without offset.  With 3 counts of noise the shares are
6.6 % and 5.2 %, because the slower shape spreads its fitted phase wider
(run record *Two crystal layers in the bit-exact model*).

The generator refuses a peaking time outside 3.5 to 5.5 samples, an offset
outside -128 to 127, a coefficient outside 18 bits signed, and a slot in
which a scaled coefficient lies closer than 1e-6 to a rounding boundary,
because its rounding could then depend on the last bits of the arithmetic.
The two shipped slots are listed below.  h_p[0] and h_p[1] are zero for
every phase of the reference slot.

==================================  =====  ======  =================  ===============
File                                t_p    O       Coefficients       Rounding margin
==================================  =====  ======  =================  ===============
``tests/cases/library_slot.hex``    4.5    0       0 to 109,547       9.9e-5
``tests/cases/library_slot_b.hex``  5.25   48      0 to 101,793       8.3e-5
==================================  =====  ======  =================  ===============

Every test loads the reference slot into the slots of layer A, and the tests
with two layers load the layer B slot into the slot of layer B.

Stimulus
--------

The stimulus generator is seeded and writes, for every channel and every
sample time in its range, a 12-bit sample: a baseline, Gaussian noise and
pulses of the shape above with random start time and amplitude.  It supports
a Poisson trigger rate per channel (up to and above 250,000 per second), the
same pulse at one instant on all 16 channels, pulses near both segment
edges, pile-up pairs and bursts above the backlog limit.

Each sample is the baseline plus sigma times a Gaussian deviate plus the sum
of the pulses, rounded half away from zero and clamped to 0 to 4,095.  A
pulse of amplitude A starting at time t_0 adds A s(t - t_0) to the 64 samples
after t_0.  Random numbers come from xoshiro256** seeded through splitmix64,
with Gaussian deviates from the polar form of the Box-Muller method.  Every
kind of pulse and the noise draw from their own generator, derived from the
seed, so adding a kind of pulse leaves the other pulses and the noise
unchanged.  The kinds of pulse are listed below.

====================  ==============================================================================
Option                Pulses
====================  ==============================================================================
``--rate HZ``         Poisson arrivals on each channel, mean interval 80 MHz / HZ samples, from
                      64 samples before T0 so that tails reach the first samples; default 250,000
``--coincident K``    K instants, uniform in the range, each with one pulse of one amplitude on all
                      16 channels
``--edge-pulses L``   for every segment of L samples counted from T0 and on every channel, one pulse
                      starting 4 to 28 samples after the segment start and one starting 4 to 32
                      samples before the segment end, so triggers fall on both sides of both edges
``--pileup K``        K pairs on one random channel, the second pulse 3 to 14 samples after the first
``--burst``           from sample T0 + count / 2, one pulse on every channel every 32 samples for 48
                      rounds (768 pulses in 1,536 samples), which drives BL to its limit of 48
====================  ==============================================================================

Amplitudes are uniform between ``--amp-min`` and ``--amp-max`` (default 200
and 3,000 counts above the baseline), start times are uniform within the
stated intervals.  Baseline and noise default to 400 and 3.0 counts.

Every pulse has the reference shape unless ``--peaking-b TP`` and
``--layer-b HEX16`` are given.  Every pulse of a channel whose bit is set in
HEX16 then has peaking time TP, and the other channels have the reference
shape or that of ``--peaking-a TP``.  Both peaking times must lie in the
supported range.  The pulses, their times and amplitudes and the noise do not
depend on these options, and without them the file is the same as before
they existed.  With them the header line ends with ``peaking-a``,
``peaking-b`` and ``layer-b`` and their values.

Checker
-------

The checker reads the stimulus, the configuration log and the decoded link
stream.  It groups the received markers into spans.  A marker with flag bit 7
(restart) or bit 6 (first after a core reset) opens a span.  A marker with
neither continues the open stream, so its samples follow those of the
previous marker without restart.  For every span the checker takes the
samples from the stimulus by time, runs the model with the configurations
named by the markers' identifiers and the backlog state carried from the
previous span, and compares the markers and records in order.  It exits with
a non-zero status on any mismatch, missing or extra record, bad CRC, or
marker out of order.

The markers received are the only record of which segments were replayed.
Segments dropped by the bridge never reach the core, so they advance neither
BL nor the sample count, and the checker carries both across the replayed
spans only.  A marker with flag bit 6 is the first after a core reset, and
the checker returns BL, the sample count and the first-marker flag to their
reset values before that span.  The checker starts in the reset state, so
the first marker of a capture must carry bit 6.

A span opened at the time of a ``stream`` directive is a stream of that
directive's length, with an update at each of its markers.  A marker that
continues it must lie after the previous marker and before the end of the
stream.  Any other span is a segment.  It has the length of the ``segment``
directive with the marker's time if the configuration file holds one, and
the length of the ``seglen`` directive otherwise.  A marker without restart
that continues no stream is compared as the start of a segment, so it
differs from the model's marker in bit 7.

When SEG_LENGTH changes during a capture, the testbench logs the length of
every segment it replayed and ``check --lengths`` takes the lengths from
that log.  Every segment span must then have its marker time in the log, and
every logged segment must have its marker in the stream.  A segment missing
from the log counts as a mismatch and is never given the ``seglen`` length.
A log entry that differs from a ``segment`` directive at the same time is an
input error.  For every length the checker prints
``check: N segments of L samples from the length file``.

Libraries written during a capture are given to ``check --loads``.  Each
line of the load file names a slot, a library file and the marker time from
which the slot holds it.  The testbench takes that time from the first
segment or stream update replayed after the last write of the load was
answered.  The model applies the load before the first marker, in replay
order, whose time is at or after the given time, and keeps it across core
resets.  A slot loaded before the capture is given by a ``library``
directive, and a slot reloaded between two configurations that use it needs
the load file, because the configuration file holds one library per slot.

A segment played by the sample window (Section 14) holds samples that the
stimulus does not, at a time that the host chose.  With ``check --played``
the played list names the marker time and the segment file of every played
segment.  A marker with flag bit 5 at a listed time opens a span whose
samples are those of the file, from its first sample on, and which is a
segment of the file's length.  The span carries BL and the sample count like
any other, and it takes no part in the time order of the recorded spans.  Its
time is not compared with the span before it, and the span after it is
compared with the last recorded span, because a played time need not lie
between the recorded times around it.  A listed segment whose marker never
came counts as a mismatch, as a logged segment does.  A snapshot stores a
bridge segment whose marker also carries flag bit 5, and such a segment is
taken from the stimulus unless its time is listed.

A marker that opens a span must lie at or after the end of the previous
span.  A marker with bit 6 need only lie after the previous marker, because
the span before a core reset may have been cut anywhere.

The checker fails on each of the following:

* a bit stream that is empty, holds no K28.5 or holds no frame;
* a character other than 0 or 1 in the bit stream;
* a code or disparity error, and a data byte or a control symbol other than
  /K/ and /S/ outside a frame;
* a frame with a code or disparity error, a bad CRC, an unknown type byte, a
  payload that is not 8 bytes (marker) or 8 to 64 bytes in whole records
  (record), a control symbol before its /T/, or no /T/ before the end of the
  stream, except a cut frame accepted below;
* records before the first marker, aborted ones included;
* a marker whose segment lies partly or wholly outside the stimulus, or
  which names a configuration not defined in the configuration file;
* a marker time before the end of the previous segment;
* a segment of the played list or the length log without its marker;
* a marker payload different from the model's, which covers flag bits 6
  and 7;
* a marker without restart less than 64 samples after the previous marker;
* a record different from the model's, and every missing or extra record.

Records lost to resets
~~~~~~~~~~~~~~~~~~~~~~

A core reset clears the link FIFO, so the segment or stream in progress can
lose the tail of its records.  When the next marker carries bit 6, the
records received after a marker must equal the model's first records for
that marker, in order.  The model's records beyond them are counted as cut.

A reset also ends the frame in progress without /T/ (Section 7.5).  A frame
that starts with /S/ and ends at a /K/ or /S/ without a code or disparity
error is a cut frame.  Its whole records (eight bytes each after the type
byte 0x52) are aborted.  They are not counted as received, but they must
equal the model's records at the position of the frame.  With
``--cut-frames`` only the bytes that end eight bits before the ending comma
are taken, because the two words of the link reset pattern precede that
comma (Section 7.5).  A reset can also keep the symbol grid, when the cut
symbol and the pattern fill one symbol slot.  With ``--cut-frames`` a code
or disparity error that starts within 18 bits of the ending comma is
therefore taken as the reset's, and the frame is still a cut frame.  At a
cut frame the checker passes over k model
records, where k is at least the number of aborted records and at most
eight, and takes the k for which the records after the frame match.  The k
records are counted as skipped, the aborted ones included.  A record
received in a good frame must always equal the model's record at its
position, so neither rule can hide a wrong record.

A cut record frame is accepted when the next good frame is a marker with
bit 6, and anywhere else only with ``--cut-frames``.  The option is meant for
a capture in which the link alone was reset.  A cut marker frame is accepted
when the next good frame is a marker with bit 6 or when no good frame
follows, and its marker is lost.  With ``--cut-frames`` it is also accepted
when the next good frame is a marker frame with the same payload, because a
link reset makes the link send an unconfirmed marker again (Section 7).
Every other cut frame is discarded and counted as a link error.  With
``--cut-frames`` the receiver also aligns again on a comma off the symbol
grid (Section 13.6).

A link reset can also abort a frame whose /S/ never reached the wire
(Section 7.5), and such a frame leaves only the break of the reset in the
stream.  A break is a comma off the symbol grid, a symbol other than /K/
outside a frame, or a cut frame.  With ``--cut-frames`` and ``--aborted N``,
where N is RECORDS_ABORTED as read at the end of the capture, the checker
passes over up to 16 model records at each break, or up to 8 after a cut
frame.  They are passed over at the end of the group before the break and,
when a marker frame follows, at the start of that marker's group, because a
marker frame aborted with the records behind it is sent again first.  The
records passed over at cut frames and breaks together must not exceed N, and
the check fails otherwise.  A record received must still equal the model's
record at its position, so this rule cannot hide a wrong record either, and
a record is accepted as missing only at a link reset and only within the
count of aborted records.  ``--aborted`` cannot be combined with
``--counts``.

Accounting with the counters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A link held in reset or a link FIFO that refuses writes for long makes the
core reject requests by the output-queue rule, drop expired events and lose
markers (Section 6.7), none of which the model follows.  With ``--counts`` the
checker takes the counters read by the host at the end of the capture and
accounts for every segment and record since the last marker with bit 6.  It
requires the four identities of Section 6.7 and fails on any that does not
hold, so a segment missing without a count in MARKERS_LOST fails the check.
When the counts file holds SEGMENTS_PLAYED, the marker identity takes the
played segments as well, as Section 14.2.2 gives it.  A counts file without
it stands for a design without the sample window, whose identity has no
played term.  A played segment then makes the identity fail, so leaving the
counter out cannot hide one, and ``--played`` refuses such a counts file.

Each span is first compared as above.  A span that differs is compared again
against the records the model makes with every request admitted.  Every
record received, aborted ones included, must then equal one of them, in
order, and each model record passed over is counted as not received.  The
records not received over all such spans must not exceed BUSY_COUNT +
OVERRUN_COUNT + RECORDS_ABORTED.  A record received can therefore never differ
from the model's record of its trigger.  Note that the rejections are not
placed exactly, so a span compared in this way shows the records of the core
but not its admission decisions.

Readings of the core rules
--------------------------

The model applies the rules of Section 6 to every sample in the order of
Section 6.5, with the readings that Section 6 states: H cleared on
seg_restart, A fed with x_(n-6) from n = 6 on and never with a sample of an
earlier segment, a trigger ending before the crossing test of its sample
n + 15, the earliest of equal maxima, a sample count that starts at 0 after a
core reset, and the layer bit, library slot and offset taken at the trigger
sample.
The points below are particular to the model.

=====================  =========================================================================
Point                  Reading
=====================  =========================================================================
Segments               Every model segment has seg_restart and seg_update on its first sample and
                       seg_last on its last.  Segments shorter than 64 samples are refused,
                       because samples with seg_update must lie at least 64 apart (Section 6.7).
Streams                A stream has seg_restart and seg_update on its first sample, seg_first and
                       seg_update alone at every later update, and no seg_last.  Baseline, its
                       delayed samples, hold, trigger state, circular buffer and BL carry across
                       an update, so a window that straddles one is searched normally.  A trigger
                       still pending at the end of a stream gives no record.
Delayed samples        Each channel keeps its last eight samples, indexed by n mod 8, and A reads
                       x_(n-6) from them.  Before n = 6 they are not read, so their contents after
                       a restart or a core reset do not matter.
Power-up               The model starts in the core reset state: BL 0, sample count 0,
                       configuration 0 and the first-marker flag set.
Configuration          The configuration named by an update (a ``segment`` or ``update``
                       directive, or a marker) is active from its sample to the next update.
Integer forms          Amplitude is floor(c / 2^17) and q = S - floor(floor(c / 2^9)^2 / 2^18),
                       both in 64-bit integers, so no intermediate value is cut.
Coarse time            T64 = 64 (t(m) - 5) + p - O in 64-bit two's complement, with t(m) the
                       segment time plus m modulo 2^48.  C is the low 24 bits of T64 >> 6 and
                       the fine phase T64 & 63.
EDGE_COUNT             A trigger still pending at the end of a segment is counted at that end,
                       which gives the totals of Section 6.3 rule 5.  One still pending at the
                       end of a stream is counted at the restart that clears it, and not at all
                       when a core reset comes first.
=====================  =========================================================================

Requests rejected while the event builder's output queue is full (Section
6.6) are not modelled, because they do not occur at the rated load.
``process`` has no core reset inside a segment or a stream and never cuts
records.  The checker accepts records cut by a reset under the rules of
Section 13.4.1.

Readings of the link rules
--------------------------

The readings of Section 7 are listed below.

=====================  =========================================================================
Point                  Reading
=====================  =========================================================================
CRC coverage           The frame type byte as sent (0x52 or 0x4D), then the payload bytes in the
                       order sent.  The link FIFO type (0x01, 0x02) is not sent or covered.
CRC value and order    The usual CRC-32 result, after the final XOR (0xCBF43926 for the ASCII
                       string 123456789), sent as four data symbols from bits 31:24 to bits 7:0.
                       This is not the bit order of the 802.3 frame check sequence.
Byte to symbol         Byte bits 7:0 are HGFEDCBA of clause 36.  Code bits are sent in the order
                       a b c d e i f g h j.
Record grouping        The model's encoder puts up to eight consecutive records in a frame and
                       ends a frame at a marker.  The checker accepts any grouping of one to
                       eight records, because the hardware grouping depends on FIFO timing.
Idle                   The encoder sends eight /K/ before the first and after the last frame and
                       ``--idle N`` (default 5, as the link sends) between frames.  The checker accepts any number,
                       none included.
Comma alignment        The receiver aligns on the first K28.5 of either disparity and takes its
                       running disparity from it.  Bits before it are skipped and their number
                       printed.  A trailing part of a symbol is ignored.  A K28.5 off the
                       symbol grid is an error, except with ``--cut-frames``: the receiver
                       then realigns on it (a link reset), drops the errors decoded since the
                       last aligned comma and treats a frame in progress as cut short.
                       With the option, symbols outside frames (the reset pattern) are
                       counted as link outage instead of errors.
=====================  =========================================================================

Program and files
-----------------

The commands of ``petmodel`` are listed below.  Every command exits with 0 on
success, 1 when a check or measurement fails and 2 on a usage or input error,
with a message on the standard error.

===============  ===============================================================  ================================
Command          Options                                                          Result
===============  ===============================================================  ================================
``library``      ``--out FILE``; ``--peaking TP`` (4.5), ``--offset O`` (derived  one library slot
                 from TP, Section 13.2)
``stimulus``     ``--count N --out FILE``; ``--seed N`` (1), ``--start T0`` (0),  stimulus file, pulse list
                 ``--baseline B``, ``--noise SIGMA``, ``--rate HZ``,
                 ``--amp-min A``, ``--amp-max A``, ``--coincident K``,
                 ``--edge-pulses L``, ``--pileup K``, ``--burst``,
                 ``--truth FILE``, ``--peaking-a TP`` (4.5),
                 ``--peaking-b TP`` (4.5), ``--layer-b HEX16`` (0),
                 ``--flags HH``
``process``      ``--stim FILE --config FILE --out FILE``; ``--counters FILE``,   marker and record list,
                 ``--loads FILE``, ``--segment ID``, ``--rejects FILE``,          trigger list
                 ``--triggers FILE``
``encode``       ``--expected FILE --out FILE``; ``--idle N``                     link bit stream
``check``        ``--stim FILE --config FILE --link FILE``; ``--cut-frames``,     summary line, exit status,
                 ``--counts FILE``, ``--lengths FILE``, ``--received FILE``,      received list, trigger list
                 ``--triggers FILE``, ``--loads FILE``, ``--played FILE``
``resolution``   ``--noise S`` (3.0), ``--amplitude A`` (1,000), ``--trials N``   time error figures, bin means
                 (16), ``--seed N`` (1), ``--threshold T`` (100, re-arm T / 2),
                 ``--bins FILE``, ``--peaking TP`` (4.5), ``--library FILE``
                 (the reference slot), ``--offset O`` (0)
===============  ===============================================================  ================================

Whole numbers may be given in decimal or with a 0x prefix in hexadecimal.
``--pileup``, ``--counters``, ``--idle``, ``--cut-frames``, ``--counts``,
``--lengths``, ``--received``, ``--triggers``, ``--loads``, ``--seed``,
``--threshold``, ``--bins``, ``--library`` and ``--offset`` of
``resolution``, ``--flags``, ``--segment``, ``--rejects``, ``--played``,
the ``--triggers`` of ``process`` and the peaking-time options are additions to
the command set of the plan.  The peaking time of ``resolution`` may lie outside the
supported range (1 to 16 samples), so that a shape outside it can be
measured.

``process --segment ID`` runs the stimulus as one segment from its first
sample to its last, with configuration ID and the seg_flags of the file,
which must then be a segment file.  The configuration file gives the
libraries and configurations only, and ``process`` prints how many of its
segment and stream directives it did not use.  The model starts in the
reset state, so the marker carries flag bit 6, which the host program leaves
out of its comparison.  ``--rejects FILE`` replaces the backlog rule: every
request is admitted except those in the reject list.  BL is still counted
and written to the trigger list, but it rejects nothing.  A listed channel
without a request at that sample is an input error.  ``--triggers FILE``
writes the trigger list of every span that ``process`` ran, as ``check``
does.  The host program runs the three options together on the samples of
one snapshot or played segment.

The files are listed below.  Hexadecimal digits may be upper or lower case on
input and are written in lower case.

==============  ===========================================================================================
File            Format
==============  ===========================================================================================
Library slot    First line ``// generated by petmodel library; do not edit``, for a slot other than the
                reference a second line ``// peaking TP offset O``, then 1,024 lines; line 16 p + k
                (counting from 0 after the comments) holds h_p[k] as five hex digits, 18-bit two's
                complement.  ``//`` lines are skipped on input, as by ``$readmemh``; ``@`` addresses are
                not accepted.
Load file       Input of ``--loads``.  One ``TIME SLOT FILE`` line per library load in replay order: the
                marker time from which slot SLOT (0 to 7) holds library file FILE, ``#`` starts a comment.
                A relative FILE is taken from the directory of the load file.  A time below that of the
                line before is an input error.
Stimulus        First line ``// start T0 count N seed S`` followed by the other settings.  Then N lines,
                one per sample time T0 + i, of 48 hex digits: channel 15 in the leftmost three digits
                (bits 191:180), channel 0 in the rightmost (bits 11:0), 12-bit offset binary.
Segment file    A stimulus of one segment.  The header gives the time of its first sample as start and its
                length as count, and the second line ``// flags HH`` gives its seg_flags as sent to the chip,
                two hex digits.  Other ``//`` lines are comments.  Every command that reads a stimulus reads a
                segment file, and ``stimulus --flags HH`` writes one.  The sample window plays lengths of a
                multiple of 16 from 64 to 2,048 only.
Played list     Input of ``check --played``.  One ``TIME FILE`` line per played segment: the marker time
                and the segment file of its samples, ``#`` starts a comment.  A relative FILE is taken from
                the directory of the played list.  A repeated time, a length the window cannot play and a
                segment that runs past 48-bit time are input errors.
Reject list     Input of ``process --rejects``.  One ``TIME MASK`` line per sample with rejects: the sample
                time and the rejected channels in 1 to 4 hex digits (bit c for channel c), ``#`` starts a
                comment.  A repeated time is an input error.
Pulse list      Two ``//`` lines, then one line per pulse starting inside the range, sorted by start:
                channel, start time in samples (absolute, six decimals), amplitude in counts.
Configuration   One directive per line, ``#`` starts a comment.  The directives are listed below.
Expected list   One line per link item in link order: ``M`` or ``R``, a space, 16 hex digits of the
                marker or record payload.  Blank lines and ``#`` lines are skipped on input.
Bit stream      ``0`` and ``1`` characters, 64 per line (the last line may be shorter), in the order
                sent.  On input any line length is taken, and ``#`` and ``//`` lines are skipped.
Counters        One line per channel: channel, EDGE_COUNT, PILEUP_COUNT, BUSY_COUNT, REQUEST_COUNT,
                then ``backlog_high_water`` and BACKLOG_HIGH_WATER, all since the start of the run.
Counts          Input of ``check --counts``.  One ``NAME VALUE`` line each, decimal, ``#`` starts a
                comment, for MARKERS_SENT, MARKERS_LOST, SEGMENTS_REPLAYED, UPDATE_IGNORED_COUNT,
                RECORDS_SENT, RECORDS_ABORTED, OVERRUN_COUNT, REQUEST_COUNT and BUSY_COUNT, the last
                two summed over the channels, and SEGMENTS_PLAYED where the design has the sample window.
                A missing name other than SEGMENTS_PLAYED, a repeated or an unknown name is an input
                error.
Length log      Input of ``check --lengths``.  One ``TIME LENGTH`` line per segment replayed: the time of
                its first sample and its length in samples, whole numbers, ``#`` starts a comment.  A
                repeated time is an input error.
Received list   One line per item decoded from the link, in link order: ``M`` for a marker, ``R`` for a
                record of a good frame or ``A`` for a record of a frame cut short, a space and 16 hex
                digits.  Frames discarded as errors are left out.
Trigger list    For every span the checker ran, ``S`` and the 16 hex digits of its opening marker, then
                one line per sample with a request: ``T``, the sample time in 12 hex digits, the request
                mask and the reject mask in 4 hex digits each (bit c for channel c), as admission
                (Section 6.6) saw them, then BL after the admission of that sample and the sample count
                since the core reset, both in decimal.
==============  ===========================================================================================

The configuration directives are listed below.

==========================================  ===================================================================
Directive                                   Meaning
==========================================  ===================================================================
``library SLOT FILE``                       load slot 0 to 7 from a library file before the capture; a
                                            relative FILE is taken from the directory of the configuration
                                            file; an unloaded slot holds zeros
``config ID FIELD VALUE ...``               define configuration 1 to 255 from the fields ``slot_a S``,
                                            ``slot_b S``, ``layer HEX16``, ``offset_a O``, ``offset_b O``
                                            (-128 to 127, decimal), ``thr T0 ... T15`` and
                                            ``rearm R0 ... R15`` in any order; a missing field takes its
                                            reset value; configuration 0 is the reset configuration (T 100,
                                            R 50, slot_a 0, slot_b 1, layer 0, offsets 0) and cannot be
                                            redefined
``segment TIME LENGTH ID FLAGS_HEX``        one replayed segment, in replay order, with seg_restart and
                                            seg_update on its first sample and seg_last on its last;
                                            FLAGS_HEX is seg_flags; used by ``process`` only
``stream TIME LENGTH``                      one continuous span in replay order, with seg_restart on its first
                                            sample and no seg_last; LENGTH (16 or more) also gives the stream
                                            length to ``check``
``update OFFSET ID FLAGS_HEX``              seg_first and seg_update at sample OFFSET of the stream above, which
                                            applies configuration ID with seg_flags FLAGS_HEX; the first update
                                            has offset 0, later ones rise by 16 or more, and the last lies 16
                                            or more samples before the stream end; used by ``process`` only
``core_reset``                              core reset before the next segment or stream; used by ``process``
                                            only
``seglen N``                                segment length for ``check`` (default 2,048)
==========================================  ===================================================================

A stream with its updates reads as in the example below, which changes the
configuration 2,048 samples after the restart and marks time 600 samples
later without a change.

    stream 1000000 6144
    update 0 5 00
    update 2048 7 04
    update 2648 7 00

With ``--counts`` each identity is printed on a line of its own starting
``check: accounting holds`` or ``check: accounting FAILS``.

``check`` prints ``check: N segments, M records, K mismatches``, with N the
markers and M the records received in good frames.  When records were cut,
aborted or skipped (Section 13.4.1), the line continues with ``, C cut,
A aborted, S skipped``.  K counts differing, missing and extra records,
aborted records that differ from the model's, differing markers, markers out
of order and markers less than 64 samples apart.  The first 20 mismatches
are listed above the summary.

The self-test (``make -C model test``) checks the 8b/10b tables and the CRC,
compares the generated library with the shipped one and pins the digest of a
small stimulus.  It runs two round trips through ``process``, ``encode`` and
``check``.  The first has eight segments with dropped segments, a core reset
and three configurations.  The second has two streams with four updates
without restart and a core reset between them, and two segments.  Both are
compared with a second reading of the core rules in Python, which must find at
least one window that straddles an update without restart.  The self-test then
requires ``check`` to pass on records cut by a core reset, on a frame cut by a
core reset and, with ``--cut-frames``, on a frame cut elsewhere.  The cut
frames are written by ``test/cut_stream``.  It then requires ``check`` to fail
on each of 21 bad inputs, and ``process`` and the Python reading to fail on
two each.  Finally it runs the accounting of ``--counts`` on the first round
trip: it must hold with the matching counts and with one more segment replayed
and counted in MARKERS_LOST, and fail with a segment or a record missing
without a count.  A record removed after the core reset must fail without
counts, pass when BUSY_COUNT covers it and fail when no counter does, and a
counts file without BUSY_COUNT must be refused.

For the sample window the self-test cuts a segment file out of the stimulus
and requires ``process --segment`` to give the records that the stimulus
gives, and a listed reject to remove exactly one record.  ``process
--segment`` must also run on a segment file of ``stimulus --flags``, which
refuses flags above two hex digits.  It requires
``check --played`` to pass on a capture with a segment of another stimulus
played between two recorded segments at a time before the previous one, and
the accounting to hold with SEGMENTS_PLAYED.  It must refuse a segment file
without its flags line or with a bad one, an unknown configuration, a reject
without a request, a played list with a repeated time or a length the
window cannot play, and ``--played`` with a counts file without
SEGMENTS_PLAYED.  ``check`` must fail without the played list, with the
samples of a third stimulus in the segment file, with the segment listed 16
samples late and with SEGMENTS_PLAYED 0.

For the two crystal layers the self-test compares the generated layer B
library with its shipped slot and requires the generator to refuse peaking
times of 3.45 and 5.55 samples and an offset of 128, and the stimulus
generator a peaking time of 5.6 samples and a layer mask above 16 bits.  It
runs the sweeps below with ``test/layer_sweep``.

=========================  ====================================================  ===========================
Sweep                      Passes when                                           Must fail on
=========================  ====================================================  ===========================
Peak span, t_p = 3.5 and   no pulse rises after m (d_(m+1) > d_m) and every      t_p = 5.75 (rise after m)
5.5                        pulse gives one record, at thresholds 1, 20 and 100,  and t_p = 3.0 (coefficient
                           amplitudes 150 to 3,695 counts, 512 start phases,     133,763)
                           noise-free; no coefficient above 131,071
Quality, t_p = 4.5 and     over 1,024 start phases at 12 amplitudes from 200 to  the quality of
5.25                       3,695 counts, noise-free: every clean pulse has       S - (c >> 18)^2
                           quality within 16 of (S - c^2 / 2^36) / 4, clamped
                           to 0 to 4,095, and at every amplitude the lowest
                           quality with a 10 % pulse 6 samples later lies
                           above the highest clean quality
=========================  ====================================================  ===========================

It then runs a round trip on a stimulus with t_p = 5.25 on eight channels,
with both layers in two configurations that swap them, offsets 3 and 48 and
a layer A library generated for offset 3, which the Python reading must
match.  ``check`` must fail with offset 47 in place of 48.  A second round
trip reloads slot 3 with a library of t_p = 4.75 between configuration 6,
which moved layer B to slot 4, and configuration 7, which uses slot 3 again.
It must pass with ``--loads`` and fail without it and with the load placed
two segments early.  ``check`` must refuse an offset of 128 in a
configuration and load files with a slot above 7, a missing field, a time
that is no number, a missing library file and times out of order.

Time resolution
---------------

The time resolution of the search is measured on the model alone.  A pulse
of a given amplitude starts at sample 200 + j / 1,024 of a 256-sample segment
with baseline 400 and Gaussian noise, for j = 0 to 1,023 (16 start phases per
fine-phase step).  The model runs baseline, trigger and search with the reset
configuration and the shipped reference library, or with the shape, library
and layer A offset that ``--peaking``, ``--library`` and ``--offset`` give.
The time error is C + phase / 64 minus the true start, in units of 12.5 ns.  The bias is the largest magnitude of
the mean error over the 64 bins of one fine-phase step each.  The
FWHM-equivalent is 2.3548 times the RMS error.  Every pulse gave exactly one
record.  The figures below were made with

    petmodel resolution --noise S --amplitude A --trials 64

which runs 65,536 pulses per point (64 trials at each start phase), for the
run record *Time resolution of the bit-exact model*.

=====  =========  =========  ==========  =========  ===============
Noise  Amplitude  RMS error  Mean error  Bias       FWHM-equivalent
=====  =========  =========  ==========  =========  ===============
0      200        0.070 ns   0.006 ns    0.104 ns   0.164 ns
0      500        0.062 ns   0.000 ns    0.067 ns   0.145 ns
0      1,000      0.061 ns   0.002 ns    0.079 ns   0.142 ns
0      2,000      0.062 ns   0.002 ns    0.104 ns   0.145 ns
0      3,600      0.061 ns   0.000 ns    0.104 ns   0.144 ns
0      4,000      3.936 ns   -2.797 ns   8.099 ns   9.268 ns
3      200        0.984 ns   0.018 ns    0.515 ns   2.316 ns
3      500        0.290 ns   0.004 ns    0.229 ns   0.682 ns
3      1,000      0.129 ns   0.003 ns    0.142 ns   0.304 ns
3      2,000      0.079 ns   0.003 ns    0.095 ns   0.187 ns
3      3,600      0.067 ns   0.003 ns    0.072 ns   0.158 ns
3      4,000      3.942 ns   -2.803 ns   8.099 ns   9.283 ns
6      1,000      0.290 ns   0.009 ns    0.247 ns   0.682 ns
=====  =========  =========  ==========  =========  ===============

Noise and amplitude are in ADC counts.  The floor of 0.061 ns is the
quantization of the fine phase (12.5 ns / 64 / sqrt(12) = 0.056 ns).  Because
no window sample enters the baseline (Section 6.2), the mean error stays
within 0.02 ns of zero for every amplitude up to 3,600 counts.  The
noise-free figures at 200 counts are the same with ``--threshold 40``.  Above
3,695 counts the peak of a pulse on the baseline of 400 is clipped at 4,095,
so the 4,000-count points measure the clipping and not the search.
``--bins`` writes the mean error of every phase bin.  The command also prints
how many records took the first and the last library phase (p = 0 and 63,
before the offset is subtracted) and the mean and largest quality.

Layer choice
~~~~~~~~~~~~

The library and offset of a record follow LAYER_SELECT only (Section 6.1).
The table below gives the figures with 3 counts of noise and 65,536 pulses
per point for each shape fitted with its own library and offset, and with
those of the other layer (run record *Two crystal layers in the bit-exact
model*).

==========  ========  =========  =========  ==========  =========  ============
Pulse t_p   Library   Amplitude  RMS error  Mean error  Bias       Mean quality
==========  ========  =========  =========  ==========  =========  ============
4.5         A, O 0    1,000      0.129 ns   0.003 ns    0.142 ns   40
5.25        B, O 48   1,000      0.173 ns   0.001 ns    0.153 ns   47
4.5         B, O 48   1,000      7.111 ns   -7.078 ns   8.565 ns   4,095
5.25        A, O 0    1,000      7.168 ns   7.130 ns    8.481 ns   4,095
==========  ========  =========  =========  ==========  =========  ============

A pulse fitted with the other layer's library is placed about 7 ns off, most
of it the difference of the two offsets (48 / 64 sample, 9.4 ns), and its
quality reads as a pile-up from about 500 counts on.  A channel whose APD
sees both layers therefore records the pulses of the layer that LAYER_SELECT
does not name with this error.
