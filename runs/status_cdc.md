# CAPTURE_A/B crossing and bit clock check, unit tests

`capture_status_cdc` carries the status word of a capture side from cap to
core.  The word crosses whole on a continuous handshake whose source is on
the capture reset.  While core sees the capture reset on, it shows the
trainings count, which crosses as a gray count through one level
synchronizer per bit, with bits 7:0 at 0.  `capture_clock_check` counts the
toggle changes of each cap clock in 1 us windows of the sup clock and clears
the frame lock that supervision takes while a side is out of range.  Both
units are tested as black boxes against Specification, Sections 3.8 and 3.9,
in `tb/unit/status_cdc` and `tb/unit/clock_check`.  The runs used Icarus
Verilog 13.  No Verilator run was made.

The first form of the crossing (70246fe) sent the count on the gray path
alone and bits 7:0 on the handshake.  The tests were written against it and
then run on the whole-word form (6d4836b), as section 6 gives.

## 1. Synchronizer model

Zero-delay simulation resolves every synchronizer input cleanly, so a word
crossing bit by bit never tears.  `tb/unit/status_cdc/cdc_sync2_skew.v`
is compiled in place of `rtl/common/cdc_sync2.v` in both units.  It has the
same module name and ports and behaves as listed below.

| Setting           | Plusarg            | Behaviour                                                                                  |
|-------------------|--------------------|--------------------------------------------------------------------------------------------|
| Route delay       | `+sync_route=S`    | each input bit is delayed by its own fixed share (0 to S) of the shortest clk period seen   |
| Setup window      | `+sync_window_ns=W`| a bit that changed within W ns (2 ns by default) before the edge is taken old or new at random |
| Seed              | `+seed=N`          | each instance draws from N and its hierarchical name, so a run is reproduced from N        |

The model counts the edges it sampled, the bits found in the window, the
edges with more than one such bit and the words taken part old and part new.
The testbench counts its own tearing opportunities, the core edges at which
the source word differs in two or more bits from its value one window plus
the largest route delay earlier.

## 2. Status crossing

The source steps the count by one (saturating at 0xFF, at least 45 ns
apart, so the count passes 0x7F to 0x80 and every other carry), changes bits
7:0 alone or in bursts on successive cap edges with up to all eight bits at
once, and keeps the count outside the capture reset.  Capture resets assert
at random moments and release at a cap edge four or more edges after the
request and after the clock runs.  Half of them come with the cap clock
running, the others stop the clock up to 2.5 us before the reset or stop it
inside the reset, for 0.2 to 20 us.  In some resets bits 7:0 keep their value
at the source, so that the zero in core comes from the crossing alone.  Core
resets last 0.64 to 3 us.  The checks, made just after every core edge, are
listed below.

| Read                | Requirement                                                                                    |
|---------------------|------------------------------------------------------------------------------------------------|
| Bits 15:8           | never ahead of the source count, and a value held within the last 0.5 us                       |
| Bits 7:0            | a value held within the last 0.5 us, or 0 from the capture reset until 0.5 us after its release |
| Bits 7:0 in reset   | 0 from the fourth core edge after the capture reset asserted, while the reset is on             |

The 0.5 us bound of bits 7:0 is applied to the count as well.  Two
allowances widen it.  From the start of a core reset to 0.5 us after its
release, 0 and any value held since the reset began are accepted.  From a
cap clock stop to 0.5 us after the restart, a read passes when it would
have passed at the stop.  The reads that pass only through an allowance are
counted in every log.  The stopped mode (`run.sh stopped`, step
`unit-status_cdc-stopped`) keeps the bound of bits 7:0 through stopped
clocks.

The runs of `make test` are listed below, with the clocks, the route delay
share, the reads checked, the testbench's tearing opportunities and the
result.

| Run           | Cap clock          | Core     | Route | Reads   | Opportunities | Errors | Result   |
|---------------|--------------------|----------|-------|---------|---------------|--------|----------|
| drift_a       | 120 MHz, +150 ppm  | -150 ppm | 0.75  | 101,091 | 1,981         | 0      | pass     |
| drift_b       | 120 MHz, -200 ppm  | +100 ppm | 0.75  | 101,610 | 2,046         | 0      | pass     |
| window_only   | 120 MHz, +100 ppm  | -100 ppm | 0     | 50,509  | 177           | 0      | pass     |
| cap_112mhz    | 112 MHz, +150 ppm  | -150 ppm | 0.75  | 50,746  | 1,091         | 0      | pass     |
| cap_128mhz    | 128 MHz, +150 ppm  | -150 ppm | 0.75  | 50,510  | 1,157         | 0      | pass     |

