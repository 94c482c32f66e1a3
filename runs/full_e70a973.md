# Release run of commit e70a973, stopped

`make full` ran from a clean clone of e70a973 with an empty HOME, as the
release run of the full-rate host port.  Two attempts before it were
stopped: the first, of 73c73f2, because its CI run failed on the new
VERSION value in the supervisor unit test and on the region self-test,
whose probe has no USB pins for the TXE# check (fixed in 30eeff1); the
second, of 30eeff1, because coverage, the netlist run and the release steps
each built the model at once and one link used a half-written object
(`make full` now builds the model first, e70a973).

The run of e70a973 was stopped after 80 minutes, in place and route,
because two of its steps had failed and a fix of the RTL followed.  No
figure of this run is a release figure.

## Steps that ended

| Step | Result |
|------|--------|
| Synthesis, unit synthesis | pass |
| `full_*` scenarios, Icarus FPGA set | 9 of 9 that ended pass |
| `full_*` scenarios, Verilator behavioral set | 10 of 11 pass; `full_reset_each_long` fails |
| Rated load, both simulators | 252,801 events per second and channel, 0 rejects, 173.9 Mb/s |
| `full_usb_rate`, Verilator | ID reads 0.999, zero words 0.999, whole trace of 16,384 words 0.999 per accepted edge (84,390 cycles) |
| Port monitor plants | Icarus 25 of 25; Verilator 24 of 25 (`before_23`) |
| Capture eye sweep | 168 of 168 points |
| Four-state run and self-test | pass, 167 probes |

## full_reset_each_long

The script times out waiting for the recording bit after its sys reset
through RESET_CONTROL:

```
usb_host_model: FAIL line 63: wait_status timed out
```

STATUS then reads 0x0000023F, both frame locks and the time VALID.  The
same scenario passes at fa177b8 (release 1.1) in the same simulator.  A
wait for frame lock B to drop (c648619) did not help and was taken back.  A
probe of the recorder every 10 us showed every condition of a segment open
met except its time valid, which stayed low from the reset to the end:

```
probe 900.0 us settled 1 control 1 en 1 tv 0 la 1 lb 1 cv 1 writing 0 rest 0 drop 0 s0 0 s1 0
```

A pulse report was in the second stage of supervision's pipe when the
forced reset was decided.  The first stage is gated by the running sys, the
second was not, so the report was taken in HOLDOVER, set the time VALID and
sent a late load that the sys reset undid.  With the second stage gated as
well, the probe shows time valid again at 700 us and the scenario passes:

```
probe 700.0 us settled 1 control 1 en 1 tv 1 la 0 lb 0 cv 0 writing 0 rest 0 drop 0 s0 0 s1 0
top_sim: tests/cases/top/full_reset_each_long on verilator with the behav set: pass
```

The faster register accesses moved the forced reset to that cycle; the
fault was in supervision since release 1.0.

## before_23

The plant of a first link read before edge 23 needs core's first write at
link edge 13 to 15.  The 300- and 301-cycle link resets now put it at
edges 17 and 16 in Verilator, so the plant could not be placed (known
issue 35).

## Not done

Place and route, coverage and the netlist run of this commit did not end.
A release run with the supervision fix has not been made.
