# Place and route of commit b993655 on four seeds

Commit b993655 holds the RTL as it stands at the end of this work (later
commits change only tests, flow checks and documents).  It was synthesized
once (`flow/synth.sh`) and placed and routed on seeds 1 to 4 side by side
with `flow/pnr.sh` (nextpnr-ecp5 0.11.1, `--placer static`, the board LPF,
no allow-fail or allow-unconstrained option), each followed by ecppack.
Seed 1 is the committed seed of `make pnr`.  The per-seed reports were made
with `flow/report.py`, `flow/cdc_report.py`, `flow/hold_check.sh`,
`flow/worst_paths.py` and `flow/placement_units.py`, and the unit table
with a second synthesis that keeps the hierarchy (`flow/unit_util.py`), as
`make full` does.  The machine was shared, so the run times are long.

## Timing

Every clock met its constraint on all four seeds, with no hold violation
after routing, and every reported clock crossing lies within its bound.

| Clock, MHz | seed 1 | seed 2 | seed 3 | seed 4 | target |
|------------|-------:|-------:|-------:|-------:|-------:|
| core       |  92.87 |  75.67 |  78.08 |  72.16 |  53.33 |
| cap_l      | 136.46 | 132.77 | 143.58 | 127.44 | 120.00 |
| cap_r      | 142.82 | 152.16 | 145.82 | 146.41 | 120.00 |
| sys        |  97.23 | 104.77 | 101.99 |  98.80 |  80.00 |
| link       | 181.59 | 185.01 | 170.71 | 177.53 | 120.00 |
| host       | 206.40 | 200.56 | 181.52 | 189.29 |  60.00 |
| sup        |  85.91 |  84.72 |  86.36 |  87.12 |  25.00 |

The worst path of the core and of each capture clock is listed below with
its logic and routing split.

| Clock | seed | ns | logic | routing | levels |
|-------|-----:|---:|------:|--------:|-------:|
| core  | 1 | 10.77 | 2.02 | 8.75  | 9  |
| core  | 2 | 13.21 | 1.84 | 11.38 | 8  |
| core  | 3 | 12.81 | 2.05 | 10.75 | 9  |
| core  | 4 | 13.86 | 1.84 | 12.02 | 8  |
| cap_l | 1 | 7.33  | 2.20 | 5.13  | 10 |
| cap_l | 2 | 7.53  | 2.20 | 5.34  | 10 |
| cap_l | 3 | 6.97  | 2.02 | 4.95  | 9  |
| cap_l | 4 | 7.85  | 2.20 | 5.65  | 10 |
| cap_r | 1 | 7.00  | 2.30 | 4.70  | 13 |
| cap_r | 2 | 6.57  | 1.84 | 4.74  | 8  |
| cap_r | 3 | 6.86  | 2.02 | 4.84  | 9  |
| cap_r | 4 | 6.83  | 2.30 | 4.53  | 13 |

The core's worst path runs from the register bus address of `reg_port` to
a slave's read data (trace memory, library write), with 81 to 87 % of it
in routing; the capture clocks' run through the training state logic.

```
core: posedge -> posedge
    from u_pet_chip.u_reg_port.rbus_addr_TRELLIS_FF_Q_13
    to   u_pet_chip.u_trace_capture.u_mem.mem.0.6_DOB6_LUT4_B_Z_LUT4_Z_D_TRELLIS_FF_Q_3
hold: build/final/seed1/pnr.log: no hold violation after routing
cdc_report: every crossing within its bound
```

## Utilization

The packed design is listed below against the device and the
specification's estimates.

| Cell         | used   | device | estimate |
|--------------|-------:|-------:|---------:|
| TRELLIS_COMB | 35,709 | 83,640 | 49,300   |
| TRELLIS_FF   | 27,757 | 83,640 |          |
| DP16KD       | 127    | 208    | 140      |
| MULT18X18D   | 66     | 156    | 88       |
| TRELLIS_RAMW | 283    | 10,455 |          |
| IOLOGIC      | 37     | 224    |          |
| SIOLOGIC     | 18     | 141    |          |
| EHXPLLL      | 2      | 4      |          |

The units of the specification's estimate table are listed below, from the
synthesis with the hierarchy kept.  LUT4 counts two per CCU2C and four per
16 x 4 distributed RAM.

| Unit                               | LUT4   | FF    | EBR | MULT18 | est. LUT4 | est. EBR | est. MULT18 |
|------------------------------------|-------:|------:|----:|-------:|----------:|---------:|------------:|
| ADC capture, deskew                | 6,444  | 3,533 | 0   | 0      | 2,400     | 0        | 0           |
| Speed bridge                       | 976    | 815   | 48  | 0      | 4,000     | 64       | 0           |
| Baseline, trigger, circular buffer | 3,728  | 3,392 | 16  | 0      | 14,400    | 16       | 16          |
| Correlation search engine          | 3,485  | 7,989 | 40  | 64     | 14,000    | 32       | 64          |
| Amplitude, quality, event builder  | 4,580  | 4,776 | 3   | 2      | 5,000     | 8        | 8           |
| Event link transmitter             | 1,473  | 614   | 4   | 0      | 1,500     | 4        | 0           |
| Sync, clock monitor, registers     | 12,255 | 5,394 | 0   | 0      | 2,500     | 0        | 0           |
| Host bridge, trace capture         | 1,037  | 503   | 16  | 0      | 5,500     | 16       | 0           |
| I/O ring, clocks and top level     | 321    | 295   | 0   | 0      |           |          |             |
| Total                              | 34,299 | 27,311| 127 | 66     | 49,300    | 140      | 88          |

ADC capture and the sync and registers row are above their estimates.  The
second holds the core's counters and register block (7,809 LUT4), which
the table attributes to it.  The estimates were not used to cut the design.

## Unchecked

The full-length scenarios were not run on this commit; they ran in `make
full` of 4cc242f (`runs/full_4cc242f.md`), whose RTL differs in the link
serializer's reset pattern and in two unconnected outputs of the ADC SPI
register buses.  The unit colours of the picture are assigned partly
through nets.

The picture shows the placement of seed 1, one colour per unit in the order
of the unit table.

![placement of seed 1](pnr_b993655.png)
