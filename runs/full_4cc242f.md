# Full-size runs of commit 4cc242f

`make full` ran from a clean clone of commit 4cc242f: synthesis, place and
route on seeds 1 to 4 side by side, the per-seed reports, a synthesis with
the hierarchy kept for the unit table, and every `full_*` scenario in Icarus
(FPGA set) and in Verilator (behavioral set).  The machine was shared with
other runs at a load of 20 to 30 on 15 cores, so the times below are long.

## Timing

Every clock met its constraint on all four seeds, and no seed reports a
hold violation after routing (`flow/hold_check.sh`).

| Clock, MHz | seed 1 | seed 2 | seed 3 | seed 4 | target |
|------------|-------:|-------:|-------:|-------:|-------:|
| core       |  84.68 |  86.22 |  79.15 |  76.41 |  53.33 |
| cap_l      | 135.12 | 137.29 | 141.60 | 124.39 | 120.00 |
| cap_r      | 145.20 | 150.94 | 146.11 | 153.00 | 120.00 |
| sys        | 108.04 | 103.14 | 105.31 | 106.43 |  80.00 |
| link       | 211.64 | 168.07 | 191.28 | 202.18 | 120.00 |
| host       | 191.68 | 194.97 | 196.04 | 178.76 |  60.00 |
| sup        |  86.24 |  86.30 |  88.94 |  89.79 |  25.00 |

The worst paths are listed below with their logic and routing split.

| Clock | seed | ns    | logic | routing | levels |
|-------|-----:|------:|------:|--------:|-------:|
| core  | 1    | 11.81 | 2.03  | 9.78    | 9      |
| core  | 4    | 13.09 | 1.85  | 11.24   | 8      |
| cap_l | 4    | 8.04  | 2.20  | 5.84    | 10     |
| cap_r | 1    | 6.89  | 2.34  | 4.55    | 10     |

Against the earlier runs of a4752e8 (core 68.58 and 75.17 MHz, cap_l 121.65
and 127.40 MHz on seeds 1 and 2), the head register of the link FIFO, the
pipelined dispatcher expiry and library write, and the shorter training
compares (`runs/ooc_timing.md`) gave the core 8 to 18 MHz and cap_l 7 to
14 MHz.  The core's worst path is now the register bus read from
`reg_port`'s address through the slave decode; the capture clocks' are the
training state logic.

## Crossings

The crossing check failed on every seed at first:

```
cdc_report: async -> host rise: in the bounds table, no report in the log
cdc_report: host rise -> async: in the bounds table, no report in the log
cdc_report: 2 problem(s)
```

The USB pins are now registered in their IOLOGIC, so nextpnr reports no
fabric path between them and the host clock.  The two rows were taken out
of `flow/cdc_bounds.tsv` (their timing is the USB budget of the pin plan),
and the check then passed on all four logs: every reported clock pair lies
within its bound.

## Full-length scenarios

| Scenario              | Icarus, FPGA set | Verilator, behavioral set |
|-----------------------|------------------|---------------------------|
| full_rated            | pass, 4,688 s    | pass, 3,979 s             |
| full_link_hold        | pass, 4,848 s    | pass, 4,208 s             |
| full_trace_wrap       | pass, 5,293 s    | pass, 4,495 s             |
| full_reset_each_long  | pass, 925 s      | pass, 810 s               |
| full_reset_each_short | FAIL, 858 s      | pass, 674 s               |
| full_reset_sup        | pass, 781 s      | pass, 586 s               |

`full_rated` gave the same figures in both simulators: 106 segments of
2,048 samples, 10,982 records equal to the model, 252,939 admitted events
per second per channel, 0 rejects, 0 overruns, 0 dropped segments, link
FIFO high-water mark 4 of 1,024, backlog high-water mark 20 of 48, every
engine 80.8 % busy, and 174.0 Mb/s of link payload against the 171 Mb/s
required.

The Icarus run of `full_reset_each_short` failed at a link reset:

```
check: frame at bit 363763 discarded: frame cut short by a control symbol at bit 363813
check: segment 39 (time 60432) record 0: link 700ec323c2244760, model 100ec32b05630a78
counter_check: RECORDS_ABORTED read 1, expected 0 (skipped) FAIL
```

This is the case of a frame aborted by a link reset that the checker could
not place.  Commit 89e091d holds the serializer's reset pattern one more
cycle, so every link reset shows in the bit stream, and lets the checker
pass over records aborted off the wire within RECORDS_ABORTED
(`runs/link_reset_break.md`).  The scenario was not run again in `make
full` after that change.

## Utilization

The packed design takes 35,823 TRELLIS_COMB, 27,756 TRELLIS_FF, 127 DP16KD,
66 MULT18X18D, 37 IOLOGIC and 18 SIOLOGIC (estimates 49,300 LUT4, 140 EBR,
88 MULT18).  The per-unit table of the final commit is in
`runs/pnr_b993655.md`.

The picture shows the placement of seed 1, one colour per unit in the order
of the unit table (1 capture, 2 speed bridge, 3 baseline and trigger,
4 search engines, 5 event builder, 6 link, 7 sync and registers, 8 host and
trace, 9 I/O ring).

![placement of seed 1](full_4cc242f.png)
