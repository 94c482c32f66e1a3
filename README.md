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
| Full-length runs, coverage, netlist smoke test, four-state run | not run in this state | open |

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
8. A reset of the host domain and an access in the first cycle after each
   reset ends are tested in the unit testbenches, not at the top level.
9. The full-length scenario `full_rated` matches the model, but the link
   FIFO high-water mark and the reject count at the rated load are not yet
   reported (review findings 9 and 10).
10. Line coverage, the netlist smoke test and the four-state run have not
    been run.
11. The model's fine time is early for small pulses (-0.27 ns mean at 200
    counts without noise), because leading-edge samples below the threshold
    still update the baseline; the quality figure grows with amplitude for
    clean pulses.
12. The answers of `cdc_handshake_bus` (status RESET) and the register
    port's answer under a core reset right after ACK are shown in the unit
    testbenches; no top-level scenario forces a core reset in the first core
    cycle after an answer.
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
20. Markers are lost, and MARKERS_LOST counts them, only in the full-length
    scenario `full_link_hold`, which holds the link for 1,875 us twice and
    runs in `make full` only.  The CI scenario `link_hold` holds it for 100
    and 300 us, which rejects and counts records but loses no marker.
21. The `regmap` scenario leaves out the following: a W1C write to a flag
    that is set, counter saturation, a counter write in the cycle of an
    increment, a SEG_LENGTH write while recording, an access in the first
    cycle after a reset, and the middle entries of the per-channel arrays
    during the held core reset.  At power-up it reads only word 3 of the
    trace memory entries, because words 0 to 2 of an entry never written
    are unknown and four-state simulation drives them onto the USB bus as X.
22. The sync phase of the `sync_latency` scenario moves in steps of 1/8 of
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
| `sim/ecp5`    | simulation models of the ECP5 I/O cells and PLLs               |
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
Verilator with both wrapper-cell sets, synthesis of the whole design and a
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
|                | `+tpd_a`, `+tpd_b`, `+drift_a`, `+drift_b`, `+timeout_us`, ...) |
| `min_segments` | fewest segments the checker must see                            |
| `min_records`  | fewest records the checker must see                             |
| `counts`       | `yes`: the counters the script reports go to `petmodel check`    |
|                | `--counts`                                                      |
| `min_lost`     | fewest markers the run must count in MARKERS_LOST               |
| `min_sync_loads` | fewest SYNC_ARM loads the sync monitor must see at the latency |

A run passes when the host script has no failure, every link bit is
defined, every capture stamp names the sample the ADC took, the sync
monitor (`tb/sync_monitor.v`) finds every counter load at the specified
latency after its pulse at the pin and every checked pulse on a multiple of
P, and `petmodel check` finds the link stream equal to the model.  A scenario with
the `counts` key also needs every accounting identity of `petmodel check
--counts` to hold and MARKERS_LOST at least `min_lost`.  Scenarios named
`full_*` run in `make full` only.

## Implementation

The targets below run outside CI.

| Target        | Work                                                                 |
|---------------|----------------------------------------------------------------------|
| `make pnr`    | synthesis and one place-and-route run with the board constraints     |
| `make full`   | place and route on four seeds side by side, Fmax per clock,           |
|               | utilization against the estimates, bitstreams and full-length runs   |
| `make model`  | model checking of the speed-bridge protocol                          |
| `make ioring` | I/O ring runs in `flow/ioring`                                       |

Build products go to `build/`.
