# Command time-out, CORE_RESET_COUNT and the program's resynchronization

A host program stopped inside a command left the host bridge waiting for
the rest of it, and a PLL_CORE unlock left no trace once the core ran again.
The host bridge now ends a command whose bytes stop for COMMAND_TIMEOUT host
cycles with OE# low (2^24 in the bitstream) with a TIMED_OUT trailer, and
`petctl` drains, waits 1.05 times the time-out and drains again when it
starts and after an answer it cannot decode.  CORE_RESET_COUNT (0x0030)
counts core resets on the kept core reset.  VERSION reads 1.1.  The
specification is at 499750d, the RTL and program at 0983784, the tests at
faf0e45, and the release candidate is afda471.

## Runs

| Run                                              | Result                                                         | Time   |
|--------------------------------------------------|----------------------------------------------------------------|-------:|
| host unit, time-out script, COMMAND_TIMEOUT 256   | 21 TIMED_OUT trailers, each 260 edges after the last byte (window 256 to 264); 2 gaps of 244 edges continue their commands | |
| host unit, one cut at 2^24 (Verilator)           | trailer 16,777,220 edges after the last byte                  | about 5 min |
| supervisor unit                                  | 17 cases, 0 missed, CORE_RESET_COUNT through core and sup resets | 45 s |
| `host/tests`                                     | 73 passed                                                      | 1 s    |
| `host_resync`, Icarus behavioral set             | pass                                                           | 607 s  |
| `host_resync`, Verilator FPGA set                | pass                                                           | 335 s  |
| `smoke`, Icarus FPGA set                         | pass                                                           |        |
| `host_program`, wait 1.25 x 0.00015 s            | FAIL in both simulators                                        | 414 / 150 s |
| `host_program`, wait 1.05 x 0.000137 s           | pass in both simulators                                        | 376 / 184 s |

The times are those of the simulations on a machine shared with other runs.

## Failed run and fix

With the resynchronization waiting 1.25 times `--command-timeout 0.00015`
(187.5 us), `host_program` failed in Icarus with the behavioral set and in
Verilator with the FPGA set:

```
tb: capture stamps checked 29874, wrong 29874, forgiven at lock loss 0
check: 63 segments, 86 records, 86 mismatches
```

The scenario's first sync pulse comes at 204.8 us, and the program arms
SYNC_NEXT_TIME for it after its resynchronization.  The longer wait put the
arm after that pulse, so every time stamp was one sync period off.  The wait
is now 1.05 times the time-out, which covers the bridge clock's tolerance,
and the scenario passes 0.000137 s (143.9 us of wait for a time-out of
136.5 us).  The run passed with a wait of 150 us and failed with 187.5 us,
so the scenario has between 6 and 44 us of margin for a longer start.

## Planted faults

Two faults were planted in copies of the RTL and run through the time-out
script of the host unit.

| Fault                                         | Result                                                            |
|-----------------------------------------------|-------------------------------------------------------------------|
| count loaded 16 cycles short                  | `FAIL: TIMED_OUT trailer 244 edges after the last command byte, window 256 to 264` |
| count running while OE# is high              | passed the 21 cuts; caught only after a case was added (7e5c7d6) with a read queued behind a response held for four time-outs: `usb_host_model: FAIL line 99: received byte differs` |

The other checks were seen to fail on a stand-in bridge and supervisor
written before the RTL existed: the time-out 16 cycles late, TIMED_OUT not
replacing REFUSED, words done off by one, a count not restarted at each
byte, a timed read response, a host reset that leaves the decoder busy, the
count on the plain core reset, VERSION 1.0 and no clear by a write.  The
program tests failed on copies of the resynchronization without the wait,
without the second drain, and without the resynchronization at open or
after a bad answer.

## Out of context

`flow/ooc.sh all build/ooc_s8 2 host_bridge supervisor` at afda471, seed 1:

| Unit        | Clock | Target MHz | Fmax MHz | TRELLIS_COMB | FF    |
|-------------|-------|-----------:|---------:|-------------:|------:|
| host_bridge | host  | 80         | 207.56   | 412          | 247   |
| supervisor  | sup   | 34         | 77.72    | 3,503        | 2,068 |
| supervisor  | core  | 71         | 174.52   |              |       |
| supervisor  | sys   | 107        | 216.54   |              |       |

host_bridge was 227.74 MHz with 347 LUTs at 55763d3, and the supervisor's
sup figure 88.17 MHz.

## Not run or not covered

The board transport and its 10 ms quiet time have not been run on a board;
the simulation uses 10 us.  The trailer window is checked with the bridge
model never refusing a byte.  The saturation of CORE_RESET_COUNT at
2^32 - 1 and a clearing write in the cycle of an increment are not tested.
A byte that comes after the time-out is decoded as a command code.
