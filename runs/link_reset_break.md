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
