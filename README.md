# PET Readout Chip Prototype

This repository holds the RTL of a 16-channel PET readout chip and the shell
that runs it on a Lattice LFE5U-85F-8BG381 board.  Two octal 12-bit ADCs
sample the detector signals at 80 MHz over 36 LVDS pairs at 480 Mb/s.  The
shell captures both ADCs, records segments of all 16 channels and replays
them into the chip core at 53.33 MHz, two thirds of the silicon speed.  The
core finds pulses, fits their phase against a library of 64 reference shapes
chosen per channel for one of two crystal layers, and sends one 64-bit
record per pulse on a CRC-framed 480 Mb/s 8b/10b LVDS link.  A host reaches
the registers, the library and the trace memory through a 60 MHz USB FIFO,
and a 25 MHz oscillator supervises the clocks.

## Build, test and program

The targets below build and check the design; build products go to
`build/`.

| Command                    | Result                                                          |
|----------------------------|-----------------------------------------------------------------|
| `make test`                | the CI test set (section Test), about 19 minutes on 15 cores    |
| `make pnr`                 | synthesis, place and route on seed 1 and the bitstream          |
|                            | `build/top/pnr/pet_proto_top.bit`                               |
| `make full`                | the release run: four seeds, full-length scenarios, coverage,   |
|                            | netlist smoke test (section Implementation)                     |
| `make impl`                | synthesis and the four seeds with their reports, without the    |
|                            | simulations (`build/full_impl`)                                 |
| `make -C model`            | the bit-exact model `build/model/petmodel`, which also makes    |
|                            | library slots (`petmodel library --peaking TP`)                 |
| `python3 -m petctl`        | the host program, run with `PYTHONPATH=host` (`host/README.md`) |

The bitstream is loaded over JTAG, and a session with the host program is
described in the board user guide (`doc/user_guide.rst`).

## Documents

The documents below make up the hand-off; `doc/handoff.rst` is their index.

| Document                     | Contents                                                   |
|------------------------------|------------------------------------------------------------|
| `doc/release_1.3.rst`        | release commit, changes since 1.2 and release figures      |
| `doc/release_1.2.rst`        | release 1.2, its changes since 1.1 and release figures     |
| `doc/release_1.1.rst`        | release 1.1, its changes since 1.0 and release figures     |
| `doc/release_1.0.rst`        | release 1.0, its contents and release figures              |
| `doc/specification.rst`      | function, formats and rules of every unit, bit-exact model |
| `doc/interface.rst`          | ports, register map and the outcome where accesses meet    |
| `doc/units.rst`              | unit ports and register bus slaves                         |
| `doc/pinout.rst`             | pin and bank plan and the board interface timing budgets   |
| `doc/clock_plan.rst`         | clocks, resets and routed clock crossings                  |
| `doc/floorplan.rst`          | where each unit sits and the region constraints            |
| `doc/silicon_handoff.rst`    | chip RTL file lists, cell timing, rules and reusable tests |
| `doc/user_guide.rst`         | power-up, bitstream, host program session, flags, losses   |
| `doc/design_review.rst`      | review findings with their failing cases and tests         |
| `doc/known_issues.rst`       | the known issues below in full                             |

## Status

Release 1.3 is commit ebbf792 (`doc/release_1.3.rst`).  It adds to release
1.2 at 6fe5103 (`doc/release_1.2.rst`) a reset class for every domain
reset, protection of every register that a reset leaves alone but that
takes its data or enable from logic another reset clears, the gray FIFO
cell with an always-written slot, a netlist check of every reset-domain
crossing against the clock plan, and a `make test` within its twenty
minutes.  The table below says what is met and what is open, with the
commit and run that each figure comes from.  The rows marked release run
of ebbf792 come from one `make full` from a clean clone of that commit
(`runs/full_ebbf792.md`).  Later commits add run records, documents and
unit tests and leave the RTL, constraints, model and flow of the release
unchanged.  Run records are in `runs/`.

