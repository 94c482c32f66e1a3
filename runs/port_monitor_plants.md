# Planted faults for the reset port monitor

The port monitor (`tb/tb_reset_ports.v`) holds fifteen failing checks on the
ports behind the sys, link and capture resets (Specification, Section 10.2,
Ports after a release).  Before this change two plants existed, and only the
sys window check failed in CI (`short_sys_hold`).  The lower bound of the
first link read, the early side of the 7-to-9-edge window, the overdue read
at the end of a run, a read of a symbol that core did not write, the write
count of a link reset, the checks inside a reset, the two sys checks of the
first transfer and the count of releases had never been seen to fail.  No row of the mutation table
(`tests/mutation/faults.tsv`) is judged by the port monitor.

## Plants

The new plants are in `tb/tb_reset_plants.v`.  Each forces a signal that the
monitor watches for one cycle, or for a few, at a chosen edge of a reset or
after a release, and prints a line with "planted" when it acts.  None acts
without its plusarg, and the RTL is unchanged.

| Plusarg                     | Forced signal                                   | Moment                                    |
|-----------------------------|-------------------------------------------------|-------------------------------------------|
| `+plant_sys_in_reset=N`     | `u_control.dst_valid` high                      | sys edge N + 1 of every sys reset         |
| `+plant_sys_value`          | `u_control.dst_data` bit 0 flipped              | first CONTROL after every sys release     |
| `+plant_link_in_reset=N`    | `sym_rd_en`, `sym_rd_valid` high                | link edge N + 1 of every link reset       |
| `+plant_link_read=N`        | `sym_rd_en`, `sym_rd_valid` high                | link edge N after every release           |
| `+plant_link_after_write=N` | `sym_rd_en`, `sym_rd_valid` high                | N link edges after core's first write     |
| `+plant_link_writes=N`      | `sym_wr_en`, `sym_wr_ready` high, `sym_wr_flushing` low | first N core cycles of every link reset |
| `+plant_link_write_hold=N`  | `sym_wr_ready` low                              | N core cycles after core's flush ends     |
| `+plant_cap_l_in_reset=N`   | capture A `u_fifo.entry_valid` high             | edge N + 1 of every capture A reset       |
| `+plant_cap_r_in_reset=N`   | capture B `u_fifo.entry_valid` high             | edge N + 1 of every capture B reset       |
| `+plant_release_count`      | the monitor's own count of sys releases, plus 1 | first sys release                         |

The existing `+plant_sys_hold=N` and `+plant_link_hold=N` serve the other
checks with other values of N.

## Runs

Runs from power-up take 16 to 20 s each in Icarus and are in the CI step
`tb-selftest` (`flow/tb_selftest.sh`).  The run of a `short_*` case counts as failed only when
every failure of the run is the planted check's, so each of them also shows
that the plant fires no other check.  `short_link_good` and
`short_link_unwritten` add a two-cycle link reset at about 5.9 us through an
events file, because core is still in reset at the power-up release of link.

That condition was itself seen to fail.  With the `short_*` functions of
`flow/tb_selftest.sh` replayed on two bad inputs, a run with a second plant
(`+plant_sys_in_reset=3 +plant_cap_l_in_reset=3`) and a run without a plant
were both judged WRONG:

```
WRONG short_two_plants (pass, expected fail)
      failures 2, of them the planted check 1
WRONG short_no_plant (fail without 'sys port presented CONTROL in a sys reset', expected fail)
```

With the nine new plant runs and `short_link_good`, `make step-flow-selftest`
passed 111 cases in 327 s on the shared machine, and in 430 s in a second
run beside a Verilator build.  In `make test` of commit 84571ed, beside the
other CI steps, the step ran past its limit of 600 s and failed, so the
thirteen runs from power-up moved into a step of their own, `tb-selftest`.
The nine new plants were also run by
hand in Verilator with the behavioral set, and each failed its own check and
no other.  There the capture plants fire their check twice and the write
count plant three times.

The link checks after a write need frames waiting in core, which takes a
run of about 390 us (190 to 250 s in Icarus on the shared machine).  Those
were run by hand with the scenarios in `tests/cases/plants`, whose plant-free
runs pass `flow/top_sim.sh`:

```
TOP_SIM_PLUSARGS=PLANT flow/top_sim.sh run icarus fpga tests/cases/plants/link_reset
```

