# Out-of-context timing of the units

Each unit was synthesized and placed and routed alone with `flow/ooc.sh`
(Yosys 0.69 `synth_ecp5`, nextpnr-ecp5 0.11.1 `--85k --package CABGA381
--speed 8 --out-of-context --placer static --seed 1`) at the targets of the
specification (Section 2.3), about a third above each clock.  The script
also fails a unit whose block RAM output reaches the same block's ports
through logic alone.  The units were run side by side, at most four at a
time:

```
flow/ooc.sh all build/ooc/final 2 chip_core link_tx capture_core
flow/ooc.sh supervisor build/ooc/final/supervisor
flow/ooc.sh speed_bridge build/ooc/final/speed_bridge
flow/ooc.sh timebase build/ooc/final/timebase
flow/ooc.sh host_bridge build/ooc/final/host_bridge
```

The changed units were run on the tree of commit 618b995, which holds the
changes described below on top of a4752e8; the unchanged units on
a4752e8.  The lane cells of the capture (DELAYF, IDDRX2F) are left out, as
in the record "Capture fabric out of context".  Later commits changed the
supervisor and the speed bridge (the handshake bus end report), the host
bridge (USB pins in I/O cells) and the core channel (the delayed baseline,
with which chip_core alone reached 93.6 MHz on seed 1 on top of a4752e8);
all seven units were timed alone again on the tree of commit 55763d3, whose
RTL is that of b993655 (section "Final tree" below).

## Results

The achieved Fmax of every unit is listed below.

| Unit         | Clock      | Target MHz | Fmax MHz | State             |
|--------------|------------|-----------:|---------:|-------------------|
| chip_core    | core       | 71         | 114.27   | 618b995           |
| link_tx      | core       | 71         | 120.73   | 618b995           |
| link_tx      | link       | 160        | 192.31   | 618b995           |
| capture_core | cap        | 160        | 169.69   | 618b995           |
| capture_core | sys        | 107        | 193.05   | 618b995           |
| speed_bridge | sys        | 107        | 164.91   | a4752e8           |
| speed_bridge | core       | 71         | 139.90   | a4752e8           |
| timebase     | sys        | 107        | 129.68   | a4752e8           |
| host_bridge  | host       | 80         | 220.85   | a4752e8           |
| supervisor   | sup        | 34         | 86.54    | a4752e8           |
| supervisor   | core       | 71         | 175.10   | a4752e8           |
| supervisor   | sys        | 107        | 294.99   | a4752e8           |

Every unit meets its target.  The supervisor's paths on cap_l, cap_r, link
and host are the stages of its reset synchronizers, flop to flop without
logic (above 1,200 MHz).  capture_core has
no path that starts and ends on sys90.  speed_bridge, timebase, host_bridge
and supervisor have no change in this record.

## Final tree

The seven units were run again on a clean clone of commit 55763d3 with
`flow/ooc.sh all build/ooc/final 3`, three at a time on a machine shared
with other runs.  The RTL of that commit is the RTL of b993655, whose
whole-design runs are in `runs/pnr_b993655.md`.

| Unit         | Clock | Target MHz | Fmax MHz | TRELLIS_COMB   | FF     | DP16KD | MULT18 |
|--------------|-------|-----------:|---------:|---------------:|-------:|-------:|-------:|
| chip_core    | core  | 71         | 106.95   | 21,420         | 19,647 | 59     | 66     |
| link_tx      | core  | 71         | 114.57   | 1,387          | 770    | 4      | 0      |
| link_tx      | link  | 160        | 204.71   |                |        |        |        |
| capture_core | cap   | 160        | 169.69   | 3,584          | 1,666  | 0      | 0      |
| capture_core | sys   | 107        | 193.05   |                |        |        |        |
| speed_bridge | sys   | 107        | 164.45   | 931            | 809    | 48     | 0      |
| speed_bridge | core  | 71         | 135.45   |                |        |        |        |
| timebase     | sys   | 107        | 129.68   | 883            | 257    | 0      | 0      |
| host_bridge  | host  | 80         | 227.74   | 347            | 224    | 0      | 0      |
| supervisor   | sup   | 34         | 88.17    | 3,389          | 2,032  | 0      | 0      |
| supervisor   | core  | 71         | 171.29   |                |        |        |        |
| supervisor   | sys   | 107        | 224.82   |                |        |        |        |