These are the runs of 6d4836b, with the whole-word check of section 6.
Each passing run reached a count of 0xFF and had 48 to 95 capture resets
(22 to 51 with a stopped clock) and 28 to 61 core resets.  The model took no
mixed word in these runs, as the design passes only single-bit levels and a
gray count through `cdc_sync2`.

### 2.1 Planted faults

The per-bit crossing that the design replaced (`capture_status_per_bit.v`,
`cdc_sync2 #(.WIDTH(16))` from the status word to the output) and a reset
view that no longer clears bits 7:0 run in the same unit, which fails unless
the checker reports them.

| Plant             | Route | Reads not held | Model mixed words | Errors | Result      |
|-------------------|-------|----------------|-------------------|--------|-------------|
| plant_per_bit     | 0.75  | 225            | 20                | 997    | caught      |
| plant_per_bit_2ns | 0     | 128            | 136               | 5,279  | caught      |
| plant_reset_view  | 0.75  | 19             | 0                 | 2,931  | caught      |

The per-bit crossing tears the count at its carries and the fields at
many-bit changes, with the setup window alone as well:

```
384.178 ns: ERROR torn bits 7:0, never held: read 03_19, source 03_80, capture reset 0, core reset 0, clock running
1696.875 ns: ERROR torn count, ahead of the source: read 07_81, source 06_81, capture reset 0, core reset 0, clock running
51429.335 ns: ERROR torn or stale count, not held in 0.5 us: read 3b_e0, source 40_e0, capture reset 0, core reset 0, clock running
94317.018 ns: ERROR torn or stale count, not held in 0.5 us: read 39_bb, source 80_bb, capture reset 0, core reset 0, clock running
3508.404 ns: ERROR torn bits 7:0, never held: read 0b_d7, source 0b_43, capture reset 0, core reset 0, clock running
```

The two count lines are 0x3F to 0x40 read as 0x3B and 0x7F to 0x80 read as
0x39 (seed 1, `+show=5000`).  The remaining errors of the plants are bits
7:0 kept through a capture reset in which the source kept them.

### 2.2 Stopped cap clock, listed miss

When bits 7:0 change less than one handshake round trip before the cap
clock stops, the new value is never delivered.  Core then shows the value
before it until the capture reset that the clock check leads to clears
bits 7:0, so a read can return a value last held more than 0.5 us earlier.
The stopped mode fails for that reason and is listed in
`tests/known_misses.txt`.

```
523587.659 ns: ERROR torn or stale bits 7:0, not held in 0.5 us: read 57_53, source 57_f0, capture reset 0, core reset 0, clock stopped
RESULT: status crossing, cap 120.000 MHz 150 ppm, core -150 ppm, seed 1: 101091 reads, 1981 multi-bit changes near core edges, 349 not held, 349 errors
oldest bits 7:0 delivered before a stop and read in it: last held 2426.6 ns earlier
```

In that case the source changed to 0xF0 at 523.079 us and the clock stopped
66 ns later.  0x53 was read past the bound from 523.588 us until the
capture reset came 2.2 us after the stop.  The testbench places that reset 0 to 2.5 us after
the stop, so the age is bounded by the testbench here and not by the design.
A core reset in the stop, or ending just before it, leaves bits 7:0 at 0
for the whole stop in the same way.  The RTL was not changed.

## 3. Bit clock check

Sup runs at 25 MHz and ±50 to ±100 ppm, the cap clocks at 120 MHz and
±50 to ±200 ppm, each with its own free-running 4-bit count from a random
value and bit 3 as the toggle.  Frame lock changes at random cap edges at
least 100 ns apart.  The checks, made after every sup edge, are listed
below.

| Situation                  | Requirement                                                                           |
|----------------------------|---------------------------------------------------------------------------------------|
| in range                   | lock equals the frame lock of two to three sup periods earlier                        |
| out of range               | lock is 0                                                                             |
| nominal rate               | clock_ok is 1 from 2.2 us after the reset release, a restart or a return to nominal   |
| stopped clock              | clock_ok and lock are 0 from 2.5 us after the last cap edge                           |
| 30 % off rate              | clock_ok is 0 from 2.2 us after the change                                            |
| 15 % off rate              | clock_ok falls within 3.2 us of the change                                            |
| any                        | clock_ok changes only at window ends, 25 sup cycles apart                             |

Stops take one side, or now and then both, for 2.6 to 6 us, most with the
frame lock held high.  They step through the 25 sup cycles of the window at
a random moment within each cycle.  The other side's checks run throughout.

