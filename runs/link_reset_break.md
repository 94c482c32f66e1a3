# Records aborted before their frame reached the pins

`full_reset_each_long` failed on commit b5ca02e in Icarus (FPGA set).  The
record e00bc6084290c9f4, the second of the segment at time 48192, was
missing from the link stream while RECORDS_ABORTED read 1:

```
check: segment 53 (time 48192) record 1: link a00bc69fcc3f7ffc, model e00bc6084290c9f4
check: segment 53 (time 48192) record 2: link 900bc6b742a90294, model a00bc69fcc3f7ffc
check: segment 53 (time 48192) record 3: missing, model 900bc6b742a90294
counter_check: RECORDS_ABORTED read 1, expected 0 (skipped) FAIL
```

## Cause

The link was behaving as specified.  The framer wrote the /S/ of the record
frame at 608.560 us, while the frame before it (one record) was still on the
wire and unconfirmed.  The link side popped that frame's /T/ at 608.675 us
and read the new /S/ at 608.742 us, after the four-cycle start delay.  The
testbench reset link at 608.779 us, 200 ns after it saw the framer in the
record frame, and the /S/ had not yet left the gearbox.  The framer aborted
the frame and counted its record, as Section 7.5 requires, with nothing of it
on the wire.

The break was also invisible in the stream.  The shell's ODDRX2F cells are
reset with link, so the pins carried one word of 0101 after the release.
The reset had cut a K28.5 of positive disparity after six bits, and
110000 + 0101 is that K28.5 whole, so the symbol grid and the disparity
continued unchanged.  The only visible break in that run was the link reset
through RESET_CONTROL 23.8 us earlier, which the first reading of this
failure took for the reset in question.

## Fix

The serializer holds the reset pattern for one more link cycle, so the pins
carry eight bits of 0101 after every link reset.  `reset_break` (model
self-test) cuts idle and record frames at every symbol and bit pair, for all
256 byte values in both disparities, and decodes the result:

| Pattern after the release | Cuts   | No break seen | Cut frame taken whole | Cut frame with a record not sent |
|---------------------------|--------|---------------|-----------------------|----------------------------------|
| one word (before)         | 35,860 | 1             | 0                     | 0                                |
| two words (after)         | 35,860 | 0             | 0                     | 0                                |

The last column is 0 only because the decoder now keeps in a cut frame just
the bytes that end eight bits before the comma.  Without that trim the
two-word pattern completes a record from reset bits in 1,762 cuts.

`petmodel check --aborted N` passes over model records at a break (up to 16,
or 8 after a cut frame), and the records passed over at cut frames and
breaks must not exceed N.  `flow/top_sim.sh` passes RECORDS_ABORTED as the
host read it when the scenario has the `aborted` key.

## Runs

| Run                                                   | RECORDS_ABORTED | Skipped | Mismatches | Verdict |
|-------------------------------------------------------|-----------------|---------|------------|---------|
| b5ca02e, `--cut-frames`                               | 1               | 0       | 3          | fail    |
| b5ca02e, `--cut-frames --aborted 1`                   | 1               | 0       | 3          | fail    |
| b5ca02e with the serializer change, `--cut-frames`    | 1               | 0       | 3          | fail    |
| b5ca02e with the serializer change, `--aborted 1`     | 1               | 1       | 0          | pass    |
| this change, `flow/top_sim.sh run icarus fpga`        | 2               | 2       | 0          | pass    |
| this change, `flow/top_sim.sh run verilator behav`    | 1               | 1       | 0          | pass    |

The b5ca02e rows were checked with this change's checker built with the core
rules of b5ca02e (baseline fed from the current sample), because the
delayed baseline of later commits changes the records.  On the current core
the scenario takes other paths.  In Icarus both link resets cut a frame on
the wire, one record each.  In Verilator the link reset at the pins cut a
frame three bytes into its first record, which was passed over there.
No record was aborted off the wire in either, so the new rule was not needed
by these two runs.  The simulations took 501 s (Icarus) and 695 s
(Verilator).

`losses` (806 s), `reset_core` (367 s) and `full_reset_each_short` (498 s)
pass in Icarus with the FPGA set after the serializer change, and the link
unit test passes on seeds 1 and 2.  Not checked: the b5ca02e state in
Verilator, and the other scenarios after the serializer change.

## A reset that keeps the symbol grid

`make full` of 55763d3 failed `full_reset_each_short` in Icarus (FPGA set)
again, and the Verilator run passed:

```
check: frame at bit 363757 discarded: frame cut short by a control symbol at bit 363817
check: segment 39 (time 60432) record 0: link 700ec323c2244760, model 100ec32b05630a78
counter_check: RECORDS_ABORTED read 1, expected 0 (skipped) FAIL
```

The link reset cut a record frame four bytes after its /S/.  Two bits of
the cut symbol and the eight bits of 0101 filled one symbol slot exactly,
so the next K28.5 arrived on the old symbol grid and no realignment was
seen:

```
363757 0010010111   /S/
363767 0100110101   frame bytes
  ...
363807 1101010101   two bits of the cut symbol, then the reset pattern
363817 0011111010   K28.5 from negative disparity after the release
```

The slot at 363807 decoded as a fault, and the decoder kept the whole items
of a cut frame only when the frame had no fault, so the frame was discarded
as a link error and its aborted record counted as missing.  The
`reset_break` self-test did not see it, because it counted a discarded frame
as a break seen.

Fix (commit 3b61d09): with link resets allowed, a fault that lies within the
18-bit margin before the comma is taken as the reset's, the frame is kept as
cut with the bytes that end before the margin, and a break is recorded.
`reset_break` now also counts frames discarded as link errors and fails on
any:

| Decoder         | Cuts   | No break seen | Discarded as link errors |
|-----------------|--------|---------------|--------------------------|
| before 3b61d09  | 35,860 | 0             | 3,841                    |
| 3b61d09         | 35,860 | 0             | 0                        |

At 3b61d09 the Icarus run of `full_reset_each_short` passed in 2,028 s of
simulation: 55 segments, 102 records, 0 mismatches, one record skipped at
the cut frame against RECORDS_ABORTED 1.  The other scenarios that use
`--cut-frames` were not run again on the new decoder in full length; the CI
scenarios run in `make test`.