Every unit meets its target, and no block RAM output reaches its own ports
through logic alone.  chip_core went from 114.27 MHz (618b995) to 106.95 MHz
with the delayed baseline and the later handshake changes.  Its worst path
now runs from the dispatcher's group queue output through the head-marker
compare, two carry chains and a wide multiplexer to the token register
(9.35 ns, 35 logic levels, 3.64 ns of cell delay):

```
posedge clk: 9.35 ns, 35 logic levels, 3.64 ns cell delay
  from dispatch.group_queue.rd_data_TRELLIS_FF_Q_128.Q
  to   dispatch.token_data_TRELLIS_FF_Q_5.DI
```

capture_core gave the same figures as at 618b995, because its RTL has not
changed since.  Units of two clocks have their cell counts in their first
row.

## Changes

In the whole-design runs of 14c5b33 and 92f7eb9 the core clock was limited
by the loop through the link FIFO memory.  In the runs of a4752e8 it was
limited by the library write decode (seed 1, 68.58 MHz) and by the register
bus read (seed 2, 75.17 MHz), and the capture clocks by the training timers
(121.65 to 134.32 MHz).  The changes below take the long paths of the core
and capture clocks that lie in the link, the chip core and the capture
training.  Each keeps the unit's behavior at its ports cycle for cycle,
except that a frame from an empty link FIFO starts one cycle later and a
library write reaches the engines one cycle later.

1. Link FIFO head register.  The framer took its entry straight from the
   output of the link FIFO memory (4.26 ns clock-to-output without the
   output register) and decided in the same cycle whether the memory was
   read again.  The memory is now read ahead into a head register, and the
   read depends only on the FIFO's own flops.  The entry type is decoded as
   the head is loaded.  A frame from an empty FIFO now starts in the third
   core cycle after the write instead of the second (specification,
   Section 7.1), which the link testbench checks on every such frame.
2. Capture training timers.  Every compare of the 21-bit training timer and
   of the watchdog was a carry chain at the start of the state logic.  Short
   limits are now compared on the low byte and a flag that mirrors timer
   bits 20 to 8, the watchdog verdict is registered so that it holds
   exactly while the watchdog is above its limit, and the run-length compare
   of the sweep no longer adds before comparing.
3. Dispatcher expiry.  The grant waited on a 16-bit subtraction of the
   served from the expired events.  The difference is now kept as a count,
   its test is registered from both possible next values, and the expiring
   count of each sample is read one sample ahead into a flop, so no path runs
   from the history block to the test.
4. Library write request.  The register bus decode drove the read enables of
   the eight library mirror blocks in its own cycle.  The write is now
   registered first, so a library write reaches the engines one cycle later.

The out-of-context figures before and after are listed below.

| Unit         | Clock | a4752e8 | After   | Worst path before                                  |
|--------------|-------|--------:|--------:|----------------------------------------------------|
| link_tx      | core  | 84.14   | 120.73  | FIFO memory output to the framer and crossing flops |
| capture_core | cap   | 172.38  | 169.69  | run-length sum and compare of the sweep            |
| chip_core    | core  | 110.55  | 114.27  | expiry subtraction to the event queue read         |

After the changes the worst path of chip_core runs from an engine's
coefficient register through its multiplier to the product register (8.75
ns, 5.3 ns of it routing), and that of link_tx from the crossing's read
pointer view through the frame confirmation to the head register (8.28 ns).

capture_core was already above its target alone.  Its figure after the change
is lower than before, because the placement of this small unit moves from run
to run (a run with change 2 only gave 158.18 MHz), and the gain shows in the
whole design below.  A first version of change 3 that added the history
block's output into the registered test gave 97.89 MHz, with the 4.26 ns
block output at the head of the new worst path; the read ahead removed it.

The whole design was synthesized and placed and routed with `flow/synth.sh`
and `flow/pnr.sh JSON OUTDIR 1` (board LPF, seed 1), once with changes 1
and 2 and once in the final state.  Both routed, met every clock and gave a
bitstream.  They are compared below with the runs of a4752e8 (MHz).

