# Full-size runs of commit 8930765

`make full` ran from a clean clone of commit 8930765: synthesis, place and
route on seeds 1 to 4 side by side, the per-seed reports, the unit table,
every `full_*` scenario and the port monitor plants in Icarus (FPGA set) and
Verilator (behavioral set), line coverage and the netlist smoke test.  Its
RTL and LPF are those of 6c81bdc; the testbench has the fewer time steps
and the generated lane skews of `runs/ci_timesteps.md`.  A CI run and other
runs shared the machine at a load of 13 to 36 on 15 cores.

Three steps failed, each on a fault of a check and not of the design:
`full-icarus-fpga-full_reset_each_long`, `full-hold-seed2` and the coverage
run.  Each was fixed and run again from a later commit, as given below.

## Timing

Every clock met its constraint on all four seeds, and every routed crossing
was within its bound, every edge clock cell on its LPF site, and a bitstream
was written for each seed.

| Clock, MHz | seed 1 | seed 2 | seed 3 | seed 4 | target |
|------------|-------:|-------:|-------:|-------:|-------:|
| core       |  92.87 |  75.67 |  78.08 |  72.16 |  53.33 |
| cap_l      | 136.46 | 132.77 | 143.58 | 127.44 | 120.00 |
| cap_r      | 142.82 | 152.16 | 145.82 | 146.41 | 120.00 |
| sys        |  97.23 | 104.77 | 101.99 |  98.80 |  80.00 |
| link       | 181.59 | 185.01 | 170.71 | 177.53 | 120.00 |
| host       | 206.40 | 200.56 | 181.52 | 189.29 |  60.00 |
| sup        |  85.91 |  84.72 |  86.36 |  87.12 |  25.00 |

Seeds 1 to 3 equal those of 6c81bdc to the last digit.  Seed 4 gave the
figures of 55763d3's seed 4 (core 72.16, cap_l 127.44 MHz) and not those of
6c81bdc (74.40 and 140.75 MHz), with the same RTL, LPF and seed.  A second
run of seed 4 on the netlist of this run gave the same figures to the last
digit, so place and route repeats on one netlist.  The netlist of 6c81bdc
was not kept, so the difference was not traced.  The placement picture of
seed 4 is `full_8930765_seed4.png`.  Place and route took 1,614 to 3,412 s
per seed.

| Worst path | seed |    ns | logic | routing | levels |
|------------|-----:|------:|------:|--------:|-------:|
| core       |    4 | 13.86 |  1.84 |   12.02 |      8 |
| cap_l      |    4 |  7.85 |  2.20 |    5.65 |     10 |
| cap_r      |    1 |  7.00 |  2.30 |    4.70 |     13 |

The utilization and the unit table equal those of 6c81bdc (35,709
TRELLIS_COMB, 27,757 FF, 127 DP16KD, 66 MULT18X18D).

## Hold check of seed 2

The hold check of seeds 1, 3 and 4 found no violation.  On seed 2 it stopped
with `hold: build/full/seed2/pnr.log has no timing report after routing`,
although the log holds the report and ends normally.  `flow/hold_check.sh`
piped the log's tail into `grep -q` under `pipefail`.  When grep stopped at
the first match, tail could get a broken pipe and the pipeline failed.  On
that log the old script failed one run in five.  The script now lets grep
read to the end (b266248), and it passed 30 of 30 runs on the log of seed
2, which has no hold violation after routing.  Its self-test still finds
the 25 violations of the fabric-clock probe.

## Full-length scenarios

| Scenario              | Icarus FPGA set | Verilator behavioral set |
|-----------------------|----------------:|-------------------------:|
| full_rated            | pass, 5,211 s   | pass, 3,404 s            |
| full_link_hold        | pass, 7,284 s   | pass, 4,143 s            |
| full_trace_wrap       | pass, 5,478 s   | pass, 3,660 s            |
| full_trace_middle     | pass, 5,846 s   | pass, 3,715 s            |
| full_reset_each_long  | FAIL, 1,909 s   | pass, 880 s              |
| full_reset_each_short | pass, 1,742 s   | pass, 782 s              |
| full_reset_sup        | pass, 1,503 s   | pass, 748 s              |
| full_reset_long_cap_r | pass, 1,643 s   | pass, 710 s              |
| full_reset_long_sup   | pass, 1,697 s   | pass, 724 s              |

`full_rated` gave the figures of 6c81bdc in both simulators (106 segments,
10,982 records, 252,939 events per second and channel, 0 rejects, link
payload 174.0 Mb/s against 171).  `full_link_hold` lost 2,086 markers in
Icarus and 2,085 in Verilator, all counted in MARKERS_LOST.

The Icarus run of `full_reset_each_long` failed on the port monitor:

```
tb: 611.160 us reset_link asserted for 2400 cycles
tb: 611.166 us link crossing accepted a symbol after the core side saw the flush
```

The monitor counts, at each core edge in a link reset, the writes that the
core side of the crossing accepts, and allows three.  The count started at
the first core edge after a link edge in the reset.  This reset began 6 ns
before a core edge that came ahead of the next link edge, so that core edge
added its write to the three of the previous reset.  The count now starts
at the first core edge that sees the reset (26e79e2).  The scenario then
passed in Icarus alone in 517 s, with three writes counted for that reset,
and `tb-selftest` still failed its planted late write.

## Port monitor plants

`flow/plants.sh` passed 9 of 9 cases in both simulators (814 s in
Verilator, 1,486 s in Icarus).  Core's first write after the 300-cycle
reset came at link edge 15 in Icarus and 16 in Verilator, so the lower-bound
plant took `link_reset` in Icarus and `link_reset_301` in Verilator
(`runs/port_monitor_plants.md`).

## Coverage and netlist

Every coverage scenario failed on the SIWU# monitor:

```
tb: 0.000 us USB SIWU# is 0 at a host edge
coverage: 3003 of 3059 lines, 98.2 %, limit 90 %: pass
```

The coverage build uses `--x-initial-edge`, which gives a host clock edge at
time 0, before the pin has passed its output buffer delay.  The monitor,
added after 6c81bdc, had not run in a coverage build before.  It now leaves
out an edge at time 0 (79ecbaf).  `make coverage` from a clean clone of that
commit then passed every scenario and reached the same figure:

```
coverage: 3003 of 3059 lines, 98.2 %, limit 90 %: pass
```

The netlist smoke test passed.  The `synth_ecp5` netlist (55,975 cells)
built in Icarus in 2,520 s, after the project's cell models passed 13,980
checks, and `netlist_smoke` ran in 6,477 s:

```
usb_host_model: script tests/cases/top/netlist_smoke/host.cmd done, 33 commands, 0 failures
tb: USB SIWU# high at 27304 host edges, low or unknown at 0
check: 35 segments, 42 records, 0 mismatches
netlist: netlist_smoke on the netlist: pass
```

`make full` took 164 minutes.

## CI beside these runs

`.ci/run` on clean clones passed all 68 steps at 26e79e2 (28.1 minutes beside
`make full`) and at b266248 (28.2 minutes, 290 CPU-minutes, beside the
coverage and netlist runs).  The first CI run at 8930765, beside `make
full`, failed only `tb-selftest` at its 900 s limit, which took 496 s in
the CI run of 12882ed alone; its limit is now 1,500 s, as for the unit
testbenches.

## Not run

The failed steps were run again alone or in `make coverage`, not in a second
`make full`.