| Item | Result | Source |
|------|--------|--------|
| Whole design on LFE5U-85F-8BG381 | synthesized, placed, routed and packed with the board LPF and the capture regions on seeds 1 to 4 (1 is the committed seed of `make pnr`), no allow-fail or allow-unconstrained option; every clock met, no hold violation, every edge clock cell on its LPF site, every constrained cell in its region (the region repair moved one flop back in on seed 2), a bitstream from each | release run of ebbf792 |
| Core clock, 53.33 MHz | 85.57, 86.59, 92.67 and 84.81 MHz on seeds 1 to 4 | release run of ebbf792 |
| Capture clocks, 120 MHz | cap_l 145.58, 144.20, 145.16 and 148.68 MHz, cap_r 136.86, 141.34, 135.80 and 137.08 MHz | release run of ebbf792 |
| sys 80, link 120, host 60, sup 25 MHz | lowest of the four seeds: sys 99.14, link 163.59, host 93.13, sup 85.98 MHz | release run of ebbf792 |
| Hold | no hold violation after routing on any seed; the check is seen to fail on a fabric-clock probe (`flow/hold_check.sh`, CI step `hold-selftest`) | release run of ebbf792 |
| Routed clock crossings | every reported clock pair within its bound on all four seeds (`flow/cdc_report.py`) | release run of ebbf792 |
| Reset classes | a forced reset through RESET_CONTROL asserted at its domain's clock edge by `reset_cell`, every other cause asynchronously; classes, latencies and the state after each reset in the specification (Section 10); the supervisor unit test holds every domain reset for at least 15 sup cycles | commit baa7cda, `make test` |
| Reset-domain crossings | `flow/rdc_check.py` lists 9,228 crossing endpoint bits of the synthesized netlist in the rows of the clock plan and finds every listed protection (two-step, gray, qualifier, flush, single-flop, rewritten, unused, synchronizer), 0 findings on the release netlist in 38 s; it failed 59 findings on release 1.2, and its self-test fails on a planted unqualified enable, a binary pointer update, a gray push without `rst_n` and four more plants | release run of ebbf792 (by hand on its netlist), CI steps `rdc-check` and `rdc-selftest`; `doc/clock_plan.rst`, Reset-domain crossings |
| Gray FIFO cell and register queues | gray-only pointers, the slot at the write pointer written every cycle, 15 words in 16 slots, pushes qualified by `rst_n`; 12 model runs pass with two resets of each side within a flush and two core resets, and 29 rule mutants fail; epoch bit removed; the cell unit test fails at the link crossing's clocks with a second link reset of 1 or 2 link cycles and passes 600 ns second resets of either side for all three users (known issue 34) | release run of ebbf792 (step `full-protocol`), `runs/rdc_model.md`, `runs/tests_rdc.md`, CI steps `protocol` and `unit-rdc` |
| Core resets at every cycle of a kept write | unit test `rdc`: the core reset at a core edge and at four offsets within a cycle, at every cycle from -4 to +9 around an answer push, each kept setting, the CORE_RESET_COUNT clear and a library write; it failed 15 of 70 library trials on release 1.2 | `runs/tests_rdc.md`, CI step `unit-rdc` |
| Utilization | 37,158 TRELLIS_COMB, 28,831 FF, 317 TRELLIS_RAMW, 127 DP16KD, 68 MULT18X18D, 2 PLL (estimates 49,300 LUT4, 140 EBR, 88 MULT18); per unit in the run record | release run of ebbf792 |
| Repeatability | the netlist of ebbf792 in its release run (digest c308a5f6...) equals that of the CI synthesis of 6473765, whose RTL is the same, from another clean clone, as at 6fe5103 and afda471; in release 1.0 every routed JSON equalled that of an earlier run of the same netlist and seed, byte for byte; the seed-4 figures of 6c81bdc cannot be rebuilt | release run of ebbf792, `.ci/run` of 6473765, `runs/synth_repeat.md` |
| Full-length runs | all 11 `full_*` scenarios pass in Icarus (FPGA set) and Verilator (behavioral set); `full_link_hold` holds the link for 3,200 us twice and counts every one of its 2,112 lost markers | release run of ebbf792 |
| Short scenarios in both pairs | all 25 short scenarios pass in Icarus with the behavioral set and in Verilator with the FPGA set, `link_hold` among them | release run of ebbf792 |
| Rated load | 106 segments of 2,048 samples, 252,639 admitted events per second per channel in both simulators, 0 rejects, 0 overruns, 0 drops, link FIFO high-water 4 of 1,024, backlog high-water 16 of 48, engines 80.7 % busy, link payload 173.8 Mb/s against 171; with half the channels on each layer 258,282 events/s/channel and 177.6 Mb/s | `full_rated`, `full_rated_layers` in both simulators, release run of ebbf792 |
| USB FIFO rate | one byte per host cycle in both directions; 256 reads of one register 0.999, a 1,024-word library write 1.000 and zero words after a failing word 0.999 bytes per host cycle without refusals (floors 0.9 and 0.98), and 0.999 to 1.000 per accepted edge with 10 % random refusals of 1 to 4 edges; the whole trace, 16,384 words in one command, 0.999 per accepted edge in 83,818 (Icarus) and 84,390 (Verilator) host cycles (floor 0.9) | `usb_rate`, `usb_rate_no_refusals` at 4917292, `full_usb_rate` in the release run of ebbf792, host unit test; `runs/usb_rate.md` |
| TXE# path | TXE# through its 120-tap input delay and one LUT into the nine USB output registers; `flow/txe_check.py` on every routed seed passed on seeds 1 to 4, lowest setup slack 4.288 ns and hold slack 1.165 ns; its self-test fails a far LUT placement and a removed delay | release run of ebbf792, `runs/txe_path.md`, CI step `txe-selftest` |
| Capture training over the eye | locks at all 168 clock-to-data offsets over 4.175 ns in 25 ps steps on both sides, both eyes used | release run of ebbf792 (step `full-capture-eye`); `runs/capture_eye.md` |
| Line coverage of `rtl/chip`, `rtl/proto`, `rtl/common` | 98.2 % (3,178 of 3,235 lines) over all 26 non-`full_*` scenarios in Verilator and the host unit testbench, every one passing; limit 90 % | release run of ebbf792 |
| Four-state run | no unknown value on 178 control probes (613,918 checks) after each reset in the first 60 us of smoke in Icarus; the planted X is found | release run of ebbf792, and `make test` |
| Netlist smoke test | `netlist_smoke` passes on the synthesized netlist (57,701 cells) in Icarus with the yosys logic models and the project's cell models, which pass 13,980 checks against their reference: 35 segments and 65 records equal to the model, 215,583 link bits, none undefined (known issue 23) | release run of ebbf792 |
| Port monitor plants | 25 of 25 cases in each simulator: 20 planted port faults caught, 6 on the link release and 14 on the register queues, and the 5 runs without a plant pass | release run of ebbf792 |
| Out-of-context Fmax, a third above each clock | each unit at its latest RTL, which is the RTL of release 1.3: chip_core 109.77 MHz (71) and capture 187.27 / 165.23 MHz (160 / 107) at baa7cda; link_tx 104.73 / 162.65 MHz (71 / 160), supervisor 85.68 / 164.66 / 216.97 MHz (34 / 71 / 107) and host bridge with usb_port 159.67 MHz (80) at ebbf792; speed bridge 159.21 / 137.40 MHz (107 / 71) at 9f4a42e; reg_port 159.82 / 179.50 MHz (71 / 80) at 2d52243; timebase 129.68 MHz (107) at 55763d3 | `runs/ooc_timing.md` |
| I/O ring alone | routes with every primitive on the chosen pins, all clocks met, IOLOGIC registers and edge clocks where the clock plan puts them | `runs/ioring.md` (runs 8 and 9) |
| Floorplan | capture regions applied by default; on the netlist of 8930765 they raised the lowest capture figure of seeds 1 to 4 from 127.44 to 136.31 MHz; unit positions in `doc/floorplan.rst` from seed 1 of the release run | `runs/floorplan_regions.md`, release run of ebbf792 |
| Top-level testbench at the pins | every scenario of `tests/cases/top` except `full_*` and `netlist_*` matches the model record for record in Icarus with the behavioral set and in Verilator with the FPGA set (`runs/ci_pairing.md`), and `smoke` in the two other pairs | `.ci/run` (`make test`) on a clean clone of ebbf792 with an empty HOME, alone on the machine: 91 passed, 0 failed in 16.7 minutes and 217 CPU-minutes (`runs/ci_time.md`) |
| Two crystal layers | LAYER_OFFSET, quality from c >> 9, slots 0 and 1 blank from power-up only; `layers_reset`, `layers_reload` and `layers_two` match the model in both simulators; supported peaking times 3.5 to 5.5 samples; at 1,000 counts and 3 counts of noise 0.173 ns RMS for layer B (layer A 0.129 ns); a wrong LAYER_SELECT costs about 7 ns; layer B puts 576 of 16,384 pulses on phases 0 and 63 against 464 for the reference (not met, known issue 28) | `runs/two_layers_top.md`, `runs/model_two_layers.md`, `runs/model_layer_b_edges.md` |
| Host program | `petctl` (`host/`) passes `host_program` in both simulators (library, commit, counters, trace dump checked against the model and the link receiver) after its resynchronization at open, with 10.5 sync periods of margin before its first pulse; `trace dump` reads every written entry in one command; 76 unit tests with planted bad answers and cut commands; the board transport has not been run | commits cd80661, afda471 and 8662a8d, `runs/host_program.md`, `runs/host_timeout.md` |
| Command time-out and CORE_RESET_COUNT | first WR# low of a TIMED_OUT trailer 260 to 261 edges after the last byte (window 256 to 264) at COMMAND_TIMEOUT = 256, with and without random refusals in both directions, and during a queued write; one cut at 2^24; `host_resync` matches the model in both CI pairs; CORE_RESET_COUNT through core and sup resets and held at 0xFFFFFFFF over five more resets | `runs/host_timeout.md`, `runs/core_reset_saturation.md`, `make test` |
| Handshake bus at a destination reset | every arrival edge from 6 before to 4 after a reset of 2, 3, 5 or 17 edges, 8 runs; three planted bus faults caught; every replayed segment length decided in the register-map scenarios | commit 21ca451, `runs/reset_drops.md` |
| Time resolution (model only) | 0.070 ns RMS and 0.006 ns mean error at 200 counts without noise; 0.129 ns RMS at 1,000 counts with 3 counts of noise | `runs/model_time_resolution.md` |
| Speed-bridge protocol model | 21,082,832 states without an error; liveness with up to two losses or resets | commit da587bc, `runs/protocol_model.md` |
| Planted faults | 24 active rows of `tests/mutation/faults.tsv`, every one caught, among them rows in `reset_cell`, `cdc_gray_fifo`, the settings and library commits, the handshake launch and the answer qualifier; each row's check stops at its first failure | `tests/mutation/faults.rst`, CI steps `plant-*` and `mutation` |
| Model tests | 143 specification-based tests pass and 2 are expected failures (layer B phases 0 and 63, known issue 28) | `make test` |
| Board interface budgets | ADC lanes, event link output, clock inputs, USB, SPI and sync in `doc/pinout.rst` Section 5, assumed figures marked [A] | commits e853d0f, fbe9f08 and 5a834ce |
| Hand-off documents | index, release note, silicon hand-off, board user guide, floorplan, pin and bank plan, clock plan | `doc/handoff.rst` |