| Clock | Target | a4752e8 seed 1 | a4752e8 seed 2 | Changes 1 and 2, seed 1 | All changes, seed 1 |
|-------|-------:|---------------:|---------------:|------------------------:|--------------------:|
| core  | 53.33  | 68.58          | 75.17          | 84.04                   | 67.85               |
| cap_l | 120.00 | 121.65         | 127.40         | 135.23                  | 137.67              |
| cap_r | 120.00 | 127.26         | 134.32         | 132.49                  | 149.79              |
| sys   | 80.00  | 105.76         | 100.35         | 104.01                  | 95.28               |
| link  | 120.00 | 199.92         | 200.08         | 189.18                  | 191.24              |
| host  | 60.00  | 207.34         | 198.29         | 164.61                  | 211.28              |
| sup   | 25.00  | 82.37          | 83.26          | 87.56                   | 84.91               |

Against seed 1 of a4752e8 the capture clocks gained 16 (cap_l) and 23 MHz
(cap_r).  Their worst paths are now the training state logic itself, at
most an 8-bit compare and about ten LUT levels (7.26 ns on cap_l), where the
21-bit carry chains headed every path before.  sys has no change and moved
between 95.28 and 105.76 MHz with the placement.  The core clock is not limited by
any of the changed paths any more.  Its worst path in every run of the
changed design runs from the register bus address in `reg_port` through the
address decode of the speed bridge's and the supervisor's registers into a
slave's read data flop, with 2.3 to 3.7 ns routing hops across the die:

```
clk-to-q   0.40   0.40  u_pet_chip.u_reg_port.rbus_addr_TRELLIS_FF_Q_1.Q
routing    3.69   4.09  u_speed_bridge.u_registers.access_..._LUT4_Z_1_D_LUT
routing    2.29   6.56  u_speed_bridge.u_registers.access_LUT4_Z_C_..._LUT4_C_Z_L
...
setup      0.00  14.74  u_pet_chip.u_reg_port.rbus_rdata_..._TRELLIS_FF_Q_2.M
```

This path lies in `reg_port`, `bridge_registers` and `sup_regs`, outside
the units changed here, and its length depends on where the placer puts the
slaves, so the core figure moves between 67.85 and 84.04 MHz from run to run.
It still meets the core clock with 27 % margin.  The library write path that
limited seed 1 of a4752e8 (14.58 ns, ending on a library mirror read enable)
is gone.

## Checks

`make test` (JOBS=6) was run on the final state and stopped from outside
after 28 of its 34 steps, all of which passed: the unit testbenches, the
Icarus scenarios with the FPGA set (smoke, disturbances, losses, same_pulse,
config_change), the Icarus smoke with the behavioral set, the Verilator
scenarios smoke, disturbances and same_pulse with the behavioral set, lint,
the chip rules, the flow and model self-tests, the model tests, the library
and the constraints.  Verilator losses and config_change (behavioral set),
the Verilator smoke with the FPGA set, synth, pack and the planted faults did
not finish.  Synthesis of the final state passed in the whole-design run
above.  The link unit testbench also passed on seed 2, and the top-level
`smoke` scenario (Icarus, FPGA set) matched the model with changes 1 and 2
alone (76 segments, 106 records, 0 mismatches).  The training outputs of both capture
sides were compared cycle by cycle between a4752e8 and the changed
`capture_train` in the capture cases smoke, withdrawn, errors, relock, drift
and the first sweep point, and were equal.  The dispatcher's grant, drop,
marker, expiry and window read signals were compared in the same way in the
core cases overrun (39 events dropped) and stall, and were equal.

The read-loop check of `flow/ooc.sh` was run on link_tx of a4752e8 and
failed as it should:

```
ooc: u_fifo.u_mem.mem.0.3 output reaches its own ports CEB through logic alone
ooc: 4 block RAM cells, 1 with a read loop
```

`flow/selftest.sh` keeps a case of the same kind (`tests/cases/ooc`).  The
link testbench's frame-start check was run against the link FIFO of a4752e8
and failed on all 499 frames it measured (two cycles instead of three).

## Not checked

nextpnr reports one critical path per clock, so only the worst path of each
run was read and the rest of a top ten was not seen.  Only seed 1 of the
changed design was placed and routed, and hold timing is not reported by this
nextpnr for ECP5.  The six `make test` steps named above, the full-length
scenarios and the capture sweep in full were not run on the final state.
The register bus path that now limits the core clock is open.

## Two-layer RTL

chip_core was run alone again with `flow/ooc.sh chip_core OUTDIR` on the
two-layer RTL and, in the same session on the same shared machine, on the
chip_core sources of commit 04f5857 extracted with `git archive`.  The
two-layer RTL adds the LAYER_OFFSET register, the offset history of the
trigger samples, the offset field of the event token and the quality
formed from c >> 9, which takes a fourth builder stage and three
multipliers in place of one.