| Run          | Sup      | Cap A, B           | Route | Stops | Slowest fall | Slowest return | Errors | Result |
|--------------|----------|--------------------|-------|-------|--------------|----------------|--------|--------|
| drift_a      | +100 ppm | +200, -200 ppm     | 0.75  | 225   | 1,264.8 ns   | 1,993.3 ns     | 0      | pass   |
| drift_b      | -100 ppm | -200, +200 ppm     | 0.5   | 218   | 1,247.2 ns   | 2,007.2 ns     | 0      | pass   |
| window_only  | +50 ppm  | +150, -50 ppm      | 0     | 110   | 1,211.8 ns   | 1,980.6 ns     | 0      | pass   |

The fall is timed from the last cap edge to the first sup edge with both
clock_ok and lock at 0, and the return from the restart to clock_ok at 1.
The sweep run holds side A at each rate for 40 us and reports the share of
sup cycles in range, given below.  It carries no requirement beyond the
15 % rows above.

| Rate           | 0.800 to 0.850 | 0.875  | 0.900 | 0.925  | 0.950 to 1.050 | 1.075  | 1.100 | 1.125  | 1.150 to 1.200 |
|----------------|----------------|--------|-------|--------|----------------|--------|-------|--------|----------------|
| In range       | 0 %            | 12.5 % | 50 %  | 87.5 % | 100 %          | 87.5 % | 50 %  | 12.5 % | 0 %            |

Three plants of the check are run and caught: lock taken without the range
(`lock high while out of range`), a window that never ends (`clock at
nominal rate out of range`) and an upper limit of 31 edges (`clock 15 % off
rate never out of range`, `clock 25 % or more off rate in range`).

## 4. Run times

The three steps were run with `make -j3` from an empty build folder, and
each passing unit again alone.

| Step                      | Result          | Wall, -j3 | CPU   | Alone, wall |
|---------------------------|-----------------|-----------|-------|-------------|
| unit-status_cdc           | pass            | 16 s      | 44 s  | 13.5 s      |
| unit-clock_check          | pass            | 5 s       | 12 s  | 3.3 s       |
| unit-status_cdc-stopped   | fail, listed    | 12 s      | 23 s  | not run     |

## 5. Not covered

- The model perturbs `cdc_sync2` instances only.  The held bus of
  `cdc_handshake_bus` is taken with zero delay.
- The count steps at least 45 ns apart, the level bound of a gray count.
  Steps on successive cap edges were not run.
- The whole-word check (section 6) applies the same allowances as the
  field checks.  The `not held as a whole word` line of each log counts
  reads against the plain 0.5 us bound, without allowances (14,643 in
  drift_a).  As the checked runs have no error, each of these reads is one
  that an allowance covers (a core reset, a stopped clock, or bits 7:0 at
  0 in a capture reset in which the stimulus kept them); they were not
  sorted by allowance.
- The core-reset allowance follows Section 3.9, which gives the word as 0
  after a core reset until the first word crosses.
- The source is a stimulus, not `capture_train`, and neither unit ran in
  the top level or under Verilator.  Glitching or runt cap clocks, a second
  power-on reset of the clock check and rates between 0.85 and 1.15 beyond
  the sweep were not tested.

## 6. Whole words

At 70246fe the count and bits 7:0 crossed on separate paths of different
latency, so a read could pair a new count with old fields.  A check that
every read returns a 16-bit word that the source held as a whole within the
bound (with the allowances of section 2) was added to the unit, and it
failed on that RTL in every run:

```
RESULT: status crossing, cap 120.000 MHz 150 ppm, core -150 ppm, seed 1: 101091 reads, 1981 multi-bit changes near core edges, 166 not held, 166 errors
115245.158 ns: ERROR whole word not held in 0.5 us: read 11_41, source 11_83, capture reset 0, core reset 0, clock running
RESULT: status crossing, cap 120.000 MHz -200 ppm, core 100 ppm, seed 2: 101610 reads, 2046 multi-bit changes near core edges, 78 not held, 78 errors
```

The crossing now sends the whole word on one handshake.  A source on a
reset of its own, released once after configuration, would have let the
count cross during capture resets, but the reset-domain check found the
held bus unprotected there: it loads from flops of the capture reset, which
asserts asynchronously, and a word loaded in part at that edge would be
offered.  The source therefore stays on the capture reset, and the count of
the capture reset comes from the gray path.  With that RTL (6d4836b) the five
runs pass with 0 errors, the three plants are caught, and the stopped mode
still fails with 163 and 183 errors (section 2.2).