### Since release 1.3: the sample window

The sample window (Specification, Section 14) and the host program's model
check are on main and not yet released; release 1.4 needs a `make full`
from a clean clone.  The table below gives what is met and open for them,
with the run that each figure comes from.

| Item | Result | Source |
|------|--------|--------|
| Snapshot and playback RTL | `sample_window` between the speed bridge and the chip, 16 memories of 1,024 x 24 in 32 DP16KD, two-step commit of every write, bridge hand-over through `bridge_empty`; unit benches 157 of 157 in both cell sets, with the real speed bridge for the hand-over | commit e651c63, CI step `unit-window` |
| Whole design | every clock and hold met on four seeds, TXE#, crossings and region checks pass; lowest core 77.13 MHz (84.81 at release 1.3), cap_l 142.82, cap_r 141.02, sys 95.08, link 163.45, host 100.37, sup 78.04 MHz; 39,154 TRELLIS_COMB, 159 DP16KD | implementation run of e651c63, the final window RTL (`runs/impl_e651c63.md`); the run of 1e477da gave 74.60 MHz (`runs/impl_1e477da.md`) |
| Window answer path, 71 MHz | the window with reg_port's answer register out of context at 106.38 to 111.83 MHz on three seeds | commits 239be52 and 7cdff35, `runs/ooc_timing.md` |
| Reset-domain crossings | the window's staging and commit registers listed as two-step rows and found in the netlist, 0 findings | commit 7cdff35 (by hand), CI step `rdc-check` |
| Protocol model with the window | no error with every rule on in bounded window runs; six hand-over rules each give an error when off, four are shown not needed | `runs/protocol_model.md` (known issue 38) |
| Host model check | `petctl window check`, `play` and `save` with `petmodel process --segment --rejects` and `check --played`; 105 host unit tests, 19 of the new ones on planted bad input | CI steps `host-tests` and `model-selftest` |
| Scenarios at the pins | snapshot check at the rated load and its failure with the post depth cut short, refused reads and the first read after completion, each domain reset during a snapshot and during playback, playback between recorded segments with the counts identity, the hand-over after CONTROL = 0 and after core resets, whole-window write and read at 1.000 and 0.999 bytes per host cycle | `runs/window_scenarios.md`, CI steps `*window*` and `*play*` |
| Planted faults | F044 to F055 drawn in the window and the changed bridge lines, every one caught | `tests/mutation/faults.rst` |
| Board | no board run | known issue 38 |