| Unit      | Clock | Target MHz | State          | Fmax MHz | TRELLIS_COMB | FF     | DP16KD | MULT18 | TRELLIS_RAMW |
|-----------|-------|-----------:|----------------|---------:|-------------:|-------:|-------:|-------:|-------------:|
| chip_core | core  | 71         | 04f5857        | 106.95   | 21,420       | 19,647 | 59     | 66     | 180          |
| chip_core | core  | 71         | afc7e40        | 107.81   | 21,649       | 20,212 | 59     | 68     | 192          |

The unit meets its target, and no block RAM output reaches its own ports
through logic alone.  The worst path is the one of 04f5857, from the
dispatcher's group queue output to the token register:

```
posedge clk: 9.28 ns, 38 logic levels, 3.63 ns cell delay
  from dispatch.group_queue.rd_data_TRELLIS_FF_Q_128.Q
  to   dispatch.token_data_TRELLIS_FF_Q_7.DI
```

Only seed 1 was run, and nextpnr reports one critical path per clock, so the
margin of the new builder stages themselves was not read.  The whole design
with the two-layer RTL met every clock on four seeds at 28dbc1c
(`runs/pnr_28dbc1c.md`).

## Capture eyes and USB rate

capture_core with training over both eyes (5a834ce) and host_bridge with
the USB strobes of fbe9f08 were run alone with `flow/ooc.sh`, seed 1.  The
capture figures come from `runs/capture_eye.md`, where seeds 2 and 3 are
also given; host_bridge was run at be8c553.

| Unit         | Clock | Target MHz | Commit  | Fmax MHz | TRELLIS_COMB | FF    | DP16KD | MULT18 |
|--------------|-------|-----------:|---------|---------:|-------------:|------:|-------:|-------:|
| capture_core | cap   | 160        | 5a834ce | 176.43   | 3,882        | 1,767 | 0      | 0      |
| capture_core | sys   | 107        | 5a834ce | 195.47   |              |       |        |        |
| host_bridge  | host  | 80         | be8c553 | 226.24   | 370          | 223   | 0      | 0      |

Both units meet their targets.

## Command time-out and CORE_RESET_COUNT

host_bridge and the supervisor changed at 0983784 and were run again at
afda471 with `flow/ooc.sh all build/ooc_s8 2 host_bridge supervisor`, seed
1, on a machine shared with other runs (`runs/host_timeout.md`).

| Unit        | Clock | Target MHz | Fmax MHz | TRELLIS_COMB | FF    |
|-------------|-------|-----------:|---------:|-------------:|------:|
| host_bridge | host  | 80         | 207.56   | 412          | 247   |
| supervisor  | sup   | 34         | 77.72    | 3,503        | 2,068 |
| supervisor  | core  | 71         | 174.52   |              |       |
| supervisor  | sys   | 107        | 216.54   |              |       |

Both meet their targets.

## Register queues and the full-rate host bridge

`reg_port` became a unit of its own in `flow/ooc.sh` when it took the two
register queues.  At 4917292 (the RTL of the full-rate host port):

| Unit | Clock | Fmax, MHz | Target, MHz | Cells |
|------|-------|----------:|------------:|-------|
| reg_port | clk (core) | 191.28 | 71 | 282 COMB, 208 FF, 22 RAM write ports |
| reg_port | host_clk | 189.90 | 80 | |
| host_bridge with usb_port | clk (host) | 154.08 | 80 | 654 COMB, 239 FF, 4 RAM write ports |

Both keep more than a third in hand.  The register bus read through the
slave decode, which limits the core clock in the whole design, is not part
of the `reg_port` unit.

At 6fe5103, with the 14-cycle answer settle wait and the gated write
enable of the request queue, `flow/ooc.sh` gave:

| Unit | Clock | Fmax, MHz | Target, MHz | Cells |
|------|-------|----------:|------------:|-------|
| reg_port | clk (core) | 179.47 | 71 | 283 COMB, 212 FF, 22 RAM write ports |
| reg_port | host_clk | 214.64 | 80 | |

```
clk                        179.47 MHz  target    71.00 MHz  met
host_clk                   214.64 MHz  target    80.00 MHz  met
```

`host_bridge` did not change.

