# Link hold of 100,000 replayed samples

At commit 6c81bdc `full_link_hold` held the link in reset for 1,875 us and
then refused link FIFO writes for 1,875 us.  Its segments of 64 samples open
every 160 samples, so the core replayed only about 60,000 samples in each
hold, and the link reset hold lost no marker, because its 938 markers and
their records fit the link FIFO.

Commit 1705765 holds each for 3,200 us (256,000 sample periods) and runs the
stimulus to 640,000 samples.  The scenario was run alone at that commit in
both simulators, beside other runs on the shared machine.

| Run                           | Icarus FPGA set | Verilator behavioral set |
|-------------------------------|----------------:|-------------------------:|
| result                        | pass            | pass                     |
| simulated time, us            | 7,913           | 7,913                    |
| wall time, s                  | 4,115           | 3,486                    |
| segments replayed             | 3,276           | 3,276                    |
| markers received              | 1,190           | 1,191                    |
| MARKERS_LOST                  | 2,086           | 2,085                    |
| records received, RECORDS_SENT | 672            | 671                      |
| mismatches                    | 0               | 0                        |

Every identity of `petmodel check --counts` held in both runs:

```
check: accounting holds: 1191 markers received + MARKERS_LOST 2085 = 3276, segments replayed 3276 - updates ignored 0 = 3276
check: accounting holds: 671 received + RECORDS_ABORTED 0 + OVERRUN_COUNT 0 = 671, REQUEST_COUNT 671
check: 1191 segments, 671 records, 0 mismatches
```

The marker times received in the Verilator run show what each hold replayed.
The segments of the gaps in the marker times, at one per 160 samples, are the
lost markers.

| Hold                     | markers received | markers lost | segments | samples replayed |
|--------------------------|-----------------:|-------------:|---------:|-----------------:|
| link reset, 3,200 us     |              996 |          604 |    1,600 |          102,400 |
| FIFO refusing, 3,200 us  |              119 |        1,481 |    1,600 |          102,400 |

The split by hold comes from the marker times, taken as 80 samples per us
after the counter load at 512 us, and is not read from a counter.  The
testbench of this run carries the SIWU# and port monitor checks of commit
2ec41f2, and the run passed them.
