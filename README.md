# PET Readout Chip Prototype

This repository holds the RTL of a 16-channel PET readout chip and the shell
that runs it on a Lattice LFE5U-85F-8BG381.  Two octal 12-bit ADCs sample the
detector signals at 80 MHz.  The shell captures both ADCs, records segments
of all 16 channels and replays them into the chip core at 53.33 MHz.  The
core finds pulses, fits their phase against a library of 64 reference shapes
and sends one 64-bit record per pulse on a 480 Mb/s 8b/10b link.  A host
reaches the registers and the trace memory through a 60 MHz USB FIFO bridge.

The specification (`doc/specification.rst`), the interface specification
(`doc/interface.rst`) and the unit interfaces (`doc/units.rst`) fix every
port, register and data format.

## Status

The table below says what is met and what is open, with the commit and run
that each figure comes from.  Run records are in `runs/`.

| Item | Result | Source |
|------|--------|--------|
| Whole design on LFE5U-85F-8BG381 | synthesized, placed, routed and packed with the board LPF, no allow-fail or allow-unconstrained option; every clock met on seeds 1 and 3 | commit 92f7eb9, `runs/pnr_92f7eb9.md`; earlier seeds 1 and 2 of 14c5b33 in `runs/pnr_14c5b33.md` |
| Core clock, 53.33 MHz | 61.84 MHz (seed 1), 70.02 MHz (seed 3) | commit 92f7eb9 |
| Capture clocks, 120 MHz | cap_l 128.2 / 136.9 MHz, cap_r 136.7 / 128.1 MHz | commit 92f7eb9 |
| sys 80, link 120, host 60, sup 25 MHz | 103.0, 204.3, 186.7, 86.8 MHz (seed 1) | commit 92f7eb9 |
| Utilization | 35,246 TRELLIS_COMB, 25,932 FF, 127 DP16KD, 66 MULT18X18D, 2 PLL (estimates 49,300 LUT4, 140 EBR, 88 MULT18) | commit 92f7eb9 |
| Routed clock crossings | every reported clock pair within its bound (`flow/cdc_report.py`) | commit 92f7eb9 seeds 1 and 3; 14c5b33 seeds 1 and 2 in `doc/clock_plan.rst` |
| Hold timing | not reported by nextpnr-ecp5 0.11.1 for ECP5; unchecked | open |
| I/O ring alone | routes with every primitive on the chosen pins, all clocks met | commit 6119766, `runs/ioring.md` |
| Out-of-context Fmax | chip_core 102.0 MHz (target 71); link_tx 88.2 / 191.2 MHz (71 / 160); speed bridge 161.0 / 141.6 MHz (107 / 71); capture fabric 166.5 / 196.9 MHz (160 / 107); timebase 129.7 MHz (107); supervisor 87.8 MHz (34) | commits f27261e, 36d99b2, da587bc, 6119766, f47bbf0 |
| Top-level testbench at the pins | smoke, same_pulse, config_change, disturbances and losses (clock stop, frame-lane errors, sync faults, capture, sys, core and link resets) match the model record for record in Icarus with the FPGA set and in Verilator with the behavioral set; smoke also with the other set in each | commit 33a3185, `make test` on a clean clone: 34 passed, 0 failed in 16.6 minutes |
| Domain resets at the pins | `reset_core` (core reset swept over the start of a register access, a long one, and one from the first core cycle after ACK, answered OK) and `reset_host` match the model with exact drop counters in Icarus (FPGA set) and Verilator (behavioral set); `full_reset_each_short` and `full_reset_sup` too; `full_reset_each_long` matches in Icarus (FPGA set) and Verilator (behavioral set) with the records aborted at link resets passed over within RECORDS_ABORTED (known issue 21) | scenario runs before the merge, `flow/top_sim.sh run` per scenario; `runs/link_reset_break.md` |
| Time resolution (model only) | 0.129 ns RMS, largest phase-bin bias 0.142 ns, at 1,000 counts with 3 counts of noise; 0.070 ns RMS and 0.006 ns mean error at 200 counts without noise | model with the delayed baseline on commit a4752e8, `runs/model_time_resolution.md` |
| Speed-bridge protocol model | 21,082,832 states without an error; liveness with up to two losses or resets | commit da587bc, `runs/protocol_model.md` |
| Model tests | 106 specification-based tests and the model self-test pass | `make test` on the delayed baseline: 34 passed, 0 failed in 62.6 minutes on a shared machine |
| Planted faults | every active row of `tests/mutation/faults.tsv` caught | `make test` |
| Line coverage of `rtl/chip`, `rtl/proto`, `rtl/common` | 94.6 % (2,750 of 2,906 lines) over the seven scenarios other than `full_*` in Verilator and the host unit testbench; limit 90 % | `runs/coverage_97d8fb4.md`, `make coverage` |
| Four-state run | no unknown value on 113 control probes after each reset, first 60 us of smoke in Icarus | `runs/coverage_97d8fb4.md`, `make test` |
| Netlist smoke test | built and simulated in Icarus for the first 40 us of `netlist_smoke`: pins defined, identity reads and first writes pass; the whole run has no verdict yet | `runs/coverage_97d8fb4.md`, `make netlist` |
| Full-length runs | not run in this state | open |