### Since release 1.3: capture bit clock check and status crossing

A stopped ADC bit clock is now a frame-lock loss (Specification, Section
3.8), and CAPTURE_A and CAPTURE_B cross to core as whole words (Section
3.9).  Both are on main and not released.  The table below gives what is
met and open, with the run that each figure comes from.

| Item | Result | Source |
|------|--------|--------|
| Whole design | every clock met on seeds 1 to 4 with no hold violation, every routed crossing within its bound, TXE# check, edge clock sites and regions pass (no repair move); lowest of the four seeds: core 69.16 MHz (seed 4, the register-bus read into a window memory, known issues 2 and 38), cap_l 142.80, cap_r 145.12, sys 104.42, link 150.65, host 104.08, sup 82.00 MHz; 39,474 TRELLIS_COMB, 30,661 FF, 159 DP16KD, 68 MULT18X18D | implementation run of 6d4836b, the final RTL (`runs/impl_6d4836b.md`) |
| Reset-domain crossings | 0 findings over 9,857 crossing endpoints of the netlist of 6d4836b | `flow/rdc_check.sh` on the run's netlist, CI step `rdc-check` |
| Out of context, a third above each clock | capture_status_cdc 301.39 / 403.71 MHz (160 / 71), capture_clock_check 264.97 MHz (34), capture_core with its clock toggle 183.45 / 199.20 MHz (160 / 107) | `runs/ooc_timing.md` |
| Bit clock check | 553 stops over every cycle of the 1 us window: frame lock to supervision and the range flag fall at most 1.26 us after the last edge (2.5 us allowed), return within 2.01 us of a restart; clocks 15 % and 30 % off rate out of range; three plants caught | unit test `clock_check`, `runs/status_cdc.md` |
| Status crossing | whole 16-bit words under a synchronizer model that resolves each bit near an edge at random: 0 errors in five runs of 50,000 to 100,000 reads; the per-bit crossing it replaced tears words (0x7F to 0x80 read as 0x39), and a reset-view plant and the first two-path form are caught; a word taken just before a clock stop does not cross (listed miss `unit-status_cdc-stopped`, known issue 39) | unit test `status_cdc`, `runs/status_cdc.md` |
| Stopped bit clock at the pins | ADC B's bit clock, frame lane and data stopped for 30 us while recording and then for good: capture reset 0.85 and 0.94 us after the last edge, STATUS bit 3 and CAPTURE_B bits 7:0 clear, FLAGS FRAME_LOSS_B, FRAME_LOSS_COUNT B one higher each time, one retraining (CAPTURE_B 0x27C) and recording again, the next marker with FRAME_LOSS and DROPPED, 101 records equal to the model; the same scenario fails at 60be185 (no capture reset, STATUS 0x23F, CAPTURE_B 0x17C, FRAME_LOSS_COUNT 0); the worst phase of the 2.5 us bound was not reached and ADC A was not stopped | scenario `bitclock_stop` in Verilator and Icarus (behavioral) and Verilator (FPGA), CI step `verilator-behav-bitclock_stop`, four monitor plants in `make full`; `runs/bitclock_stop.md` |
| Board | no board run | known issue 39 |

