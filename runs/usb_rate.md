# USB FIFO byte rate

The host bridge sent at most one byte every three host cycles (20 MB/s).
WR# and the written byte passed a fabric register in the host bridge and
then the output register of the I/O cell, so a strobe was set two cycles
before the bridge sampled it.  With TXE# coming back through the input
register, two strobes were on their way whose outcome was unknown, and the
next strobe waited for both.

## Change

The host bridge now drives the D inputs of the I/O cell registers directly
(the changes of this record, on top of deae827).  Its own registers hold the same
values as the pins and feed only its logic, so every strobe, the drive
enable and the data stay in the IOLOGIC.  One strobe is now on its way with
an unknown outcome, and WR# is set only for an edge whose previous edge has
no strobe.  A refused byte is offered again at the next strobe.  RD# may
stay low at every edge, with room for one byte in flight.  The bus waits one
more cycle after a host reset (`BUS_START`), so the first byte still moves
at the fourth edge after the release, as the interface specification (Host
reset) requires.

The argument, edge by edge, is in the pin and bank plan (I/O timing, USB
FIFO, Transfer rate).  It also gives the limit.  Strobes on adjacent edges
can reorder or double a byte whenever TXE# is high for a single edge, and
no minimum time for which TXE# stays high is known from the bridge data
sheet [A], so
one byte every two cycles (30 MB/s) is the most the registered pins allow
from the FPGA.  One byte per cycle reaches the FPGA.

## Runs

Unit testbench, Icarus, no random refusals (`tests/cases/host/host_phases.txt`,
rates in bytes per host cycle, before is commit deae827 with the same
testbench):

| Stream                               | Direction | Before | After |
|--------------------------------------|-----------|-------:|------:|
| 800 zero bytes after an unmapped word | from FPGA | 0.333 | 0.500 |
| 64 trailers of unknown codes          | from FPGA | 0.288 | 0.396 |
| 200 discarded write words             | to FPGA   | 0.795 | 0.795 |
| 200 reads of one register             | from FPGA | 0.274 | 0.274 |
| 200 writes to memory                  | to FPGA   | 0.276 | 0.276 |

Top level, Verilator with the behavioral set, 10 % random refusals of 1 to
4 edges in each direction (`+usb_holdoff=10 +usb_holdoff_run=4
+usb_seed=17`).  The comparison ran the first form of `usb_rate`, with a
trace of 512 entries and floors of 0, on deae827 with the new host model
(before) and on this change (after):

| Stream                                   | Direction | Before | After |
|------------------------------------------|-----------|-------:|------:|
| Library write, 1,024 words               | to FPGA   | 0.273  | 0.274 |
| 256 reads of ID                          | from FPGA | 0.244  | 0.272 |
| 256 zero words after an unmapped word    | from FPGA | 0.255  | 0.377 |
| Trace read, 512 entries                  | to FPGA   | 0.060  | 0.073 |
| Trace read, 512 entries                  | from FPGA | 0.193  | 0.235 |
| Trace read, 512 entries, host cycles     |           | 42,321 | 34,770 |

`usb_rate` was then cut to a trace of 256 entries to keep it within about
four minutes, and the whole trace moved to `full_usb_rate`.  The runs of the
final scenarios, all passing with the floors in force, are listed below.

| Run | Library write, to | ID reads, from | Zero words, from | Trace, to | Trace, from | Trace cycles | Wall time |
|-----|------:|------:|------:|------:|------:|--------:|------:|
| `usb_rate`, Verilator behavioral, 256 entries | 0.274 | 0.272 | 0.377 | 0.073 | 0.234 | 17,537 | 211 s |
| `usb_rate`, Icarus FPGA, 256 entries | 0.274 | 0.272 | 0.406 | 0.073 | 0.235 | 17,501 | 398 s |
| `full_usb_rate`, Verilator behavioral, 4,096 entries | 0.274 | 0.272 | 0.377 | 0.073 | 0.234 | 280,006 | 1,563 s |
| `full_usb_rate`, Icarus FPGA, 4,096 entries | 0.274 | 0.272 | 0.406 | 0.073 | 0.234 | 279,859 | 3,279 s |
| Floor | 0.250 | 0.250 | 0.340 | 0.060 | 0.200 | | |

`full_usb_rate` simulates 6,250 us, of which the trace read takes 4,670 us
(68.4 host cycles per entry), and its stimulus has 520,000 samples, so that
every capture stamp of the run lies inside it.  The first run of it with
condition kind 0 and 4,095 entries after the condition failed in
`flow/trace_check.py` (`kind 0 must trigger on the first entry`), because a
trace of exactly 4,096 entries ends wrapped; it now triggers on the first
request (kind 1, mask 0xFFFF).  An earlier form of `usb_rate` with 20 %
refusals of 1 to 4 edges timed out at 6,000 us in the whole trace read,
after 3,445 entries with this change and 2,643 on deae827.