## Known issues

1. Hold timing is not reported by nextpnr-ecp5 0.11.1 for ECP5, so no hold
   figure exists; the routed design has not been read for it.
2. Seeds 1 and 3 of commit 92f7eb9 (and 1 and 2 of 14c5b33) were placed
   and routed; a release needs the committed seed and three others, all
   reported.  The link, capture and SPI changes after 92f7eb9 have not been
   placed and routed.
3. ADC capture takes 4,040 LUT4 per side against the estimate of 1,200, and
   supervision 4,170 against 2,500.  The estimates are the requirement's and
   were not used to cut the design.
4. The arc of the alignment cut rests on the simulation models' delays and
   the routed crossing delays; it has not been measured on a board.
5. The edge-clock placement of both ADC sides and the link relies on the
   packing order of nextpnr-ecp5 0.11.1, which ignores placement
   constraints on these cells; `flow/io_cells_check.py` fails every pack
   whose assignment differs from the clock plan (`runs/ioring.md`).
6. The USB FIFO budget and the on-chip LVDS termination rest on data sheet
   figures marked [A] in `doc/pinout.rst`, not yet confirmed against the
   current data sheet revisions, and neither has been measured on a board.
7. Two core rules are not in the bit-exact model because they depend on
   timing: requests are rejected while the event builder's output queue is
   full, and an event whose window expires before its grant is dropped and
   counted (OVERRUN_COUNT).  Both act only when the link is stopped or held
   in reset for a long time, and the records of that time then differ from
   the model's.  A stop of more than about 34,000 samples also loses
   markers, which are counted in MARKERS_LOST.  `petmodel check --counts`
   accounts for those records and markers with the counters, but compares
   the records of the affected segments only as an ordered subset of the
   model's.
8. The `reset_*` scenarios reset each domain alone at the pins, with these
  gaps.  A sys reset is applied only through RESET_CONTROL, because the
  specification enters it only by the mask handshake, so a short sys reset
  at its synchronizer is not tested.  The capture B reset is short only,
  and the sup reset is two oscillator cycles only.  A host reset in the
  middle of a command or of a pending register access is not tested at
  the top level.  For the capture, sys and link resets the access after
  the release is a register access, sent at the first host clock edge
  after the domain's first cycle; the ports behind those resets carry
  traffic from their first cycle on.
9. The full-length scenario `full_rated` matches the model, but the link
   FIFO high-water mark and the reject count at the rated load are not yet
   reported (review findings 9 and 10).