## Known issues

Each item is given in full, with its figures and runs, in the section of
the same number of `doc/known_issues.rst`.

1. Hold is checked only by nextpnr-ecp5's own analysis after routing, not
   by the vendor's timing tools.
2. The core clock is limited by the register bus read through the slave
   decode (mostly routing); capture regions raised the lowest capture
   figure to 136.31 MHz on one netlist, and a `reg_port` region is not
   kept because nextpnr left cells outside it.
3. Capture and the supervision row are larger than the requirement's LUT
   estimates; the estimates were not used to cut the design.
4. The arc of the alignment cut rests on model and routed delays, not on a
   board measurement.
5. nextpnr places the edge clock cells by its packer, whatever the LPF says;
   `flow/io_cells_check.py` fails every pack with a cell off its site.
6. The board interface budgets rest on data sheet figures marked [A] in
   `doc/pinout.rst`; none was measured on a board.  The TXE# path budget
   takes the clock-tree insertion from the input register hold time,
   because nextpnr routes the primary clock without delay.
7. The output-queue reject rule and event expiry are not in the model;
   `check --counts` accounts for their records with the counters.
8. Domain resets are checked at every port in every cycle; a few bounds of
   the port monitor are reached only in `make full` or only at one end,
   and 8 of the 13 register-queue plants change the monitor's own copy.
9. `full_rated` drives 275,000 pulses per second per channel to admit
   252,570 events, because pulses on disarmed channels give none.