Register bursts gain little or nothing, because each word waits about 14.6
host cycles for the register handshake, about as long as its four bytes
took at the pins before.  The trace read gains 18 %, because its 16
response bytes per entry needed 48 cycles at one byte every three cycles,
more than its three handshakes.  A trace entry now takes about 68 host
cycles: three handshakes, the five header bytes and two turns of the bus.

Place and route of the whole design on seed 1 (`flow/synth.sh`,
`flow/pnr.sh`, 3,927 s) met every clock, with clk_host at 172.50 MHz
(206.40 MHz on seed 1 at 8930765).  Its critical path now ends at the RD#
output register of the I/O cell, 5.8 ns from `is_write` through the receive
count and `rd_next`.  `flow/io_cells_check.py` found all 13 USB pins with
their registers in the IOLOGIC after packing and after routing, and
`flow/hold_check.sh` found no hold violation.

## Checks seen to fail

| Check | Bad input | Result |
|-------|-----------|--------|
| Host unit refusal sweep (`host_phases.txt`) | `tx_taken` without TXE#, so a refused byte counts as moved and is not offered again | 25 failures from the first sweep command (`no trailer from the FPGA`, `read data missing`), then the testbench time-out; with the same fault `host_unit.txt` passes at hold-off 0 and times out at hold-off 40 |
| Host unit refusal sweep | `tx_idle` tied to 1, strobes on adjacent edges | 1,311 failures (`received byte differs`) |
| Sweep coverage | deae827, whose strobes are three edges apart, so a sweep of 1 to 3 edges never refuses a byte twice | `FAIL: no refused response byte at position 0 offered again`, and for positions 1 to 3 |
| Rate floor in the model | floor of `unmapped_read` raised from 0.490 to 0.510 | `FAIL line 11: byte rate below its floor` |
| `usb_rate` floors | deae827 | `id_read` 0.244, `unmapped_read` 0.255 and `trace_read` 0.193 below their floors, run fails |

A variant that strobes at every edge was also run in the host unit
testbench, to check the limit.  It offers the next byte while the outcome of
the last one is unknown, treats the strobe after a refused one as refused,
offers the refused byte again, and sets a strobe only when TXE# was low at
the last known edge or no strobe is pending.  It moved 0.668 bytes per cycle
on the unmapped read without refusals.  With the sweep limited to refusals of
2 and 3 edges it moved every byte once and in order, and with refusals of a
single edge it failed 368 checks (`trailer does not start with A5`).  The
variant is not kept.

## Not done

- `full_usb_rate` was not run on deae827, so the before figure of the whole
  trace read is the partial one above.
- `regmap`, `usb_corner`, `reset_host` and `reset_host_command` were run in
  Verilator with the behavioral set (297, 231, 172 and 149 s, all passing),
  and `usb_corner` also in Icarus with the FPGA set (290 s, passing).  The
  other scenarios, coverage, the four-state run, the netlist run and the
  other three seeds of place and route were not run.
- The minimum time for which the bridge keeps TXE# high was not found in a
  data sheet here, so the faster variant could not be justified.  Register
  bursts stay at about 0.27 bytes per cycle, set by the register handshake
  of the core, which this change does not touch.

## Full rate of the register port

The host port now moves a byte at every edge the bridge accepts in both
directions.  TXE# of an edge decides the byte loaded at that edge, and
register accesses cross in the request and answer queues of `reg_port`, so
a register burst no longer waits for a handshake per word (Specification,
Section 8).  The floors of the rate scenarios are raised to the targets of
the host port, listed below in bytes per host cycle.  With refusals the
figure is the bytes moved divided by the edges of the span at which the
bridge's flag was low (RXF# to the FPGA, TXE# from it), which the host model
prints for `rate_accepted`.

| Stream                                                       | Refusals | Floor |
|--------------------------------------------------------------|----------|------:|
| 256 zero words after an unmapped word, with the trailer      | none     | 0.98  |
| 256 reads of ID in one command                               | none     | 0.90  |
| Library write of 1,024 words in one command                  | none     | 0.90  |
| The three register streams and the zero words                | 10 %, 1 to 4 edges | 0.90 |
| Whole trace read, 16,384 words in one command (`full_usb_rate`) | 10 %, 1 to 4 edges | 0.90 |
| Trace read of 1,024 words in one command (`usb_rate`)        | 10 %, 1 to 4 edges | 0.90 |