`link_reset` resets link for 300 cycles at 353.2 us, and core first writes
at link edge 15 and is read at edge 23.  `link_reset_short` resets it for 2
cycles, and core writes at edge 21 and is read at edge 28.  All runs were
made on 78fc96d with this change, in Icarus with the FPGA set.

| Check (message)                                                      | Plant                                   | Run                                   | Failure line seen |
|----------------------------------------------------------------------|-----------------------------------------|---------------------------------------|-------------------|
| sys port presented CONTROL in a sys reset                            | `+plant_sys_in_reset=3`                 | CI, `short_sys_in_reset`              | `tb: 0.269 us sys port presented CONTROL in a sys reset` |
| sys port took the transfer waiting at the release late               | `+plant_sys_hold=2`                     | CI, `short_sys_late`                  | `tb: 6.157 us sys port took the transfer waiting at the release late` |
| sys port took a CONTROL value that differs from the register         | `+plant_sys_value`                      | CI, `short_sys_value`                 | `tb: 6.144 us sys port took a CONTROL value that differs from the register` |
| sys port took no transfer in 4096 cycles after a release with core running | `+plant_sys_hold=5000`            | CI, `short_sys_hold`                  | `tb: 57.332 us sys port took no transfer in 4096 cycles after a release with core running` |
| link port read a symbol in a link reset                              | `+plant_link_in_reset=3`                | CI, `short_link_in_reset`             | `tb: 0.734 us link port read a symbol in a link reset` |
| link port read nothing in 4096 cycles after a release, core wrote after the flush | `+plant_link_hold=5000`    | by hand, `link_reset`                 | `tb: 389.859 us link port read nothing in 4096 cycles after a release, core wrote after the flush` |
| link port read its first symbol before edge 23 after the release     | `+plant_link_after_write=7`             | by hand, `link_reset`                 | `tb: 355.909 us link port read its first symbol before edge 23 after the release` |
| link port read a symbol that core did not write after the flush      | `+plant_link_read=30`, link reset of 2 cycles | CI, `short_link_unwritten`      | `tb: 6.134 us link port read a symbol that core did not write after the flush` |
| link port read its first symbol outside edges 7 to 9 after core's first write, early | `+plant_link_after_write=4` | by hand, `link_reset_short`          | `tb: 353.450 us link port read its first symbol outside edges 7 to 9 after core's first write` |
| the same, late                                                       | `+plant_link_hold=20`                   | by hand, `link_reset`                 | `tb: 355.959 us link port read its first symbol outside edges 7 to 9 after core's first write` |
| link port read its first symbol after edge 33 with a frame waiting   | `+plant_link_write_hold=6`              | by hand, `link_reset`                 | `tb: 356.042 us link port read its first symbol after edge 33 with a frame waiting` |
| link crossing accepted a symbol after the core side saw the flush    | `+plant_link_writes=6`                  | CI, `short_link_writes`               | `tb: 0.816 us link crossing accepted a symbol after the core side saw the flush` |
| capture A wrote the alignment FIFO in its reset                      | `+plant_cap_l_in_reset=3`               | CI, `short_cap_a_in_reset`            | `tb: 0.049 us capture A wrote the alignment FIFO in its reset` |
| capture B wrote the alignment FIFO in its reset                      | `+plant_cap_r_in_reset=3`               | CI, `short_cap_b_in_reset`            | `tb: 0.049 us capture B wrote the alignment FIFO in its reset` |
| link port read nothing after core's first write by the end of the run | `+plant_link_hold=4000 +drain_us=2`    | by hand, `link_reset`                 | `tb: 376.160 us link port read nothing after core's first write by the end of the run` |
| port monitor lost count of its releases                              | `+plant_release_count`                  | CI, `short_release_count`             | `tb: 47.673 us port monitor lost count of its releases` |

Every by-hand run ended with one testbench failure, the planted check's.
The forced reads of the lower-bound and early-side runs remove the /S/ of a
frame from the crossing, so `petmodel check` also fails there, with two
mismatches in the early-side run and four in the lower-bound run.  The
lower-bound run was made before the scenario stopped recording at its end,
which accounts for two of its four.  In the overdue run the drain is cut to 2 us, so the run ends 2,452
link cycles after the release with the hold of 4,000 cycles still on.  The
write hold moves core's first write from link edge 15 to 29, and the read
follows at edge 38, inside the window after the write.  A read hold of 30
cycles (`+plant_link_hold=30`) also reads at edge 38, but 23 edges after the
write, so it fails the late side of the window as well as edge 33:

```
tb: 356.042 us link port read its first symbol outside edges 7 to 9 after core's first write
tb: 356.042 us link port read its first symbol after edge 33 with a frame waiting
```

## The by-hand plants in make full

The six plants that were run by hand are now run by `flow/plants.sh`, a step
of `make full` for each simulator (`full-plants-icarus-fpga`,
`full-plants-verilator-behav`).  It runs the plant-free scenarios and the
six plants side by side and requires each plant to fail on its own check
and no other, as `tb-selftest` does for the runs from power-up.

The first run of the script, on the testbench of 12882ed with the lane
skews of `runs/ci_timesteps.md`, failed the lower-bound plant in Verilator:

```
WRONG before_23 (fail without 'link port read its first symbol before edge 23 after the release', expected fail)
      tb: 355.921 us crossing read planted at link edge 23, 7 after core's first write
      failures 0, of them the planted check 0