10. Line coverage counts the top-level scenarios and the host unit
    testbench only, because Icarus records no coverage.
11. With 3 counts of noise the fine time at 200 counts has a bias of up to
    0.51 ns per phase bin; pulses above 3,695 counts clip and come early.
12. A RESET_DROPS request taken at the release edge of a destination reset
    is delivered after it; metastability near that edge is not simulated.
13. SIWU# is checked at every host edge; the status LEDs only in `smoke`
    and `disturbances`.
14. The power-on reset counter relies on the flop values loaded at
    configuration.
15. The speed-bridge liveness runs are limited to two losses or resets.
16. In holdover, a noise pulse within the error bound of a multiple of P
    would be loaded.
17. Some testbench random draws differ between Icarus and Verilator, so a
    scenario differs by a few nanoseconds between the two.
18. Slots 0 and 1 are blank from power-up only; `layers_reset` makes its
    PLL_CORE unlock with an oscillator step and needs `--cut-frames`.
19. Planted faults whose lines move must be redrawn; capture rows run a
    short capture set, no row lies in top-level-only files, and none can
    be drawn in the TXE# check.
20. Markers are lost, and counted, only in `full_link_hold`.
21. A link reset can abort a frame before its /S/ reaches the pins; the
    checker passes over such records only within RECORDS_ABORTED.
22. `make test` met the twenty minutes aimed at alone on the machine at
    ebbf792 (16.7 minutes, 217 CPU-minutes); the machine's speed varies by
    up to a fifth between runs, and beside other work it takes far longer.
    At 8c5e3b5, with the sample window and the capture clock check, it
    took 19.3 minutes and 192 CPU-minutes alone, with under a minute in
    hand (`runs/ci_time.md`).
23. The netlist run has no pad delays and checks neither capture stamps nor
    resets, and it runs outside CI (97 minutes in the release run of
    ebbf792).
24. Register-map scenarios decide every segment length, but a segment cut
    by a core reset after its marker is not logged and fails the run.
25. The sync input window rests on data sheet input register figures [A];
    a pulse outside it is always lost in simulation.
26. BL of ACT entries is checked against the model within L + 1 samples;
    engines busy and cycle counts only against the design's own inputs.
27. Written values are checked against their register's range, not against
    state-dependent refusals; library loads while recording go by the log.
28. Layer B puts more pulses on phases 0 and 63 than the reference (an
    expected failure); offsets, a refit at m -/+ 1 and a three-sample peak
    sum were tried in the model and none meets it at every point; quality
    drifts from the residual by up to 125 at 3,695 counts.
29. The host program's board transport has not been run on a board; its
    resynchronization ran in simulation only, and no wrapped trace was read
    through it at the top level.
30. The user guide's board figures are assumptions; a PLL_CORE unlock
    leaves no sticky flag, only a step of CORE_RESET_COUNT.
31. For a frame-lane offset outside -1.54 to 2.63 ns the capture write phase
    moves by 2 UI; the eye sweep runs in `make full` only.
32. The static placer can leave a constrained cell outside its region;
    `flow/regions_fix.py` moves an escaped M-input flop back in before
    routing (seed 1 of 26b6589), and any other escape stops the run.
33. A byte that comes after the command time-out starts a new command; a
    TXE# refusal can move the trailer's first byte past the window; the
    clearing write of CORE_RESET_COUNT in the cycle of an increment is
    tested at unit level only, with a one-cycle reset the chip never gives.
