# Full-size runs of commit 55763d3

`make full` ran from a clean clone of commit 55763d3, whose RTL is that of
b993655: synthesis, place and route on seeds 1 to 4 side by side, the
per-seed reports, the unit table, every `full_*` scenario in Icarus (FPGA
set) and Verilator (behavioral set), line coverage and the netlist smoke
test.  Other runs shared the machine at a load of 10 to 38 on 15 cores.

## Timing

Every clock met its constraint on all four seeds, with no hold violation
after routing, every routed crossing within its bound and a bitstream from
each seed.  The figures equal those of `runs/pnr_b993655.md` to the last
digit, because the netlist and the seeds are the same, and the placement
picture is the same as `pnr_b993655.png`.

| Clock, MHz | seed 1 | seed 2 | seed 3 | seed 4 | target |
|------------|-------:|-------:|-------:|-------:|-------:|
| core       |  92.87 |  75.67 |  78.08 |  72.16 |  53.33 |
| cap_l      | 136.46 | 132.77 | 143.58 | 127.44 | 120.00 |
| cap_r      | 142.82 | 152.16 | 145.82 | 146.41 | 120.00 |
| sys        |  97.23 | 104.77 | 101.99 |  98.80 |  80.00 |
| link       | 181.59 | 185.01 | 170.71 | 177.53 | 120.00 |
| host       | 206.40 | 200.56 | 181.52 | 189.29 |  60.00 |
| sup        |  85.91 |  84.72 |  86.36 |  87.12 |  25.00 |

Place and route took 4,867 to 6,349 s per seed.  Seed 1 was run again at
commit 17ee54e, whose LPF locates the edge clock cells on their sites
(`runs/ioring.md`, run 9).  It gave the same figures, and
`flow/io_cells_check.py` passed on its routed netlist:

```
usb:   13 of 13 pins with their registers in the IOLOGIC
eclk:  5 edge clock promotions and 3 CLKDIVF checked against the clock plan
sites: 8 edge clock cells on their LPF sites
hold: build/top/pnr/pnr.log: no hold violation after routing
cdc_report: every crossing within its bound
```

## Full-length scenarios

Every scenario passed in both simulators except `full_reset_each_short` in
Icarus, then a listed miss.

| Scenario              | Icarus FPGA set                          | Verilator behavioral set                 |
|-----------------------|------------------------------------------|------------------------------------------|
| full_rated            | pass, 106 segments, 10,982 records       | pass, 106 segments, 10,982 records       |
| full_link_hold        | pass, 1,191 segments, 679 records        | pass, 1,191 segments, 679 records        |
| full_trace_wrap       | pass, 16 segments, 1,504 records         | pass, 16 segments, 1,506 records         |
| full_reset_each_long  | pass, 91 segments, 140 records           | pass, 92 segments, 140 records           |
| full_reset_each_short | FAIL, frame cut at a link reset          | pass, 55 segments, 99 records            |
| full_reset_sup        | pass, 19 segments, 31 records            | pass, 19 segments, 31 records            |

`full_rated` gave the figures of 4cc242f: 252,939 admitted events per
second per channel, 0 rejects, 0 overruns, 0 drops, link FIFO high-water 4,
backlog high-water 20, engines 80.8 % busy and 174.0 Mb/s of link payload
against 171.  `full_link_hold` lost 760 markers, all counted in
MARKERS_LOST, and the accounting identities held.

The Icarus failure of `full_reset_each_short` was a frame cut by a link
reset that kept the symbol grid, which the checker discarded as a link
error.  The decoder fix of commit 3b61d09 and its run are in
`runs/link_reset_break.md`; at 3b61d09 the same simulation passed.

## Coverage and netlist

Line coverage over every non-`full_*` scenario and the host unit testbench
was 98.1 % (3,000 of 3,059 lines of `rtl/chip`, `rtl/proto` and
`rtl/common`), against a limit of 90 %.

The netlist smoke test passed.  The `synth_ecp5` netlist (56,066 cells)
built in Icarus in 4,456 s with Yosys's logic cell models and the project's
models, which first passed 13,980 checks against their references, and
`netlist_smoke` ran 455 us of simulated time in 5,177 s:

```
usb_host_model: script tests/cases/top/netlist_smoke/host.cmd done, 33 commands, 0 failures
link_receiver: 216631 bits written to link.bits, 0 undefined
check: 35 segments, 42 records, 0 mismatches
netlist: netlist_smoke on the netlist: pass
```

The netlist run checks no capture stamps, domain resets or sync latency,
because the netlist keeps too few names for those probes, and its I/O
buffers have no pad delays.

## Summary

`make full` ended with 43 steps passed, 0 failed and the one listed miss,
then coverage and the netlist smoke test passed.

```
43 passed, 0 failed, 1 skipped
full: coverage pass
full: netlist smoke pass
```

## Scenarios on the final testbench

After the decoder fix and the new reset, register map, sync and trace
checks, the reset scenarios and `full_trace_middle` were run alone on a
clean clone of commit db5cddb with `flow/top_sim.sh`, four at a time.
Every run passed.

| Scenario              | Icarus FPGA set                  | Verilator behavioral set         |
|-----------------------|----------------------------------|----------------------------------|
| full_reset_each_short | 55 segments, 102 records, 571 s  | 55 segments, 99 records, 538 s   |
| full_reset_each_long  | 91 segments, 140 records, 465 s  | 92 segments, 140 records, 465 s  |
| full_reset_sup        | 19 segments, 31 records, 321 s   | 19 segments, 31 records, 327 s   |
| full_reset_long_cap_r | 34 segments, 48 records, 403 s   | 34 segments, 47 records, 425 s   |
| full_reset_long_sup   | 20 segments, 30 records, 525 s   | 20 segments, 31 records, 481 s   |
| full_trace_middle     | 28 segments, 2,508 records, 3,207 s | 28 segments, 2,510 records, 3,022 s |

In `full_trace_middle` (Icarus) the condition entry was entry 6,102 since
arming, with 3,839 kept entries before it, and 2,807 ACT entries were
compared with the logged trace capture inputs.

`full_rated`, `full_link_hold` and `full_trace_wrap` were run the same way
on commit ab4b0af, six at a time.  Every run passed, with the figures of
`make full`:

| Scenario        | Icarus FPGA set                      | Verilator behavioral set             |
|-----------------|--------------------------------------|--------------------------------------|
| full_rated      | 106 segments, 10,982 records, 2,869 s | 106 segments, 10,982 records, 2,187 s |
| full_link_hold  | 1,191 segments, 679 records, 2,922 s | 1,191 segments, 679 records, 2,394 s |
| full_trace_wrap | 16 segments, 1,504 records, 3,097 s  | 16 segments, 1,506 records, 2,874 s  |

`flow/rated_report.py` gave 252,939 events per second per channel, 0
rejects, 0 overruns, 0 drops, link FIFO high-water 4, backlog high-water 20,
80.8 % engine occupancy and 174.0 Mb/s in both simulators.