## Reset classes and the gray FIFO with an always-written slot

The units changed by the reset-domain crossing work were timed again with
`flow/ooc.sh`, seed 1.  Each figure is given with the commit whose RTL of
that unit it timed.

| Unit | Clock | Fmax, MHz | Target, MHz | RTL of |
|------|-------|----------:|------------:|--------|
| reg_port | clk (core) | 154.77 | 71 | e5306b6 |
| reg_port | host_clk | 168.21 | 80 | e5306b6 |
| link_tx | core_clk | 112.98 | 71 | e5306b6 |
| link_tx | link_clk | 178.73 | 160 | e5306b6 |
| chip_core | clk (core) | 109.77 | 71 | baa7cda |
| capture_core | cap | 187.27 | 160 | baa7cda |
| capture_core | sys | 165.23 | 107 | baa7cda |
| supervisor | sup | 85.48 | 34 | 9f4a42e |
| supervisor | core | 165.51 | 71 | 9f4a42e |
| supervisor | sys | 175.13 | 107 | 9f4a42e |
| speed_bridge | core | 137.40 | 71 | 9f4a42e |
| speed_bridge | sys | 159.21 | 107 | 9f4a42e |
| host_bridge with usb_port | clk (host) | 163.45 | 80 | 9f4a42e |
| reg_port | clk (core) | 159.82 | 71 | 2d52243 |
| reg_port | host_clk | 179.50 | 80 | 2d52243 |

Every unit keeps a third in hand.  The address of the gray FIFO's RAM is
the gray code of the pointer's low bits, which adds a logic level from the
read pointer through the RAM to the serializer's read enable; link_clk
keeps 179 MHz against 160.  The supervisor's sys figure fell from 235.40 to
175.13 MHz because the handshake bus's held word now loads under
`accept && src_rst_n` (5.71 ns against the 9.35 ns period of the target).
The host bridge with the byte stage of 2d52243 was not timed alone; the
whole design met the host clock at 90.87 MHz or more on four seeds
(`runs/impl_2d52243.md`).

## Link output cell wait, ebbf792

With the /T/ held one link edge longer in the crossing (the serializer's
tail stage 6), `flow/ooc.sh link_tx` on ebbf792, seed 1, gave:

```
core_clk                   104.73 MHz  target    71.00 MHz  met
link_clk                   162.65 MHz  target   160.00 MHz  met
```

The link_clk path is the one described above, from the read pointer
through the slot decode, the RAM read and the symbol compare to the read
pointer's clock enable (7 logic levels, 6.15 ns), against 178.73 MHz at
e5306b6 on the same path.  The change moved one compare constant, and the
drop was not traced further than that path; the third is still in hand by
1.6 %.

## Host bridge and supervisor at the release RTL

The host bridge with the byte stage of 2d52243 had not been timed alone,
and `sup_regs` changed at ebbf792 (VERSION).  `flow/ooc.sh all OUT 2
host_bridge supervisor` on the tree of 7b9e24a, whose RTL is that of ebbf792,
seed 1, gave:

| Unit | Clock | Fmax, MHz | Target, MHz | Cells |
|------|-------|----------:|------------:|-------|
| host_bridge with usb_port | clk (host) | 159.67 | 80 | 687 COMB, 245 FF, 4 RAM write ports |
| supervisor | sup | 85.68 | 34 | 3,468 COMB, 2,176 FF |
| supervisor | core | 164.66 | 71 | |
| supervisor | sys | 216.97 | 107 | |

Both keep a third in hand.  The supervisor's other clocks (cap_l, cap_r,
host, link) reach only a few flops each, 702 MHz or more.

## Sample window and the speed bridge hand-over

The sample window has a target of its own, `flow/ooc.sh sample_window`,
which places it with `reg_port`, whose answer register ends the window read
path, and with a register stage in place of the chip's segment input
registers (`flow/ooc/window_answer.v`).  The answers of the other slaves
enter as top-level inputs through the same OR.  The window and the speed
bridge, whose registers, replayer and recorder changed at b7b8b3e, were each
run on seeds 1 to 3 side by side with `OOC_SEED=N flow/ooc.sh UNIT OUT`, at
most four runs at a time on a machine shared with other runs.  The window
ran on the tree of 239be52, the speed bridge on that of 7661ec6, whose
bridge RTL is that of b7b8b3e and 239be52.

