# Full-size runs of commit 6c81bdc

`make full` ran from a clean clone of commit 6c81bdc: synthesis, place and
route on seeds 1 to 4 side by side, the per-seed reports, the unit table,
every `full_*` scenario in Icarus (FPGA set) and Verilator (behavioral set),
line coverage and the netlist smoke test.  Its RTL is that of b993655 and
55763d3, and its board LPF locates the eight edge clock cells on their
sites (commit 5cc9704).  Every step passed.  Other runs shared the machine
at a load of 9 to 30 on 15 cores.

## Timing

Every clock met its constraint on all four seeds, with no hold violation
after routing, every routed crossing within its bound, every edge clock cell
on its LPF site and a bitstream from each seed.

| Clock, MHz | seed 1 | seed 2 | seed 3 | seed 4 | target |
|------------|-------:|-------:|-------:|-------:|-------:|
| core       |  92.87 |  75.67 |  78.08 |  74.40 |  53.33 |
| cap_l      | 136.46 | 132.77 | 143.58 | 140.75 | 120.00 |
| cap_r      | 142.82 | 152.16 | 145.82 | 147.21 | 120.00 |
| sys        |  97.23 | 104.77 | 101.99 | 102.24 |  80.00 |
| link       | 181.59 | 185.01 | 170.71 | 176.87 | 120.00 |
| host       | 206.40 | 200.56 | 181.52 | 200.56 |  60.00 |
| sup        |  85.91 |  84.72 |  86.36 |  84.45 |  25.00 |

Seeds 1 to 3 equal those of 55763d3 to the last digit and seed 1 gives the
same placement picture (`pnr_b993655.png`).  Seed 4 moved with the LPF
sites of the edge clock cells: core from 72.16 to 74.40 MHz and cap_l from
127.44 to 140.75 MHz.  Place and route took 1,932 to 3,036 s per seed.

The worst paths keep the causes of known issue 2: the register bus read
from `reg_port`'s address into the trace memory output mux in core, and the
retry and run-length logic of `capture_train` in both capture clocks.

| Worst path | seed |    ns | logic | routing | levels |
|------------|-----:|------:|------:|--------:|-------:|
| core       |    1 | 10.77 |  2.02 |    8.75 |      9 |
| core       |    4 | 13.44 |  2.02 |   11.43 |      9 |
| cap_l      |    2 |  7.53 |  2.20 |    5.34 |     10 |
| cap_r      |    1 |  7.00 |  2.30 |    4.70 |     13 |

The pack check of each seed printed:

```
usb:   13 of 13 pins with their registers in the IOLOGIC
eclk:  5 edge clock promotions and 3 CLKDIVF checked against the clock plan
sites: 8 edge clock cells on their LPF sites
hold: build/full/seed4/pnr.log: no hold violation after routing
cdc_report: every crossing within its bound
```

The utilization and the unit table equal those of `pnr_b993655.md`
(35,709 TRELLIS_COMB, 27,757 FF, 127 DP16KD, 66 MULT18X18D).

## Full-length scenarios

Every scenario passed in both simulators.

| Scenario              | Icarus FPGA set | Verilator behavioral set |
|-----------------------|----------------:|-------------------------:|
| full_rated            | pass, 4,938 s   | pass, 4,314 s            |
| full_link_hold        | pass, 5,043 s   | pass, 4,551 s            |
| full_trace_wrap       | pass, 5,009 s   | pass, 4,923 s            |
| full_trace_middle     | pass, 5,650 s   | pass, 5,087 s            |
| full_reset_each_long  | pass, 1,712 s   | pass, 1,533 s            |
| full_reset_each_short | pass, 1,587 s   | pass, 1,390 s            |
| full_reset_sup        | pass, 1,149 s   | pass, 1,213 s            |
| full_reset_long_cap_r | pass, 1,500 s   | pass, 1,238 s            |
| full_reset_long_sup   | pass, 1,531 s   | pass, 1,290 s            |

`full_rated` gave the figures of 4cc242f and 55763d3 in both simulators:

```
icarus-fpga-full_rated: 106 segments, 10982 records checked, pass
  link FIFO high-water 4, backlog high-water 20, rejects 0, overruns 0, drops 0
  events 252939 /s per channel, engine occupancy 80.8 %, 80.8 %, 80.8 %, 80.8 %, link payload 174.0 Mb/s (required 171)
```

`full_link_hold` held the link in reset for 1,875 us and then refused link
FIFO writes for 1,875 us.  Segments of 64 samples opened every 160 samples,
so the core replayed about 60,000 samples in each hold.  The link reset hold
lost no marker, because the 938 markers of that hold and their records fit
the link FIFO; the refused writes lost 760 markers, all counted:

```
check: accounting holds: 1191 markers received + MARKERS_LOST 760 = 1951, segments replayed 1951 - updates ignored 0 = 1951
check: accounting holds: 679 received + RECORDS_ABORTED 0 + OVERRUN_COUNT 0 = 679, REQUEST_COUNT 679
```

The holds were then lengthened to 3,200 us each (commit 1705765), so that
the core replays about 100,000 samples in each, and that scenario was run
again on its own.

## Coverage and netlist

Line coverage over every non-`full_*` scenario and the host unit testbench
was 98.1 % (3,001 of 3,059 lines of `rtl/chip`, `rtl/proto` and
`rtl/common`), against a limit of 90 %.

The netlist smoke test passed.  The `synth_ecp5` netlist (55,975 cells)
built in Icarus in 2,462 s with Yosys's logic cell models and the project's
models, which first passed 13,980 checks against their references, and
`netlist_smoke` ran in 6,151 s:

```
usb_host_model: script tests/cases/top/netlist_smoke/host.cmd done, 33 commands, 0 failures
link_receiver: 216631 bits written to link.bits, 0 undefined
check: 35 segments, 42 records, 0 mismatches
netlist: netlist_smoke on the netlist: pass
```

The netlist run has no capture stamp, reset port or sync latency check
(known issue 23), and its testbench is that of 6c81bdc.  `make netlist` was
run again at commit 1705765, whose testbench adds the SIWU# check, and
passed with the same netlist and figures (build 1,112 s, simulation
4,925 s):

```
tb: USB SIWU# high at 27304 host edges, low or unknown at 0
check: 35 segments, 42 records, 0 mismatches
netlist: netlist_smoke on the netlist: pass
```
