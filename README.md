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
| Time resolution (model only) | 0.129 ns RMS, largest phase-bin bias 0.142 ns, at 1,000 counts with 3 counts of noise | commit 6dbf3b2, `runs/model_time_resolution.md` |
| Speed-bridge protocol model | 21,082,832 states without an error; liveness with up to two losses or resets | commit da587bc, `runs/protocol_model.md` |
| Model tests | 100 specification-based tests and the model self-test pass | `make test` |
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
   the model's.  A stop of more than about 34,000 samples can also lose
   markers without a count.
8. A reset of the host domain and an access in the first cycle after each
   reset ends are tested in the unit testbenches, not at the top level.
9. The full-length scenario `full_rated` matches the model, but the link
   FIFO high-water mark and the reject count at the rated load are not yet
   reported (review findings 9 and 10).
10. Line coverage counts the top-level scenarios and the host unit
    testbench only, because the other unit testbenches run in Icarus.  The
    trace capture, most counter clears and register reads, failed capture
    training and the sync RESYNC path are not reached at the top level
    (`runs/coverage_97d8fb4.md`).
11. The model's fine time is early for small pulses (-0.27 ns mean at 200
    counts without noise), because leading-edge samples below the threshold
    still update the baseline; the quality figure grows with amplitude for
    clean pulses.
12. A transfer caught by a reset of the destination of `cdc_handshake_bus`
    is lost rather than repeated.  A core reset forced through
    RESET_CONTROL must start at least 50 ns after the write's answer.
13. The ADC read-back path (SPI MISO) has no reader, so synthesis removes it.
    The USB SIWU# output is held high, as the interface specification says.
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
19. Each planted fault whose line moves leaves the fault table; the table
    holds the faults drawn so far, and new draws are needed as the sources
    change.
20. Verilator starts a reset net at 0 without an edge, so the host bridge
    is reset only at its first clock edge, and the USB pin registers of
    commit 97d8fb4 pulse the write strobe once before that.  The host model
    then reads every answer one byte late, and the Verilator runs of the
    top-level testbench fail from the first access.  The coverage build
    adds `--x-initial-edge`, which gives the edge as Icarus does; the CI
    builds do not have it yet.
21. The netlist smoke test has been seen over the first 40 us of
    `netlist_smoke` only; the whole run takes about 1.5 hours and has no
    verdict yet.  The netlist run has no pad delays, because synthesis maps
    the I/O buffers to TRELLIS_IO, whose model has none.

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
| `config`       | configuration file of `petmodel check`, one `config` line per  |
|                | identifier the script commits                                   |
| `events`       | board events, each raised by an `event N` line of the script   |
| `check`        | further options of `petmodel check` (`--cut-frames`)            |
| `tb`           | testbench settings (`+sync_log2p`, `+sync_start`, `+osc_ppm`,   |
|                | `+tpd_a`, `+tpd_b`, `+drift_a`, `+drift_b`, `+timeout_us`, ...) |
| `min_segments` | fewest segments the checker must see                            |
| `min_records`  | fewest records the checker must see                             |

A run passes when the host script has no failure, every link bit is
defined, every capture stamp names the sample the ADC took, and
`petmodel check` finds the link stream equal to the model.  Scenarios named
`full_*` run in `make full` only.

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