| Unit | Clock | Seed 1, MHz | Seed 2, MHz | Seed 3, MHz | Target, MHz | Cells |
|------|-------|------------:|------------:|------------:|------------:|-------|
| sample_window with reg_port | clk (core) | 111.83 | 109.05 | 106.38 | 71 | 2,388 COMB, 2,098 FF, 32 DP16KD, 22 RAM write ports |
| sample_window with reg_port | host_clk | 155.13 | 168.18 | 178.06 | 80 | |
| speed_bridge | core_clk | 134.99 | 158.08 | 128.57 | 71 | 983 COMB, 824 FF, 48 DP16KD |
| speed_bridge | sys_clk | 166.64 | 161.92 | 171.85 | 107 | |

Both units keep a third in hand on every seed.  The speed bridge gave 137.40
(core) and 159.21 MHz (sys) on seed 1 at 9f4a42e.  The worst core path of
the window on every seed is the window read, from the block RAM output
through the channel multiplexer and the bus OR into the answer register:

```
posedge clk: 8.94 ns, 4 logic levels, 5.00 ns cell delay
  from u_sample_window.g_channel[11].u_memory.mem.0.1.DOB4
  to   u_reg_port.answer_rdata_TRELLIS_FF_Q_6.DI
```

The 4.26 ns clock-to-output of the DP16KD without its output register is
almost half of it.  The first runs of the window had no COLLISION_FREE on
its memories, and Yosys then delayed every write by a cycle and added a read
bypass to return the old word on a same-cycle read and write.  They were
made on the working tree before b3c9821, which was not committed.  The runs
in between had COLLISION_FREE and the multiplexed strobes of a441e8b:

| Window RTL | Seed 1, MHz | Seed 2, MHz | Seed 3, MHz | COMB | FF | Worst core path, seed 1 |
|------------|------------:|------------:|------------:|-----:|---:|-------------------------|
| without COLLISION_FREE, not committed | 102.47 | 97.39 | 95.90 | 2,948 | 2,907 | 9.76 ns, 6 logic levels |
| a441e8b | 111.69 | 104.21 | 107.23 | 2,378 | 2,097 | 8.95 ns, 4 logic levels |
| 239be52 | 111.83 | 109.05 | 106.38 | 2,388 | 2,098 | 8.94 ns, 4 logic levels |

nextpnr reports one path per clock, so the source multiplexer into the
chip's input registers was not seen in these runs.  Its depth was counted
on the whole-design netlist of `flow/synth.sh` at 239be52 instead: one LUT
before the data registers (none before the window) and at most three before
the strobe registers (at most two before).  The window was not placed with
the rest of the design.

At 7cdff35, which only clears the stored snapshot length at arming, seeds 1
and 2 of the window gave 110.01 and 106.38 MHz on the core clock and 165.40
and 173.13 MHz on host_clk (2,443 COMB, 2,110 FF); synthesis no longer merges
the length with the sample count, which accounts for the 12 flops.  Seed 3
was not run at that commit.

## Capture clock check and status crossing

The two shell units of the capture's bit clock check and status word, and
capture_core with its new clock toggle, were run alone on seed 1 on the tree
of commit ea9ceb5 (the RTL of 70246fe), one after the other beside an
implementation run:

```
flow/ooc.sh capture_status_cdc /tmp/ooc/csc
flow/ooc.sh capture_clock_check /tmp/ooc/ccc
flow/ooc.sh capture_core /tmp/ooc/cc
```

| Unit                | Clock | Target MHz | Fmax MHz | TRELLIS_COMB | FF    |
|---------------------|-------|-----------:|---------:|-------------:|------:|
| capture_status_cdc  | cap   | 160        | 298.24   | 45           | 63    |
| capture_status_cdc  | core  | 71         | 558.04   |              |       |
| capture_clock_check | sup   | 34         | 264.97   | 78           | 29    |
| capture_core        | cap   | 160        | 183.45   | 4,104        | 1,773 |
| capture_core        | sys   | 107        | 199.20   |              |       |

Every unit meets its target with more than a third in hand.

The whole-word form of `capture_status_cdc` (6d4836b) was run again alone
on seed 1 at 4ee8a27 (`flow/ooc.sh capture_status_cdc /tmp/ooc/csc2`):
cap_clk 301.39 MHz against 160 and core_clk 403.71 MHz against 71, with 58
TRELLIS_COMB and 87 flip-flops.
