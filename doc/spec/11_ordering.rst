Ordering Rules
==============

Where requests meet on one resource, the outcome is fixed as below.

================================  ======================================================================
Resource                          Rule
================================  ======================================================================
Dispatch to engines               oldest request first, then ascending channel; engines in rotation
                                  0, 1, 2, 3; a marker keeps its place in the same order
Event builder input               grant order; records and markers leave in that order
Link FIFO                         one writer (event builder), one reader (framer); order kept
Circular buffer port              write of sample n and read of a window never address the same entry
                                  in one cycle, because admission keeps windows 176 samples clear
                                  (Section 6.15)
Library RAM                       writes go only to slots not in use (Section 6.13), reads only to
                                  slots in use, so the order is free
Processing registers and apply    a write after CONFIG_COMMIT and before the apply is refused; the apply
                                  takes effect at the sample with seg_update
Register bus                      one access at a time, in the order of the request queue, at most one
                                  every three core cycles; answers return in the same order
Trace memory write and read       the host reads only while the trace is stopped; a read while armed
                                  is refused
Speed bridge buffers              ownership levels, Section 5.2
Segment port source               the bridge, or the sample window in playback; the source changes only
                                  between segments, and playback starts only with the bridge empty
                                  (Section 14.3)
Sample window memory              host writes only in idle, snapshot writes only while storing, host reads
                                  refused while a snapshot is armed; a host read during playback takes
                                  the read port and delays the played samples (Section 14.2)
Time counter load and check       a load and a check never fall on the same pulse; the load wins at a
                                  pulse after SYNC_ARM
================================  ======================================================================