10. Line coverage counts the top-level scenarios and the host unit
   testbench only, because the other unit testbenches run in Icarus.  The
   trace capture, most counter clears and register reads, failed capture
   training and the sync RESYNC path are not reached at the top level
   (`runs/coverage_97d8fb4.md`).
11. With 3 counts of noise the model's fine time at 200 counts keeps an
    S-shaped bias over the fine phase of up to 0.51 ns per phase bin (mean
    0.018 ns), and the quality figure grows with amplitude for clean pulses.
    A pulse above 3,695 counts on a baseline of 400 clips at 4,095 and its
    fine time comes out 2.8 ns early on average.
12. The answers of `cdc_handshake_bus` (status RESET) and the register
    port's answer under a core reset right after ACK are shown in the unit
    testbenches; no top-level scenario forces a core reset in the first core
    cycle after an answer.
13. The SPI pins in their I/O registers and the ADC read-back path to
    ADC_SPI_READ have not been placed and routed.  The USB SIWU# output is
    held high, as the interface specification says.
14. The power-on reset comes from a counter that relies on the flop values
    loaded at configuration.
15. The speed-bridge liveness runs are limited to two losses or resets; no
    pipeline model was written, because every ownership decision is taken
    and applied on one clock edge.
16. In holdover, a noise pulse that falls within the error bound of a
    multiple of P would be loaded.
17. Verilator and Icarus draw different lane skews from the same seed.
18. The reset configuration's library slots (0 and 1) read as zero after a
    core reset until written; no core unit case reproduces the undefined read
    that the `disturbances` scenario found, only that scenario covers it.
19. Each planted fault whose line moves leaves the fault table, and
    `tests/mutation/draw.py --redraw` draws one in its place.  The table
    must be redrawn, committed and run again whenever a change of the
    sources moves a drawn line.
20. Markers are lost, and MARKERS_LOST counts them, only in the full-length
    scenario `full_link_hold`, which holds the link for 1,875 us twice and
    runs in `make full` only.  The CI scenario `link_hold` holds it for 100
    and 300 us, which rejects and counts records but loses no marker.
21. A link reset can abort a frame whose /S/ has not reached the pins,
    because the framer works ahead of the wire (Section 7.5).  The checker
    passes over such records only at a break in the stream and only within
    RECORDS_ABORTED (`--aborted`, Section 13.4.1).  Only
    `full_reset_each_long` gives the checker that count.  The other
    scenarios with link resets (`losses`, `full_reset_each_short`,
    `full_reset_sup`) would report such a record as missing.
22. The top-level reset scenarios need about 360 us of simulated time
    before the first reset and about 190 us for each capture retraining.
    On the shared machine, at a load of 20 to 30, `reset_host` took 559 s
    (Icarus) and 661 s (Verilator) and `reset_core` 700 s and 610 s, which
    is above the six minutes asked of a CI step.  The `full_reset_*`
    scenarios took 787 s to 1,044 s and run only in `make full`.
23. The netlist smoke test has been seen over the first 40 us of
   `netlist_smoke` only; the whole run takes about 1.5 hours and has no
   verdict yet.  The netlist run has no pad delays, because synthesis maps
   the I/O buffers to TRELLIS_IO, whose model has none.
24. The `regmap` scenario leaves out the following: a W1C write to a flag
    that is set, counter saturation, a counter write in the cycle of an
    increment, a SEG_LENGTH write while recording, an access in the first
    cycle after a reset, and the middle entries of the per-channel arrays
    during the held core reset.  At power-up it reads only word 3 of the
    trace memory entries, because words 0 to 2 of an entry never written
    are unknown and four-state simulation drives them onto the USB bus as X.
25. The sync phase of the `sync_latency` scenario moves in steps of 1/8 of
    a sys period within 3/8 of the sampling edge.  The testbench models no
    setup or hold time of the sync input register, so the window edges
    themselves are not exercised.

## Layout

The folders are listed below.

