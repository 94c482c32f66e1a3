# Line coverage, four-state run and netlist smoke test

The runs below were made on the tree of commit 97d8fb4 with the coverage,
four-state and netlist flows added (`flow/coverage.sh`, `flow/fourstate.sh`,
`flow/netlist_sim.sh`).

## Line coverage

Command: `make coverage` (`flow/coverage.sh run build/coverage`).  The
top-level testbench is built in Verilator 5.046 with the behavioral cell set
and `--coverage-line --x-initial-edge`, and every scenario of
`tests/cases/top` except `full_*` is run: config_change, disturbances,
losses, same_pulse, smoke and usb_corner, all of which passed.  The new
scenario netlist_smoke was added afterwards with `flow/coverage.sh case
netlist_smoke`; it passed and reached no further line.  The six scenarios
took 16 to 34 minutes each, three at a time, on the shared machine.  The host
unit testbench, the one unit testbench that runs in Verilator, is added.
The other unit testbenches run in Icarus, which records no coverage, so
they are not counted.

A line counts when `verilator_coverage --write-info` gives it a record, that
is when it lies in a procedural block, and it is covered when one record of
it has a count above zero.  Files of `rtl/chip`, `rtl/proto` and
`rtl/common` are counted; `lib`, `sim` and `tb` are not.  Seven files hold
only instances and continuous assignments and have no line points:
pet_chip, adc_capture, capture_core, capture_lane, io_ring, speed_bridge and
usb_io.

```
coverage: 2750 of 2906 lines, 94.6 %, limit 90 %: pass
```

The top-level scenarios alone reach 94.3 % (2,739 lines); smoke alone
reaches 89.6 % and fails the limit.  The files below 100 % are listed in
the table below.

| File                        | Lines | Covered | Percent |
|-----------------------------|------:|--------:|--------:|
| rtl/chip/trace_capture.v    |   112 |      59 |    52.7 |
| rtl/chip/link_tx.v          |    43 |      35 |    81.4 |
| rtl/proto/bridge_registers.v|    47 |      39 |    83.0 |
| rtl/chip/core_registers.v   |   108 |      91 |    84.3 |
| rtl/chip/link_encoder.v     |    64 |      57 |    89.1 |
| rtl/proto/capture_train.v   |   279 |     255 |    91.4 |
| rtl/chip/sup_time.v         |   136 |     125 |    91.9 |
| rtl/chip/sup_reset.v        |    83 |      78 |    94.0 |
| rtl/chip/sup_regs.v         |   125 |     118 |    94.4 |
| rtl/chip/link_serializer.v  |    52 |      50 |    96.2 |
| rtl/proto/capture_fifo.v    |    79 |      76 |    96.2 |
| rtl/chip/core_fifo.v        |    36 |      35 |    97.2 |
| rtl/proto/bridge_recorder.v |   149 |     145 |    97.3 |
| rtl/chip/link_framer.v      |    93 |      91 |    97.8 |
| rtl/chip/core_engine.v      |   111 |     109 |    98.2 |
| rtl/chip/core_dispatch.v    |    88 |      87 |    98.9 |
| rtl/proto/adc_spi.v         |   118 |     117 |    99.2 |

The other 21 counted files are covered in full.  The uncovered lines fall
into the groups below, each with the test that would reach it.