Random refusals are set for a whole run, so the streams without refusals
are in a scenario of their own, `usb_rate_no_refusals`, which records eight
segments and reads no trace.  `usb_rate` and `full_usb_rate` keep their
refusals (`+usb_holdoff=10 +usb_holdoff_run=4 +usb_seed=17`) and read their
trace in one command before they read it back entry by entry for the trace
check.  No command of the host model reads 16,384 words, so the whole trace
read is sent as raw bytes and its response is left to
arrive during a wait of 120,000 host cycles.  The response of 65,540 bytes
is four more than the model's receive queue, so after the wait the queue
shows only the trailer, which must read A5 00 40 00.  A slower response
leaves bytes that the next command takes as its own, so the run fails.  The
words of that read are not compared.  The read back by entries is.

### Runs

The runs below were made on 4917292, which holds the register queue RTL,
with this change and a host model that has `rate_accepted`.  The Icarus run
of `full_usb_rate` was made earlier, before the RTL was committed, on a tree
of f8f6903 with the register queue RTL as it then stood; the other runs
gave the same figures on both trees.  Rates are bytes per host
cycle, with refusals per accepted edge, from the FPGA unless marked.

| Run | Library write, to | ID reads | Zero words | Trace in one command | Wall time |
|-----|------:|------:|------:|------:|------:|
| `usb_rate_no_refusals`, Icarus behavioral | 1.000 | 0.999 | 0.999 | | 296 s |
| `usb_rate_no_refusals`, Verilator FPGA | 1.000 | 0.999 | 0.999 | | 124 s |
| `usb_rate`, Icarus behavioral, 1,024 words | 1.000 | 0.999 | 1.000 | 1.000 | 405 s |
| `usb_rate`, Verilator FPGA, 1,024 words | 1.000 | 0.999 | 0.999 | 0.999 | 187 s |
| `full_usb_rate`, Icarus behavioral, 16,384 words (earlier tree) | 1.000 | 0.999 | 1.000 | 0.999 | 2,879 s |
| `full_usb_rate`, Verilator FPGA, 16,384 words | 1.000 | 0.999 | 0.999 | 0.999 | 1,639 s |
| Floor | 0.900 | 0.900 | 0.980 without refusals, 0.900 with | 0.900 | |

The line of the whole trace read in the Verilator run reads:

```
usb_host_model: rate trace_read to FPGA 5 bytes in 5 cycles (5 accepted), 1.000 per accepted edge (floor 0.000), from FPGA 65540 bytes in 84390 cycles (65541 accepted), 0.999 per accepted edge (floor 0.900)
```

The whole trace read took 84,390 host cycles in Verilator and 83,817 in
Icarus, against 120,000 of wait, so 1.4 ms of the 6,292 us that
`full_usb_rate` simulates.  The two simulators draw other refusals from the
same seed, so their spans differ.  Every run passed, with its trace check
where it has one, and `smoke` passed on 4917292 in Icarus behavioral (296 s)
and in Verilator FPGA (164 s).

### Floors seen to fail

The release 1.1 logic of the host bridge (f8f6903, before the register
queues) fails every new floor.  In `usb_rate_no_refusals` (Verilator FPGA,
138 s, and Icarus behavioral, 284 s) the library write moved 0.274, the ID
reads 0.274 and the zero words 0.500.  `usb_rate` in Icarus behavioral with
`rate_accepted` (418 s) failed four floors:

```
usb_host_model: rate library_write to FPGA 4101 bytes in 14966 cycles (11704 accepted), 0.350 per accepted edge (floor 0.900), ...
usb_host_model: rate id_read ... from FPGA 1028 bytes in 3774 cycles (2965 accepted), 0.346 per accepted edge (floor 0.900)
usb_host_model: rate unmapped_read ... from FPGA 1028 bytes in 2529 cycles (2051 accepted), 0.501 per accepted edge (floor 0.900)
usb_host_model: rate trace_read ... from FPGA 4100 bytes in 15103 cycles (11970 accepted), 0.342 per accepted edge (floor 0.900)
tb: host script failures 4
```

The wait and the trailer of the whole trace read were tried on the release
1.1 logic with a read of 16,384 words at an unmapped address in Verilator
(496 s).  The 65,540 bytes came in 131,079 cycles, the queue then showed
`a5 03 00 00`, and the next command was answered as its own.

### Not done

- `usb_rate` and `full_usb_rate` need `rate_accepted` in the host model and
  in the command list of `flow/scenario_check.py`, which does not know it
  yet and fails the scenario.
- `full_usb_rate` was not run in Icarus on 4917292; its Icarus run is on the earlier tree.
- A stream of trailers alone (BAD_COMMAND for unknown codes) is not
  measured at the top level.  Each such trailer needs the bus turned
  towards the FPGA for its code byte, and the turn rules are unchanged.
- The words of the whole trace read are not compared.