34. The gray FIFO cell's model has 4 slots and assumes a metastable bit
    settles before its next sample; a second reset within a flush shorter
    than about four peer edges breaks the cell (a cell unit test shows it at
    the link crossing's clocks, and shows no short write-side case), and
    only a test of the shortest domain reset (15 sup cycles) rules it out;
    the link crossing can publish a mixed symbol at an asynchronous core
    reset, which the aborted frame's CRC rejects.
35. The supervision fix for a pulse report in flight at a forced sys reset
    is tested in CI for forced sys resets only, at three oscillator
    offsets.
36. The reset-domain crossing check looks at one clock edge and at names
    that synthesis partly drops; zero-delay simulation shows no partial
    update, so the netlist check is the only test of one.
37. A forced link reset cut a frame at the pins that core counted as sent;
    the /T/ now leaves the crossing one link edge later.  Whether the
    silicon ODDRX2F's RST clears the word it is sending is not modelled,
    and an asynchronous link reset in half a link cycle can still count a
    whole frame as aborted.
38. The sample window and the host's model check have not run on a board;
    the check trusts the model configuration for the library, places
    rejects from the trace by order and fails when that is not unique; the
    protocol model holds the window in bounded runs only; the window's mode
    decode was the worst core path of one seed in the implementation run of
    1e477da (74.60 MHz); at e651c63 the lowest core figure is 77.13 MHz.
39. A status word taken less than one handshake loop before a capture
    side's bit clock stops does not cross, and CAPTURE_A or CAPTURE_B shows
    the word before it until the capture reset, up to about 2.7 us (listed
    miss ``unit-status_cdc-stopped``); the status unit's synchronizer model
    does not delay the held bus; a clock 5 % to 15 % off rate flips in and
    out of range; the silicon ADC interface must clear the frame-lock
    inputs itself; no board run.
40. In the top-level testbench's netlist build, five events compiled out
    of the handler set ADC B's drift instead without a message, and no run
    checks that every event of its file was raised.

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
| `protocol`    | Murphi models of the speed-bridge and register queue protocols |
| `constraints` | board pin and clock constraints                                |
| `flow`        | file lists, synthesis, place-and-route and check scripts      |
| `tests`       | model tests and test inputs (`tests/cases`)                    |
| `host`        | host program `petctl` and its unit tests                       |

## Tools

The flow uses Yosys 0.69, nextpnr-ecp5 0.11.1 with ecppack, Icarus Verilog 13,
Verilator 5.046, g++ and Python 3.11 with pytest.  The host program needs
pyftdi on the board only; CI runs it through the testbench without it.

## Test

The test command is

    make test

It runs, in parallel, the checks of the flow scripts and of the chip rules,
the testbench checks against planted faults, a Verilator lint of the whole
design, the model build and its tests, every unit testbench, the Murphi
models of the register queues and the gray FIFO cell with their mutants, the
top-level testbench on short segments, the four-state run and its planted
X, the self-test of the coverage check, synthesis of the whole design, the
reset-domain crossing check of its netlist and that check's self-test, a
pack-only nextpnr run with the board constraints, and one step per planted
fault.  Each top-level scenario runs in one simulator and cell pair, chosen
by what it needs (`runs/ci_time.md`): every scenario with resets, library
writes in traffic or trace reads uses the behavioral cells, whose unknown
SRAM words reach the checks (X in Icarus, a poison word in Verilator), and
`smoke` runs in all four pairs.  `make full` runs every scenario in both
of its pairs.  Each step logs to `build/ci/NAME.log`, and
the last line reads `N passed, N failed`.  A step that cannot run counts as
failed.

## Top-level scenarios

Each folder of `tests/cases/top` is one scenario of the top-level testbench
(`tb/tb_top.v`), run by `flow/top_sim.sh run SIMULATOR SET NAME`.  The file
`scenario` holds the keys below, one per line.

| Key            | Value                                                           |
|----------------|-----------------------------------------------------------------|
| `stimulus`     | arguments of `petmodel stimulus`                                |
| `host`         | command script of the USB host model                            |
| `generator`    | script that writes the command script from the scenario folder, |
|                | in place of `host` (`flow/regmap_script.py`); its `sections`    |
|                | file lists the parts of the script in order.                    |
|                | `flow/expand_script.py` copies `host.in` with each block from   |
|                | `repeat N` to `end` written N times                             |
| `config`       | configuration file of `petmodel check`, one `config` line per  |
|                | identifier the script commits                                   |
| `events`       | board events, each raised by an `event N` line of the script   |
| `check`        | further options of `petmodel check` (`--cut-frames`)            |
| `tb`           | testbench settings (`+sync_log2p`, `+sync_start`,               |
|                | `+sync_delay`, `+sync_outside`, `+osc_ppm`, `+tpd_a`, `+tpd_b`, |
|                | `+drift_a`, `+drift_b`, `+timeout_us`, `+pattern_min`,          |
|                | `+spi_expect`, ...)                                             |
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
| `seg_lengths`  | segment lengths the run must check, each `LENGTH=N`: the        |
|                | testbench logs every replayed segment whose length equals the   |
|                | SEG_LENGTH written before its open (`+segment_log`),            |
|                | `petmodel check` takes the lengths from that log (`--lengths`), |
|                | and at least N segments of LENGTH samples must match the model  |
|                | (`flow/length_check.py`)                                        |
| `program`      | arguments of `python3 -m petctl` after its transport options;   |
|                | the host program runs beside the simulator on the named pipes   |
|                | of the script's `pipe` command, its transcript goes to          |
|                | `flow/scenario_check.py` in place of the host script, and the   |
|                | run fails when it exits non-zero, passes                        |
|                | `TOP_SIM_PROGRAM_LIMIT` (1,800 s) or outlives the simulation    |
| `program_limit`| time-out of the host program in seconds when                    |
|                | `TOP_SIM_PROGRAM_LIMIT` is not set (1,800 s)                    |
| `program_fails`| text of the failure that the program must stop on: the run      |
|                | fails unless the program exits with status 1 and its            |
|                | `petctl: FAIL` line holds the text (a bad input planted for the |
|                | program's own check)                                            |
| `layers`       | options of `flow/layer_check.py` (`--after-reset N`,            |
|                | `--both-layers`, `--min-records N`): layer bit, zero            |
|                | amplitudes, layer offsets, and best phase and time error per    |
|                | layer and shape pairing                                         |
| `rated`        | `yes`: `flow/rated_report.py` reports the rated-load figures    |
|                | and its checks must hold                                        |
| `segment`      | `NAME FIRST COUNT OPTIONS`: samples FIRST to FIRST + COUNT - 1  |
|                | of `petmodel stimulus OPTIONS`, written to the run folder as    |
|                | the segment file NAME for the sample window                     |
| `played`       | played list of `petmodel check --played`, copied to the run     |
|                | folder; the testbench logs every played segment, and the two    |
|                | must name the same times                                        |
| `snapshots`    | number of `log snapshot NAME` blocks of the host script; every  |
|                | window word read in a block must hold the stimulus samples at   |
|                | the block's SNAPSHOT_TIME (`flow/snapshot_check.py`)            |

The testbench logs every `library` command answered OK against the first
marker sample that reaches the core after its trailer.  Loads before the
first marker of the run must be exactly the `library` lines of the
configuration file (the last load per slot), and later loads go to
`loads.txt` in the run folder and to `petmodel check --loads`, so each load
reaches the checker once.  The netlist run logs no loads.

A run passes when the host script has no failure, every link bit is
defined, every capture stamp names the sample the ADC took (or the test
pattern it sent in its place), the sync monitor (`tb/sync_monitor.v`)
finds every counter load at the specified latency after its pulse at the
pin and every checked pulse on a multiple of P, the sync input register
reports a setup or hold violation for every pulse outside its window and
for no other (exactly `+sync_outside` such pulses), and `petmodel check`
finds the link stream equal to the model.  A scenario with the `counts` key also needs every
accounting identity of `petmodel check --counts` to hold and MARKERS_LOST at
least `min_lost`, and every counter named by `counters` must have its
expected value.  With `seg_lengths`, a replayed segment that the testbench
cannot confirm against SEG_LENGTH fails the run.  With `segment` and
`played`, the window monitor (`tb/window_monitor.v`) requires every played
sample to be the file's sample of its index, one per core cycle except where
a window read or seg_ready low delays it, and every playback to start with
no bridge segment at the port and none pending in the recorder.  With
`counts` as well, every span must equal the model exactly, never as a subset
of its records.  With the `trace` key, every trace dump must also agree
with the link items, with the model's request masks and, in the RTL runs,
entry for entry with the trace capture inputs that `tb/trace_probe.v`
logs.  The SPI monitor (`tb/spi_monitor.v`) stops the run on a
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
`NETLIST` and says so in its log.  In the release run of 6fe5103 the
Icarus build of the netlist took 59 minutes and `netlist_smoke` 73 minutes
on a loaded machine; in the release run of ebbf792, 23 and 74 minutes.

## Implementation

The targets below run outside CI.

| Target          | Work                                                                 |
|-----------------|----------------------------------------------------------------------|
| `make pnr`      | synthesis and one place-and-route run with the board constraints     |
| `make full`     | place and route on four seeds side by side with the capture regions, |
|                 | Fmax per clock, hold, crossing, edge clock site and region checks,   |
|                 | worst paths, utilization per unit against the estimates, a placement |
|                 | picture by unit, bitstreams, full-length runs in both simulators,    |
|                 | the port monitor plants of `tests/cases/plants`, the capture eye     |
|                 | sweep, the four-state run, line coverage and the netlist smoke test  |
| `make coverage` | line coverage of the RTL, about 40 minutes                           |
| `make netlist`  | synthesis, netlist build and `netlist_smoke` on the netlist          |
| `make model`    | model checking of the speed-bridge and register queue protocols      |
| `make ioring`   | I/O ring runs in `flow/ioring`                                       |

Build products go to `build/`.