```

The new skews had moved core's first write in `link_reset` from link edge 15
to 16 in Verilator, and with a write at edge 16 the window of 7 to 9 edges
starts at edge 23, so no read can break the lower bound alone.  Reset
lengths of 296 to 307 cycles put the write at edge 15 to 17 in both
simulators, one length at a time and never at edge 15 in both:

| Reset cycles | 296 | 297 | 298 | 299 | 300 | 301 | 302 | 303 | 304 | 305 | 306 | 307 |
|--------------|----:|----:|----:|----:|----:|----:|----:|----:|----:|----:|----:|----:|
| Icarus       |  15 |  16 |  15 |  16 |  15 |  16 |  15 |  17 |  16 |  15 |  16 |  15 |
| Verilator    |  16 |  15 |  16 |  15 |  16 |  15 |  17 |  16 |  15 |  16 |  15 |  16 |

The link reset of the two simulators starts 13 ns apart, because their runs
differ by a few nanoseconds before it (README, known issue 17).  The
scenario `link_reset_301` holds the reset for 301 cycles, and the script
reads the write edge of both plant-free runs and plants the read at edge 22
in the first scenario whose write falls at edge 13 to 15.  If neither does,
the plant is reported as wrong.  In `make full` of 8930765 the script
passed 9 of 9 cases in both simulators, with the write at edge 15 after 301
cycles in Verilator (814 s) and after 300 cycles in Icarus (1,486 s)
(`runs/full_8930765.md`).

With the full-rate host port the register accesses before the reset are
faster, and in the stopped release run of e70a973 the 300- and 301-cycle
resets put the write at edges 17 and 16 in Verilator, so the plant could not
be placed (`runs/full_e70a973.md`).  A run of `link_reset_301` with every
length from 296 to 307 cycles, in Verilator with the behavioral set at
f1bc199, gave these write edges:

| Reset cycles | 296 | 297 | 298 | 299 | 300 | 301 | 302 | 303 | 304 | 305 | 306 | 307 |
|--------------|----:|----:|----:|----:|----:|----:|----:|----:|----:|----:|----:|----:|
| Verilator    |  16 |  15 |  16 |  15 |  17 |  16 |  15 |  16 |  15 |  16 |  15 |  16 |

Since 44eb023 the script tries the two committed lengths first and, if
neither places the write at edge 13 to 15, writes the scenario for each other
length from 296 to 307 cycles into its work folder, runs them side by side as
plant-free cases and plants the read in the first that fits.  On the
testbench of 44eb023 in Verilator it passed 35 of 35 cases: the ten extra
plant-free runs passed, the read was planted after 297 cycles (write at edge
15) and `before_23` failed on its own check.

## What is not covered

No fault of the design reaches the count of releases, because every branch
that counts a release also starts a watch that ends in exactly one of the
other counts.  Its plant changes the monitor's own count.

The first plant of the write count forced `sym_wr_en` and `sym_wr_ready`
high for four core cycles once the core side saw the flush, and no check
failed.  The monitor takes a ready crossing during the flush as the flush's
end and starts its count again at the next link edge of the reset, so a
crossing that stays ready through the flush is not caught by this check.
The plant that fails it hides the flush from the core side instead.

The early-side and edge-33 plants depend on the edge of core's first write
in their scenarios (15 or 16, and 20 or 21).  With another write edge the
same plusarg can also fail the other side of the window, which
`flow/plants.sh` reports as a wrong case.

## Register queues

The monitor now also follows the request and answer queues of `reg_port`
(Specification, Section 8.3).  Every request is followed from its push on
the host side (`req_valid` and `req_ready`) to its pop by the core side of
`reg_port`, and every answer from its push into the answer queue to its take
on the host side (`ans_valid` and `ans_take`).  A request may go missing only
when the write side of the request queue flushed after its push, and an
answer only when the read side of the answer queue flushed after its push.
Every request queued when a core reset starts is marked dead.  The checks
are listed below.

| Check (message)                                                       | Rule                                                          |
|-----------------------------------------------------------------------|---------------------------------------------------------------|
| request queue took a word in a host reset                             | no push while the host side is in reset                       |
| answer queue gave a word in a host reset                              | no take while the host side is in reset                       |
| request queue gave a word in a core reset                             | no pop while core is in reset                                 |
| answer queue took a word in a core reset                              | no answer pushed while core is in reset                       |
| reg_port strobed the register bus in a core reset                     | no `rbus_valid` while core is in reset                        |
| reg_port took a request that the host side did not push next          | pops in push order, skipping flushed requests only            |
| reg_port took a request queued before its core reset started          | a dead request is never taken                                 |
| reg_port took a request before answering the one it holds             | one answer per request                                        |
| reg_port gave an answer without a request                             | one answer per request                                        |
| reg_port answered with an epoch other than its request's              | the answer carries the epoch of its request                   |
| host side pushed a request whose epoch does not follow the host resets | the epoch flips once at the end of every host reset           |
| host side took an answer that reg_port did not give                   | takes in push order                                           |
| answer queue lost or reordered an answer                              | every answer taken unless flushed, also at the end of the run |
| an answer given before a core reset was not delivered                 | the same, for an answer pushed before a core reset            |

The answer check counts an answer that `reg_port` offers while the queue
refuses it as dropped, which the rules allow only in a host reset flush.
The run summary gives the counts:

```
tb: register queues, requests pushed 1608, taken 1608, flushed 0, answers given 1608, taken 1608, flushed 0
tb: register queues, answers dropped at a full or flushing queue 0, core resets 1, host resets 1
```

### Plants

The plants are in `tb/tb_reset_plants.v` and act only with their plusarg.
Five force a port of a queue or the bus strobe at edge N + 1 of every reset
of the side's domain, as the plants of the other ports do.  The other eight
change the monitor's own copy of one signal at the N-th transfer of its
kind.  The same fault in the design (an answer lost, doubled or given
another epoch, a request changed) would also stall or derail the host
script, so the run would fail on other checks as well, and a plant run must
fail on its own check alone.  Each check reads its own copy, so one of these
plants reaches exactly one check.

| Plusarg                        | Forced signal                                         | Moment                                   |
|--------------------------------|-------------------------------------------------------|------------------------------------------|
| `+plant_req_in_host_reset=N`   | `req_valid`, `req_ready` high                         | host edge N + 1 of every host reset      |
| `+plant_ans_in_host_reset=N`   | `ans_valid`, `ans_take` high                          | host edge N + 1 of every host reset      |
| `+plant_req_in_core_reset=N`   | request queue `rd_en`, `rd_valid` high                | core edge N + 1 of every core reset      |
| `+plant_ans_in_core_reset=N`   | answer queue `wr_en`, `wr_ready` high                 | core edge N + 1 of every core reset      |
| `+plant_bus_in_core_reset=N`   | `rbus_valid` high                                     | core edge N + 1 of every core reset      |
| `+plant_push_epoch=N`          | monitor's epoch of the request, inverted              | N-th request pushed                      |
| `+plant_answer_word=N`         | monitor's answer word, bit 0 inverted                 | N-th answer taken                        |
| `+plant_answer_unseen=N`       | monitor's take, low                                   | N-th answer taken                        |
| `+plant_answer_hidden=N`       | monitor's answer offer, low                           | N-th answer given                        |
| `+plant_answer_extra=N`        | monitor's answer offer, high                          | core cycle after the N-th answer given   |
| `+plant_answer_epoch=N`        | monitor's epoch of the answer, inverted               | N-th answer given                        |
| `+plant_request_word=N`        | monitor's popped request, bit 0 inverted              | N-th request taken                       |
| `+plant_request_dead=N`        | monitor's view of the core reset, high for one cycle  | after the N-th push, before its pop      |

### Runs

The plants run from power-up in `flow/plants.sh` beside the link plants,
and alone with `PLANT_SET=queue`.  Each run reads ID and VERSION, then both
again in one command, and waits 2,400 host cycles (about 46 us with the
drain).  The core reset script reads ID, resets core for 20 core cycles
through an events file, and reads VERSION after the release.  A plant run
counts as failed only when every failure of the run is the planted check's,
and the plant-free runs of both scripts must pass.

`PLANT_SET=queue flow/plants.sh` passed 16 of 16 cases on 4917292, which
holds the register queue RTL, in Icarus with the behavioral set (226 s) and
in Verilator with the FPGA set (82 s), with two runs side by side.  The
lines below are from an earlier Icarus run, before the RTL was committed, on
a tree of f8f6903 with the register queue RTL as it then stood, which also
passed 16 of 16.  There the `rbus_valid` plant was still released at a
negedge and so fired its check twice; it is now released at the next
posedge, as the plants of other flops are, and fires once in both
simulators.  In Verilator the take plant of the host reset fires its check
twice.

| Check (message)                                                        | Plant                           | Failure line seen |
|------------------------------------------------------------------------|---------------------------------|-------------------|
| request queue took a word in a host reset                              | `+plant_req_in_host_reset=3`    | `tb: 0.059 us request queue took a word in a host reset` |
| answer queue gave a word in a host reset                               | `+plant_ans_in_host_reset=3`    | `tb: 0.059 us answer queue gave a word in a host reset` |
| request queue gave a word in a core reset                              | `+plant_req_in_core_reset=3`    | `tb: 0.779 us request queue gave a word in a core reset` |
| answer queue took a word in a core reset                               | `+plant_ans_in_core_reset=3`    | `tb: 0.779 us answer queue took a word in a core reset` |
| reg_port strobed the register bus in a core reset                      | `+plant_bus_in_core_reset=3`    | `tb: 0.779 us reg_port strobed the register bus in a core reset` |
| host side pushed a request whose epoch does not follow the host resets | `+plant_push_epoch=2`           | `tb: 5.825 us host side pushed a request whose epoch does not follow the host resets` |
| host side took an answer that reg_port did not give                    | `+plant_answer_word=2`          | `tb: 5.975 us host side took an answer that reg_port did not give` |
| answer queue lost or reordered an answer                               | `+plant_answer_unseen=1`        | `tb: 5.975 us answer queue lost or reordered an answer` |
| an answer given before a core reset was not delivered                  | `+plant_answer_unseen=1`, core reset script | `tb: 7.192 us an answer given before a core reset was not delivered` |
| reg_port took a request before answering the one it holds              | `+plant_answer_hidden=1`        | `tb: 5.879 us reg_port took a request before answering the one it holds` |
| reg_port gave an answer without a request                              | `+plant_answer_extra=1`         | `tb: 5.429 us reg_port gave an answer without a request` |
| reg_port answered with an epoch other than its request's               | `+plant_answer_epoch=1`         | `tb: 5.410 us reg_port answered with an epoch other than its request's` |
| reg_port took a request that the host side did not push next           | `+plant_request_word=1`         | `tb: 5.354 us reg_port took a request that the host side did not push next` |
| reg_port took a request queued before its core reset started           | `+plant_request_dead=1`         | `tb: 5.354 us reg_port took a request queued before its core reset started` |

Every plant run ended with failures of its own check only.  The epoch
plant fires its check twice, because the next push is compared with the
planted epoch.  Without plants, the monitor reported no failure in `smoke`,
`usb_rate`, `usb_rate_no_refusals`, `full_usb_rate`, `reset_core`,
`reset_host`, `reset_host_command`, `usb_corner` and `regmap_reset` in
Verilator with the FPGA set, and every one of these runs but `regmap_reset`
passed.  In `reset_host_command` it counted four answers flushed by host
resets and two dropped at a flushing queue.  `regmap_reset` failed five
register map checks of `tb/tb_regmap.v` (`access after the core release
performed against the host bridge's view`), which still read the host
bridge of the handshake; the register queue monitor reported nothing there.

### What is not covered

Eight plants change the monitor's view and not the design, so they show
that the check fires on a bad input, not that a design fault of that kind
reaches it.  The monitor does not check the command tag rule, the rate of
one access every three core cycles, or a request that is never taken
without a flush (the host script stalls on it).  A request pushed after a
core reset started, before the write side saw the flush, is not marked
dead, because the rule covers only the requests queued when the reset
starts.  The answer queue is checked against the core reset and not only
against its own kept reset, because `reg_port`, which writes it, is on the
core reset.