| Lines                                                   | Cause                                   | Test that would reach them                          |
|---------------------------------------------------------|-----------------------------------------|-----------------------------------------------------|
| trace_capture: conditions 1 to 4, stop, wrap, memory reads | no top-level scenario arms the trace | trace capture scenario with each condition          |
| link_tx, core_registers, bridge_registers, sup_regs: counter clears, reads of MARKERS_SENT, RECORDS_ABORTED, LINK_FIFO_HIGH_WATER, OVERRUN_COUNT, UPDATE_IGNORED_COUNT, CONTROL, SEG_LENGTH, CAPTURE_A/B, BOUND_LOG2, TIME_LO/HI, TIME_BOUND, IGNORED_PULSE_COUNT; refused bridge write; counter saturation | the host scripts read few registers | register map scenario: read every register, write every counter, one refused write |
| capture_train: `fail_training` and S_FAIL; capture_fifo: arc alarm and moved class | training never fails at the top level | ADC configuration scenario with a lane that never locks; whether the capture unit test in Icarus reaches them was not measured |
| sup_time: RESYNC entry, ignored pulse, bound growth; sup_reset: sys loss while running | no sync outage beyond P/4, no clock loss during recording with holdover | sync latency scenario with a long outage and a noise pulse in HOLDOVER |
| link_encoder: the K28.y code groups other than K28.5 | the framer sends no other K28 character | none in the design; an encoder unit case would reach them |
| link_framer resend, link_serializer idle return, core_fifo skid, bridge_recorder drop and hold returns, core_engine blank, core_dispatch marker | rare orderings after link or core resets | reset scenarios with resets at a segment end and during a marker |
| adc_spi, capture_train, sup_time default arms | unreachable `default` of a full case | none |

## Four-state run

Command: `flow/fourstate.sh run` (CI step `fourstate`).  Icarus runs the
smoke scenario's stimulus and host script for 60 us with every variable
starting at X; the flop values loaded at configuration (the power-on counter
and the I/O register models) are the only initial values.  The control
outputs are every output pin of `pet_proto_top`, the USB data bus while the
bridge leaves it to the FPGA, the valid, ready, request and acknowledge
levels of every `cdc_handshake_bus`, `cdc_gray_fifo`, `cdc_sync2` and
`reset_sync` instance, and the unit interface strobes listed in
`flow/fourstate_probes.py`.  Each is checked at every edge of its own clock
while its own reset is released.

```
fourstate: sup reset released at 2.984 us
fourstate: link reset released at 3.717 us
fourstate: core reset released at 3.741 us
fourstate: host reset released at 5.092 us
fourstate: sys reset released at 6.119 us
fourstate: cap_r reset released at 7.075 us
fourstate: 113 probes, 416932 checks, 0 unknown values on 0 probes
fourstate: pass
```

The first run found the write level of the link crossing (`cdc_gray_fifo`
`wr_level`) unknown from 3.760 us.  Its pointers have no reset and are
cleared by the flush that follows the reset, so the level is unknown until
then.  The framer uses it only while a frame is pending, and no frame is
pending after a reset, so the value is not used.  The level is now checked
outside a flush only.

The self-test (`flow/fourstate.sh selftest`, CI step `fourstate-selftest`)
removes the reset of `hack` in a copy of `reg_port.v`.  The run then fails:

```
fourstate: 3.760 us hack is x
fourstate: 5.142 us u_host_bridge.u_ack_sync.q is x
fourstate: usb_data was never checked
fourstate: 113 probes, 416451 checks, 6292 unknown values on 2 probes
fourstate: FAIL
```

## Netlist smoke test

Command: `make netlist` (`flow/netlist_sim.sh netlist_smoke build/netlist`).
The design is synthesized by `flow/synth.sh` with the testbench's
parameter values (POWER_UP_CYCLES 64, SPI_WAIT 250), written with
`write_verilog -noattr` and simulated in Icarus with the testbench and
checker of the RTL runs.  Yosys's models of the logic cells are read from
its installation (`common_sim.vh`, `ccu2c_sim.vh`).  Its `cells_sim.v`
declares DP16KD as an empty box and has no MULT18X18D, so models of both
were written in `sim/ecp5`.  The I/O logic and PLLs use the project's models.
Synthesis maps the I/O buffers and I/O registers to TRELLIS_IO and
TRELLIS_FF, so the pad delays of the `sim/ecp5` buffer models are not in the
netlist run.

Before the netlist is built, `tb/tb_cell_models.v` compares the DP16KD
model at 36, 18, 9 and 4 bits (a read and a write on every cycle) and the
MULT18X18D model against references: 13,980 checks without an error.  With
a planted wrong reference it reports 2,995 errors, and with a write at an
unknown address the DP16KD model reports the write, which fails a netlist
run.  A netlist with a cell that has no model stops the flow before the
build (`netlist: no simulation model for BOGUSCELL`).

