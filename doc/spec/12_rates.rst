Rates and Sizes
===============

The main sizes follow from the requirement's rates, as derived below.

=================================  =============================================  =======================
Quantity                           Derivation                                     Value
=================================  =============================================  =======================
Segment duration                   2,048 / 80 MHz                                 25.6 us
Replay period                      2,048 / 53.33 MHz                              38.4 us
Processed share                    25.6 / 38.4                                    2/3
Mean events per segment            16 x 250,000 /s x 25.6 us                      102.4
Event rate at the core             102.4 / 2,048                                  0.05 per sample
Engine capacity                    4 engines / 64 cycles                          0.0625 per cycle
Engine load                        0.05 / 0.0625                                  80 %
MAC demand and capacity            0.05 x 1,024 against 4 x 16                    51.2 against 64
Window bus load                    0.05 x 16                                      80 %
Record rate, prototype             2/3 x 16 x 250,000 /s                          2.67 M/s
Record rate, peak engine output    53.33 MHz x 0.0625                             3.33 M/s
Link symbol rate                   480 Mb/s / 10                                  48 M symbols/s
Record frame of 8 records          1 + 1 + 64 + 4 + 1 + 5 idle symbols            76 symbols, 5.05 M rec/s
Record frame of 1 record           1 + 1 + 8 + 4 + 1 + 5 idle symbols             20 symbols, 2.4 M rec/s
Link drain, full frames            (48 M - 26,000 x 20) / 76 x 8                  5.0 M records/s
Link payload, prototype            2.67 M/s x 64 bit                              170.7 Mb/s
Link payload, silicon              4 M/s x 64 bit                                 256 Mb/s
Link load, prototype               2.67 M x 76 / 8 + 26,000 x 20 symbols          25.9 M/s, 54 %
Backlog bound                      (1,024 - 21 - 9 - 18) / 16 - 2, rounded down   58
Backlog limit                      chosen below the bound                         48 (margin 176 samples)
Link FIFO                          1,024 x 72 bits                                4 EBR
Circular buffer                    1,024 x 18 bits per channel                    16 EBR
Bridge buffers                     4,096 x 12 bits per channel                    48 EBR
Library                            8 x 512 x 36 per engine                        32 EBR
Trace                              4,096 x 72 bits                                16 EBR
Host port byte rate                60 MHz x 1 byte, each direction                60 MB/s
Register words at the pins         60 MB/s / 4 bytes                              15 M words/s
Register accesses in core          53.33 MHz / 3 cycles                           17.8 M/s
Register queue round trip          2 + 3 core cycles and 4 host cycles            about 10 host cycles
Register queue depth               above the round trip of a read, one request    15 words each way
                                   per host cycle
=================================  =============================================  =======================

A record frame carries at most eight records, so under a backlog the link
drains 5.0 million records per second after the marker frames, which is more
than the peak engine output of 3.33 million.  Frames of one record drain only
2.4 million per second, below the mean of 2.67 million, but records that wait
make the next frame longer, so the drain rises with the fill of the link
FIFO.  Under the silicon rate, 4 million records per second, the link needs
frames of at least three records (12 symbols per record or less), which the
framer forms whenever records queue.

The backlog limit of 48 follows from the circular buffer: an event's window
starts at most 21 samples before its request, the request reaches the
dispatcher 9 samples later, its grant comes within 16 (BL + 2) samples and
its window is read within 18 samples after the grant, and
21 + 9 + 16 x 50 + 18 = 848 < 1,024 (Section 6.15).  Triggers above the limit are rejected
and counted, and at the rated Poisson load of 0.05 per sample the backlog
exceeds 48 with a probability that the full-length run measures.

Where two figures of the architecture disagree with the above, the
requirement's figures are kept: the event link carries about 171 Mb/s.
