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
| Whole design on LFE5U-85F-8BG381 | synthesized, placed, routed and packed with the board LPF, whose edge clock cells are located on their sites, on seeds 1 to 4 (1 is the committed seed of `make pnr`), no allow-fail or allow-unconstrained option; every clock met and no hold violation on all four, every edge clock cell on its LPF site, a bitstream from each | commit 8930765 (`make full` from a clean clone, `runs/full_8930765.md`; seed 2's hold report read again by the script of b266248), and 6c81bdc before it; the RTL is that of b993655 (`runs/pnr_b993655.md`) |
| Core clock, 53.33 MHz | 92.87, 75.67, 78.08 and 72.16 MHz on seeds 1 to 4 (seed 4 gave 74.40 MHz at 6c81bdc with the same RTL) | commit 8930765 |
| Capture clocks, 120 MHz | cap_l 136.46, 132.77, 143.58 and 127.44 MHz, cap_r 142.82, 152.16, 145.82 and 146.41 MHz on seeds 1 to 4 | commit 8930765 |
| sys 80, link 120, host 60, sup 25 MHz | lowest of the four seeds: sys 97.23, link 170.71, host 181.52, sup 84.72 MHz | commit 8930765 |
| Hold | no hold violation after routing on any seed; the check is seen to fail on a fabric-clock probe (`flow/hold_check.sh`, CI step `hold-selftest`) | commit 8930765 (seed 2 read by the script of b266248), and 6c81bdc, b993655, 55763d3 and 17ee54e before it |
| Utilization | 35,709 TRELLIS_COMB, 27,757 FF, 127 DP16KD, 66 MULT18X18D, 2 PLL (estimates 49,300 LUT4, 140 EBR, 88 MULT18); per unit in `runs/pnr_b993655.md` | commits b993655, 6c81bdc and 8930765, the same |
| Routed clock crossings | every reported clock pair within its bound on all four seeds (`flow/cdc_report.py`) | commit 8930765, and 6c81bdc, b993655 and 55763d3 before it |
| I/O ring alone | routes with every primitive on the chosen pins, all clocks met, IOLOGIC registers and edge clocks where the clock plan puts them; the edge clock cells on their LPF sites after packing | `runs/ioring.md` (runs 8 and 9) |
| Out-of-context Fmax, a third above each clock | chip_core 106.95 MHz (71); link_tx 114.57 / 204.71 MHz (71 / 160); capture 169.69 / 193.05 MHz (160 / 107); speed bridge 164.45 / 135.45 MHz (107 / 71); timebase 129.68 MHz (107); host bridge 227.74 MHz (80); supervisor 88.17 MHz (34) | commit 55763d3 (the RTL of b993655), `runs/ooc_timing.md` |
| Top-level testbench at the pins | every scenario of `tests/cases/top` except `full_*` and `netlist_*` (smoke, same_pulse, config_change, disturbances, losses, usb_corner, adc_config, trace_conditions, trace_reject_reset, reset_host, reset_host_command, reset_core, reset_sys_arm, link_hold, regmap, regmap_reset, regmap_timed, sync_latency) matches the model record for record in Icarus with the FPGA set and in Verilator with the behavioral set | `.ci/run` (`make test`) on clean clones with an empty HOME: 68 passed, 0 failed in 20.2 minutes and 272 CPU-minutes at deae827 and in 18.5 minutes and 259 CPU-minutes at 12882ed, each alone on the machine (`runs/ci_timesteps.md`) |
| Full-length runs | every `full_*` scenario (`full_rated`, `full_link_hold`, `full_trace_wrap`, `full_trace_middle`, `full_reset_each_short`, `full_reset_each_long`, `full_reset_sup`, `full_reset_long_cap_r`, `full_reset_long_sup`) passes in Verilator (behavioral set) and all but `full_reset_each_long` in Icarus (FPGA set) in one `make full`; that scenario failed on a fault of the port monitor, which was fixed, and then passed in Icarus alone; `full_link_hold` holds the link for 3,200 us twice | commit 8930765 (`make full`, `runs/full_8930765.md`), the Icarus `full_reset_each_long` at 26e79e2; 6c81bdc before it (`runs/full_6c81bdc.md`) |
| Rated load | 106 segments of 2,048 samples, 252,939 admitted events per second per channel, 0 rejects, 0 overruns, 0 drops, link FIFO high-water 4 of 1,024, backlog high-water 20 of 48, engines 80.8 % busy, link payload 174.0 Mb/s against 171 | `full_rated` in Verilator and Icarus, the same at 8930765, 6c81bdc, 55763d3 and ab4b0af |
| Time resolution (model only) | 0.070 ns RMS and 0.006 ns mean error at 200 counts without noise (0.326 and -0.268 ns before the delayed baseline); 0.129 ns RMS at 1,000 counts with 3 counts of noise | `runs/model_time_resolution.md` |
| Speed-bridge protocol model | 21,082,832 states without an error; liveness with up to two losses or resets | commit da587bc, `runs/protocol_model.md` |
| Line coverage of `rtl/chip`, `rtl/proto`, `rtl/common` | 98.2 % (3,003 of 3,059 lines) over every non-`full_*` scenario of that commit in Verilator and the host unit testbench; limit 90 % | `make coverage` from a clean clone of 79ecbaf (`runs/full_8930765.md`); 98.1 % at 6c81bdc |
| Four-state run | no unknown value on 148 control probes after each reset in the first 60 us of smoke in Icarus; the planted X is found | `make test` (steps `fourstate`, `fourstate-selftest`) |
| Netlist smoke test | `netlist_smoke` passes on the synthesized netlist (55,975 cells) in Icarus with the yosys logic models and the project's cell models, which pass 13,980 checks against their reference: 35 segments and 42 records equal to the model, 216,631 link bits, none undefined (known issue 23) | commit 8930765 (the RTL of b993655), `make full`, `runs/full_8930765.md` |
| Planted faults | 16 active rows of `tests/mutation/faults.tsv`, with rows in the flow, the LPF, trace capture, the SPI path and the capture unit; every one caught; the step took 456 s with three runs side by side on the shared machine | commit 8c55121, `make test` (step `mutation`), `tests/mutation/faults.rst` |
| Model tests | 121 specification-based tests and the model self-test pass | `make test` |

## Known issues

1. Hold is checked only by nextpnr-ecp5's own analysis after routing
   (`flow/hold_check.sh`), with its clock-tree delays; it has not been
   compared with the vendor's timing tools, which are out of scope.
2. The core clock is limited by the register bus read from `reg_port`'s
   address through the slave decode (about 11 to 15 ns of routing), and the
   capture clocks by the training state logic (about ten LUT levels).  The
   lowest capture figure of the routed seeds is cap_l at 124.4 MHz (seed 4
   of 4cc242f), 3.7 % above its clock; at 8930765 it is cap_l at 127.44
   MHz (seed 4), where 6c81bdc gave 140.75 MHz on the same seed with the
   same RTL and constraints.  The cause of that difference was not found.
3. ADC capture takes 6,444 LUT4 for both sides against the estimate of
   2,400, and the sync, clock monitor and registers row 12,255 against
   2,500, of which 7,809 are the core's counters and register block, which
   the unit table attributes to that row.  The estimates are the
   requirement's and were not used to cut the design.  The per-unit counts
   come from a second synthesis with the hierarchy kept, and the unit
   colours of the placement picture are assigned partly through nets.
4. The arc of the alignment cut rests on the simulation models' delays and
   the routed crossing delays; it has not been measured on a board.
5. The edge clock cells (ECLKBRIDGECS, ECLKSYNCB, CLKDIVF) are not placed
   by a constraint that nextpnr acts on.  Three ways were tried on the I/O
   ring with nextpnr-ecp5 0.11.1: BEL attributes in the netlist (run 7 of
   `runs/ioring.md`), LOCATE statements in the LPF (run 9), and the order in
   which the packer meets the cells (run 1).  The packer overwrites the
   first two and places the cells by the bridge side and its packing order.
   The board LPF now locates all eight cells, and `flow/io_cells_check.py`
   fails every pack (CI step `pack`, commit 5cc9704) in which a cell is off
   its LPF site.  Only the link clock depends on the packing order, and the
   other order stops the pack, so a netlist change cannot move an edge clock
   unseen.
6. The USB FIFO and SPI budgets and the on-chip LVDS termination rest on
   data sheet figures marked [A] in `doc/pinout.rst`, which could not be
   confirmed against the data sheets here; nothing has been measured on a
   board.  The FPGA sends at most one USB byte every three host cycles
   (20 MB/s), because with the strobes registered in their I/O cells an
   earlier strobe could deliver a byte after one that the bridge refused.
7. Two core rules are not in the bit-exact model because they depend on
   timing: requests are rejected while the event builder's output queue is
   full, and an event whose window expires before its grant is dropped and
   counted (OVERRUN_COUNT).  A stop of more than about 34,000 samples also
   loses markers, counted in MARKERS_LOST.  `petmodel check --counts`
   accounts for those records and markers with the counters, but compares
   the records of the affected segments only as an ordered subset of the
   model's, so admission decisions there are unchecked.  That no record is
   dropped with a lost marker rests on an argument, checked only through
   the REQUEST_COUNT identity.
8. The `reset_*` scenarios reset each domain alone at the pins in
   mid-traffic, short and long: capture A, capture B and link for 2
   cycles, 64 sup cycles and 2,400 cycles (`full_reset_long_cap_r` for the
   long capture B reset), core for 2 to 2,000 cycles, host for 2 and 300
   cycles and at five points inside a command (`reset_host_command`), and
   sup for 2 and 500 oscillator cycles (`full_reset_long_sup`).  A sys
   reset is applied only through RESET_CONTROL, because the specification
   enters it only by the mask handshake.  `tb/tb_reset_ports.v` checks in
   every cycle that the port behind a sys, link or capture reset takes no
   transfer while it is on, that the sys CONTROL bus takes the transfer
   waiting at the release at the first sys edge, and that the value it
   takes equals the core register.  `reset_sys_arm` holds a sys reset past
   the supervisor's release until the host's SYNC_ARM request rises, so
   that reset is longer than the supervisor makes it, and requires the arm
   at the second sys edge, the earliest for a RESET_DROPS bus.  The
   monitor counts every release and first transfer and reports each
   release that ends otherwise (Specification, Section 10.2).  A sys
   release without a CONTROL transfer in 4,096 sys cycles fails unless
   core was in reset, and a link release fails when core wrote after the
   flush and nothing was read.  The first link read must fall on edge 23
   or later, 7 to 9 link edges after core's first write, and by edge 33
   when a frame waited as the flush ended.  This bound is derived from the
   RTL; the CI scenarios reach only its lower end (edge 23 after the long
   link resets of `losses` and `link_hold`), and the later edges of short
   resets appear only in `full_reset_each_short`.  Every check of the
   monitor is seen to fail on a planted fault
   (`runs/port_monitor_plants.md`).  Ten fail in the CI step
   `tb-selftest` in runs from power-up, one of them after a two-cycle
   link reset, and each such run must show no other failure.  The checks
   of the first link read after core's write need frames waiting in core,
   so they fail in `make full` only (`flow/plants.sh`, steps
   `full-plants-icarus-fpga` and `full-plants-verilator-behav`), in the
   scenarios of `tests/cases/plants`, which take about four minutes each in
   Icarus.  These are the lower bound, both sides of the 7-to-9-edge
   window, edge 33, the 4,096-cycle window and the overdue read at the end
   of a run.  The lower-bound plant reads at edge 22, so it needs core's
   first write at edge 15 or earlier, and it takes whichever of a 300- and
   a 301-cycle link reset gives that write in its simulator.  The count of releases is failed
   by changing the monitor's own count, because no design fault reaches
   it.  The count of symbols that the crossing accepts in a link reset
   starts again whenever the crossing is ready during the flush, so a
   crossing that stays ready through the flush is not caught by that
   check.  A capture release is watched until its next reset or the end of
   the run and only reported, and the first alignment FIFO write after a
   retraining is not compared with an earliest cycle. The register access
   after a capture or link release goes to a core register, because no
   register lies behind those resets.  A host reset can move one USB byte
   at its first edge, because the strobe registers of the pins have no
   reset; the byte is discarded with the cut command (interface
   specification, Host reset).  The core side of the link crossing accepts
   up to three symbols after a link reset starts, which the flush
   discards.
9. `full_rated` drives 275,000 pulses per second per channel, because a
   pulse that lands on a disarmed channel gives no event; 252,939 events
   per second per channel were admitted.  The link carried symbols inside
   frames 74 % of the time, against the 54 % of Section 12 for full frames,
   because frames held about 1.4 records.
10. Line coverage counts the top-level scenarios and the host unit
    testbench, because the other unit testbenches run in Icarus, which
    records no coverage.
11. With 3 counts of noise the model's fine time at 200 counts keeps an
    S-shaped bias over the fine phase of up to 0.51 ns per phase bin (mean
    0.018 ns).  A pulse above 3,695 counts on a baseline of 400 clips at
    4,095 and its fine time comes out 2.8 ns early on average.
12. A handshake bus built with RESET_DROPS still delivers a request that
    reaches its destination only in the last two cycles of the destination's
    reset.  The source may sample `src_reset` metastably when a destination
    reset races the acknowledge; both values are then true.
13. The USB SIWU# output is checked high at the pin at every host clock
    edge of every scenario (`tb/siwu_monitor.v`), and a planted low cycle
    fails in the CI step `tb-selftest`.  The status LEDs are checked at
    the pins only in `smoke` (time valid, recording, link sending) and
    `disturbances` (any sticky flag, set and cleared).
14. The power-on reset comes from a counter that relies on the flop values
    loaded at configuration.
15. The speed-bridge liveness runs are limited to two losses or resets; no
    pipeline model was written, because every ownership decision is taken
    and applied on one clock edge.
16. In holdover, a noise pulse that falls within the error bound of a
    multiple of P would be loaded.
17. The lane skews come from the testbench's own generator and are the
    same in both simulators, each -1, -1/2, 0, 1/2 or 1 times `+lane_skew`
    (0.2 ns by default), so that lanes share time steps
    (`runs/ci_timesteps.md`).  The USB host model's hold-off, the ADC
    frame errors and the random bit of an IDDRX2F setup or hold violation
    use `$random(seed)`, which gives other numbers in Verilator than in
    Icarus, and a run of one scenario still differs between the two
    simulators by a few nanoseconds (a link reset of the plant scenarios
    starts 13 ns apart).
18. The reset configuration's library slots (0 and 1) read as zero after a
    core reset until written; no core unit case reproduces the undefined read
    that the `disturbances` scenario found, only that scenario covers it.
19. Each planted fault whose line moves must be redrawn
    (`tests/mutation/draw.py --redraw`), committed and run again.  Capture
    rows run a short set of three capture simulations
    (`tb/unit/capture/run.sh short`), so a capture fault that only the
    drift, relock or other sweep tests would show is not caught in the
    step.  No row lies in files that only the top level reaches
    (`pet_chip.v`, `pet_proto_top.v`, `cdc_sync2.v`, `usb_io.v`), because a
    top-level row and its unchanged copy would add about 480 s to the step,
    or in the crossing bounds table, which is read only on routed designs.
    The guard at 24 queued groups is reached only in the core case
    `marker_loss`, and a change of its level is caught only by the
    testbench's probe on the guard, because the output queue rule rejects
    the same requests at the ports.
20. Markers are lost, and MARKERS_LOST counts them, only in
    `full_link_hold`, which holds the link in reset for 3,200 us (256,000
    ADC sample periods) and then refuses link FIFO writes for 3,200 us.
    Its segments of 64 samples open every 160 samples, so the core
    replayed 102,400 samples in each hold and lost 604 and 1,481 markers
    (`runs/link_hold_1705765.md`).  That split comes from the received
    marker times, not from a counter.  The CI scenario `link_hold` holds
    the link for 100 and 300 us, which rejects and counts records but
    loses no marker.
21. A link reset can abort a frame whose /S/ has not reached the pins,
    because the framer works ahead of the wire (Section 7.5).  The checker
    passes over such records only at a break in the stream and only within
    RECORDS_ABORTED (`--aborted`, Section 13.4.1), and only
    `full_reset_each_long` gives it that count; `losses`,
    `full_reset_each_short` and `full_reset_sup` would report such a record
    as missing.  A reset that cuts a frame on the wire is taken as a cut
    frame also where the symbol grid survives it (commit 3b61d09); before,
    such a frame was discarded as a link error, which failed the Icarus run
    of `full_reset_each_short` in `make full` of 4cc242f and 55763d3.
22. Most top-level scenarios need 400 to 800 us of simulated time.  The
    longest CI scenarios, `losses` (1,290 us) and `link_hold` (1,040 us),
    spend most of theirs in five capture retrainings and in the link
    holds.  Four changes shortened `make test`: Verilator builds at -O3
    (6a160cb), the first sync pulse of six scenarios moved from 512 us to
    102.4 us or just after both frame locks with the longest scenarios
    started first (`runs/ci_startup.md`, 12 to 26 % less simulated time),
    the mutation step and the testbench plant runs started right after the
    model build (c6af043), and fewer time steps in the testbench
    (`runs/ci_timesteps.md`, 301f7b1), which halved the Verilator runs.  On
    a clean clone alone on the machine, `make test` took 27.1 minutes and
    352 CPU-minutes at c6af043, 18.5 minutes and 259 CPU-minutes at
    12882ed, and 20.2 minutes and 272 CPU-minutes at deae827, whose lane
    skews take five levels in Verilator too.  Icarus now gives the longest
    steps, because its run time is
    spent in the interpreter and not in time steps, and the longest,
    `icarus-fpga-losses`, took 877 to 900 s, above the six minutes asked
    of a CI step.  The twenty minutes aimed at were met at 12882ed and
    missed by 0.2 minutes at deae827.
23. The netlist run has no pad delays, because synthesis maps the I/O
    buffers to TRELLIS_IO, whose model has none.  It checks no capture
    stamps, domain resets or sync latency, because the netlist keeps too
    few names for those probes.  Its Icarus build took 2,520 s and the
    simulation 6,477 s in `make full` of 8930765, so it runs outside CI.
24. `regmap` reads the per-channel arrays only at both ends during its
    held core reset; `regmap_reset` reads and writes every entry.
    `regmap_timed` shows counter saturation on four counters preloaded by
    `force` in the RTL runs only.  SEGMENTS_RECORDED and RECORDS_SENT
    start one below the limit, but REQUEST_COUNT[7] and FRAME_LOSS_COUNT A
    start at it, so they show holding at the limit, not counting up to it.
    `regmap_timed` ends while capture A is still retraining after its
    frame errors, and the relock is left to `disturbances` and `losses`.
    At power-up `regmap` reads only word 3 of the trace memory entries,
    because words 0 to 2 of an entry never written are unknown.
    ADC_SPI_COMMAND is left to `adc_config`, because its writes start SPI
    transfers.  A SEG_LENGTH write while recording is tested only in
    `config_change` (64 to 128 and back to 64 samples, no reset near the
    writes).  A segment that opens within 400 ns after such a write may
    take either length, because the specification gives no bound on the
    crossing to sys.  In `regmap_reset` and `regmap_timed` a segment whose
    open was not found, or that opened in a core reset, is counted as not
    confirmed but does not fail the run.
25. The sync input window (`doc/pinout.rst`, Section 5.3) rests on the
    data sheet's input register figures for a primary clock, 0 ns setup and
    2.7 ns hold [A], because figures for a register clocked through PLL_SYS
    were not at hand.  The model of the sync input register takes X on a
    violation, which Verilator turns into 0, so a pulse outside the window
    is always lost in simulation, while a device may take it a cycle early
    or late.  A pulse edge exactly on the sys edge is refused by the
    testbench, because a Verilator run with an earlier version of the model
    stopped processing events there and the cause was not found.  The check
    is set only on the sync input register in the RTL runs; the netlist run
    has neither the check nor the sync monitor.
26. Every trace dump is compared entry for entry with the trace capture
    rules applied to the inputs of `trace_capture` (request and reject
    masks, engines busy, BL, link FIFO writes, TRACE_CONTROL writes), which
    `tb/trace_probe.v` logs in every core cycle of the RTL runs.  This
    checks the trace path against the design's own state.  It cannot show
    that the engines-busy and BL inputs are right, so a wrong BL or a busy
    flag set one cycle late in `chip_core` would pass, and BL meets the
    model only through the admission decisions.  The netlist run logs no
    inputs.  A condition entry with earlier entries kept in a wrapped memory
    is tested only in `full_trace_middle`, in `make full`.  Kind 2 is tested
    only with a burst on top of the rated load (`trace_reject_reset`),
    because at the rated load alone no request is rejected.  The checker
    writes the entry of the cycle in which TRACE_CONTROL stops the trace, as
    the RTL does, which the specification does not settle.
27. `flow/scenario_check.py` checks every written value against the
    allowed values of its register (interface specification, Register map,
    and Section 6.1 for the THRESHOLD levels), and an out-of-range value
    passes only on a word whose `expect_status` is REFUSED, RESET or
    UNMAPPED.  Bits outside the fields are not checked, nor are refusals
    that depend on state (commit pending, library slot in use, SPI busy)
    or the coefficients of a `library` command.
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
the testbench checks against planted faults, a Verilator lint of the whole
design, the model build and its tests, every unit testbench, the top-level
testbench on short segments in Icarus and in Verilator with both
wrapper-cell sets, the four-state run and its planted X, the self-test of
the coverage check, synthesis of the whole design and a pack-only nextpnr
run with the board constraints.  Each step logs to `build/ci/NAME.log`, and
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
|                | file lists the parts of the script in order                     |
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
cannot confirm against SEG_LENGTH fails the run.  With the `trace` key, every trace dump must also agree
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
`NETLIST` and says so in its log.  On the shared machine the Icarus build of
the netlist took 42 minutes and `netlist_smoke` 108 minutes in `make full`
of 8930765.

## Implementation

The targets below run outside CI.

| Target          | Work                                                                 |
|-----------------|----------------------------------------------------------------------|
| `make pnr`      | synthesis and one place-and-route run with the board constraints     |
| `make full`     | place and route on four seeds side by side, Fmax per clock,          |
|                 | hold and crossing checks, worst paths, utilization per unit against  |
|                 | the estimates, a placement picture by unit, bitstreams, full-length  |
|                 | runs, the port monitor plants of `tests/cases/plants` in both        |
|                 | simulators, line coverage and the netlist smoke test                 |
| `make coverage` | line coverage of the RTL, about 40 minutes                           |
| `make netlist`  | synthesis, netlist build and `netlist_smoke` on the netlist          |
| `make model`    | model checking of the speed-bridge protocol                          |
| `make ioring`   | I/O ring runs in `flow/ioring`                                       |

Build products go to `build/`.