The netlist has no name for `cap_valid`, so the capture stamp check of
`tb_top` is left out under `NETLIST`; the host script, the link bits and
`petmodel check` judge the run.

The scenario `netlist_smoke` is smoke with the first sync pulse at sample
4,096 and a shorter recording.  It still waits for both frame locks, which
take most of its 455 us.  It passes on the RTL in Icarus.

The times of each step on the shared machine are listed below.

| Step                                     | Wall time | CPU time |
|------------------------------------------|----------:|---------:|
| synthesis with the testbench parameters  |   7.5 min |  4.0 min |
| Icarus build of the netlist (216 MB)     |    36 min |   16 min |
| first 40 us of `netlist_smoke`, loading included | 8.5 min | 7.3 min |
| `netlist_smoke` on the RTL in Icarus, 455 us |  4.8 min |  4.2 min |

The first netlist runs stopped after the host model's first command.  A
dump of the pins showed every output of the FPGA at X for the whole run:

```
usb_rd_n 1 [(0, 'x')]
usb_oe_n 1 [(0, 'x')]
status_led 1 [(0, 'x')]
link_clk 1 [(0, 'x')]
```

Synthesis maps each output buffer to a TRELLIS_IO with its T input open.
Yosys's model derives the enable from T in an `always @(*)` block, which
Icarus never runs for an input that never changes, so the enable stays X
and the pad is driven X.  `flow/netlist_sim.sh` now simulates a copy of the
netlist with T tied to 0 on those 16 buffers, which is what an open T means
in the device.

With T tied, the first 40 us of `netlist_smoke` on the netlist drive every
output pin to a defined level, and the host model's identity reads and the
first register and library writes pass:

```
usb_rd_n 231 [(0, '1'), (5141461000, '0'), (5441449000, '1'), ...]
usb_wr_n 65 [(0, '1'), (5474781000, '0'), (5491447000, '1'), ...]
usb_host_model: log: identity
usb_host_model: log: sync period and the time of the first pulse
usb_host_model: log: library in slot 2, thresholds and configuration 1
FATAL: tb/tb_top.v:383: tb: time-out after 40 us
```

The whole `netlist_smoke` run on the netlist, which needs about 1.5 hours
on the shared machine, had not finished when this record was written, so
the netlist smoke test has no verdict yet.

## Unchecked

The netlist smoke test has no verdict: only the first 40 us of
`netlist_smoke` were seen on the netlist.  The coverage run does not count
the unit testbenches that run in Icarus.
The four-state run covers the first 60 us only, so resets forced later
(RESET_CONTROL, clock loss) are not checked for unknown values.

## Rerun at commit f57051c

`flow/coverage.sh run` was repeated on a clean clone of commit f57051c,
after the trace, ADC configuration, reset and link-hold scenarios had been
added.  All 13 scenarios it ran passed (config_change, disturbances,
losses, same_pulse, smoke, usb_corner, adc_config, trace_conditions,
trace_reject_reset, reset_core, reset_host, link_hold, netlist_smoke), and
with the host unit testbench the figure rose to 96.8 %.  The regmap and
sync_latency scenarios came later and were not part of this run.

```
coverage: 2959 of 3056 lines, 96.8 %, limit 90 %: pass
```

The files below 90 % are listed below.

| File                        | Lines | Covered | Percent |
|-----------------------------|------:|--------:|--------:|
| rtl/proto/bridge_registers.v | 47   | 40      | 85.1    |
| rtl/chip/link_tx.v          | 43    | 37      | 86.0    |
| rtl/chip/core_registers.v   | 117   | 102     | 87.2    |
| rtl/chip/link_encoder.v     | 64    | 57      | 89.1    |

Trace capture went from 52.7 % in the first run to 99.1 % (111 of 112
lines) with the trace scenarios.