| Folder        | Contents                                                       |
|---------------|----------------------------------------------------------------|
| `rtl/chip`    | chip RTL, written once for silicon and prototype (`pet_chip`)  |
| `rtl/proto`   | prototype shell and the FPGA top (`pet_proto_top`)             |
| `rtl/common`  | clock-crossing and reset cells used by chip and shell          |
| `lib/fpga`    | wrapper cells for the FPGA                                     |
| `lib/behav`   | behavioral wrapper cells with memory-compiler timing           |
| `sim/ecp5`    | simulation models of the ECP5 I/O cells, PLLs, block RAM and   |
|               | multiplier                                                     |
| `tb`          | top-level testbench, board models and unit testbenches         |
| `model`       | bit-exact C++ model `petmodel`                                 |
| `protocol`    | Murphi models of the speed-bridge protocol                     |
| `constraints` | board pin and clock constraints                                |
| `flow`        | file lists, synthesis, place-and-route and check scripts      |
| `tests`       | model tests and test inputs (`tests/cases`)                    |

## Tools

The flow uses Yosys 0.69, nextpnr-ecp5 0.11.1 with ecppack, Icarus Verilog 13,
Verilator 5.046, g++ and Python 3.11 with pytest.

## Test

The test command is

    make test

It runs, in parallel, the checks of the flow scripts and of the chip rules,
a Verilator lint of the whole design, the model build and its tests, every
unit testbench, the top-level testbench on short segments in Icarus and in
Verilator with both wrapper-cell sets, the four-state run and its planted
X, the self-test of the coverage check, synthesis of the whole design and a
pack-only nextpnr run with the board constraints.  Each step logs to
`build/ci/NAME.log`, and the last line reads `N passed, N failed`.  A step
that cannot run counts as failed.

## Top-level scenarios

Each folder of `tests/cases/top` is one scenario of the top-level testbench
(`tb/tb_top.v`), run by `flow/top_sim.sh run SIMULATOR SET NAME`.  The file
`scenario` holds the keys below, one per line.

| Key            | Value                                                           |
|----------------|-----------------------------------------------------------------|
| `stimulus`     | arguments of `petmodel stimulus`                                |
| `host`         | command script of the USB host model                            |
| `generator`    | script that writes the command script from the scenario folder, |
|                | in place of `host` (`flow/regmap_script.py`)                    |
| `config`       | configuration file of `petmodel check`, one `config` line per  |
|                | identifier the script commits                                   |
| `events`       | board events, each raised by an `event N` line of the script   |
| `check`        | further options of `petmodel check` (`--cut-frames`)            |
| `tb`           | testbench settings (`+sync_log2p`, `+sync_start`, `+osc_ppm`,   |
|                | `+tpd_a`, `+tpd_b`, `+drift_a`, `+drift_b`, `+timeout_us`,      |
|                | `+pattern_min`, `+spi_expect`, ...)                             |
| `min_segments` | fewest segments the checker must see                            |
| `min_records`  | fewest records the checker must see                             |
| `counts`       | `yes`: the counters the script reports go to `petmodel check`    |
|                | `--counts`                                                      |
| `aborted`      | `host`: RECORDS_ABORTED as the script reports it goes to        |
|                | `petmodel check --aborted`, the bound on records lost at link   |
|                | breaks                                                          |
| `min_lost`     | fewest markers the run must count in MARKERS_LOST               |
| `trace`        | number of `trace_dump` blocks the host script writes; each is   |
|                | checked by `flow/trace_check.py`                                 |
| `counters`     | counters read by `report` lines of the script, each `NAME=SOURCE`|
|                | with SOURCE a number, `tb` (the testbench's own count) or one   |
|                | of `segments`, `records`, `cut`, `aborted`, `skipped` of the     |
|                | checker's summary (`tb/counter_check.py`)                       |
| `min_sync_loads` | fewest SYNC_ARM loads the sync monitor must see at the latency |

A run passes when the host script has no failure, every link bit is
defined, every capture stamp names the sample the ADC took (or the test
pattern it sent in its place), the sync monitor (`tb/sync_monitor.v`)
finds every counter load at the specified latency after its pulse at the
pin and every checked pulse on a multiple of P, and `petmodel check` finds the link stream
equal to the model.  A scenario with the `counts` key also needs every
accounting identity of `petmodel check --counts` to hold and MARKERS_LOST at
least `min_lost`, and every counter named by `counters` must have its
expected value.  With the `trace` key, every trace dump must also agree
with the link items and with the model's request masks.  The SPI monitor (`tb/spi_monitor.v`) stops the run on a
malformed word, both chip selects low or an undriven MISO bit.  With
`+spi_expect` it also compares the words of each ADC with the scenario's
list, and `+pattern_min` sets the fewest test-pattern samples that capture
must pass on each side.  Scenarios named `full_*` run in `make full` only, and `netlist_smoke`
runs on the synthesized netlist in `make netlist` and `make full`.

## Coverage, netlist and four-state runs

The three checks below complete the top-level testbench.

| Check           | Run by                       | Passes when                                                        |
|-----------------|------------------------------|--------------------------------------------------------------------|
| Line coverage   | `make coverage`, `make full` | every non-`full_*` scenario and the host unit testbench pass in a  |
|                 |                              | Verilator build with `--coverage-line`, and at least 90 % of the   |
|                 |                              | instrumented lines of `rtl/chip`, `rtl/proto` and `rtl/common` run |
| Four-state run  | `make test` (`fourstate`)    | no control output is X or Z after its domain's reset ends, in the  |
|                 |                              | first 60 us of smoke in Icarus                                     |
| Netlist smoke   | `make netlist`, `make full`  | `netlist_smoke` passes on the `synth_ecp5` netlist in Icarus       |

`flow/coverage.sh case NAME` runs one more scenario on the coverage build in
`build/coverage` and reports again, and `flow/coverage.sh report` merges the
runs already there.  It prints the
figure of each file and the uncovered lines of the five worst files; the
annotated sources are in `build/coverage/annotated`.  A line counts when it
lies in a procedural block, because Verilator places line points only
there.

The control outputs of the four-state run are every output pin, the USB
data bus while the bridge leaves it to the FPGA, the request, acknowledge,
valid and ready levels of every crossing and reset cell, found in the
elaborated hierarchy by `flow/fourstate_probes.py`, and the unit interface
strobes listed there.  The write level of a gray FIFO is checked outside a
flush only, because its pointers are cleared by the flush and not by the
reset.

The netlist run uses Yosys's logic cell models from its installation and
the models of `sim/ecp5`, DP16KD and MULT18X18D included, which
`tb/tb_cell_models.v` checks against references first.  The simulated copy
of the netlist ties the open T input of each output buffer to 0, because
Yosys's TRELLIS_IO model otherwise drives X in Icarus.  The netlist keeps
too few names for the capture stamp check, so `tb_top` leaves it out under
`NETLIST` and says so in its log.  On the shared machine the Icarus build of
the netlist takes about 36 minutes and `netlist_smoke` about 1.5 hours.

## Implementation

The targets below run outside CI.

| Target          | Work                                                                 |
|-----------------|----------------------------------------------------------------------|
| `make pnr`      | synthesis and one place-and-route run with the board constraints     |
| `make full`     | place and route on four seeds side by side, Fmax per clock,          |
|                 | utilization against the estimates, bitstreams, full-length runs,     |
|                 | line coverage and the netlist smoke test                             |
| `make coverage` | line coverage of the RTL, about 40 minutes                           |
| `make netlist`  | synthesis, netlist build and `netlist_smoke` on the netlist          |
| `make model`    | model checking of the speed-bridge protocol                          |
| `make ioring`   | I/O ring runs in `flow/ioring`                                       |

Build products go to `build/`.
