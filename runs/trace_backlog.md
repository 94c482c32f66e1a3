# Trace entries against the model's admission

Trace dumps were compared with the inputs of `trace_capture` that
`tb/trace_probe.v` logs, so a wrong BL or engines-busy input reached both
sides of the comparison and passed.  The request and reject masks of the ACT
entries were already aligned to the model's samples; BL was not.  The trigger
list of `petmodel check --triggers` now carries, on every `T` line, BL after
the admission of that sample and the sample count since the core reset
(`T TIME REQUEST REJECT BL COUNT`).  `flow/trace_check.py` takes the model
alignment of the ACT entries with requests and compares the BL of each entry
with the model.

BL reaches `trace_capture` two core cycles ahead of the masks, because the
masks pass one more admission stage and one register in `chip_core`.  An
entry written in the cycle of its masks therefore shows BL after its last
request and after the samples that entered admission in the next two
cycles, and an ACT that waited behind a record or marker shows BL of the
cycle in which it is written.  The model has no cycle timing, so the check
accepts the model's BL after the last request of the entry or after any of
the next L + 1 samples, where L is the number of cycles the entry can hold
(1 unless it waited).  A sample without a request has no `T` line, and its BL
follows from the decrement on a sample count of 15 mod 16.  In every run
below, each ACT entry of one cycle met the model's BL exactly two samples
after its last request.

Engines busy, the cycle counts and the ACT entries without requests are not
compared with the model, because the model follows neither the engines nor
the cycle timing of the core.  They are compared with the logged inputs
only, as before.

The runs were made on the tree over commit fa177b8, with the Icarus builds of
the FPGA and behavioral sets and the Verilator build of the FPGA set.  After
a rebase onto b97f784, `host_program` passed again in both simulators and
`trace_reject_reset` and `usb_rate` in Verilator, with the same entry counts.

## Runs

| Scenario            | Simulator, set       | ACT entries with requests | BL seen | Result |
|---------------------|----------------------|--------------------------:|--------:|--------|
| `host_program`      | Verilator, FPGA      | 8                         | 1 to 2  | pass   |
| `host_program`      | Icarus, behavioral   | 6                         | 1 to 2  | pass   |
| `trace_conditions`  | Icarus, FPGA         | 25                        | 0 to 3  | pass   |
| `trace_conditions`  | Verilator, FPGA      | 25                        | 0 to 3  | pass   |
| `trace_conditions`  | Icarus, behavioral   | 25                        | 0 to 3  | pass   |
| `trace_reject_reset`| Verilator, FPGA      | 53                        | 0 to 48 | pass   |
| `trace_reject_reset`| Icarus, behavioral   | 53                        | 0 to 48 | pass   |
| `usb_rate`          | Verilator, FPGA      | 56                        | 0 to 5  | pass   |
| `usb_rate`          | Icarus, behavioral   | 56                        | 0 to 3  | pass   |
| `full_trace_wrap`   | Verilator, FPGA      | 1,304                     | 0 to 10 | pass   |
| `full_trace_middle` | Verilator, FPGA      | 1,234                     | 0 to 9  | pass   |

The `host_program` runs were made with its first sync pulse moved (Host
program on the top-level testbench, Sync margin), and a Verilator run before
the move also passed.  `full_trace_wrap` and `full_trace_middle` (4,096
entries each, 1,128 and 1,300 s of simulation) ran in Verilator with the FPGA
set rather than the behavioral set of `make full`.  Lines of the `trace_reject_reset` and `full_trace_wrap` runs
in Verilator:

```
trace_check: dump 0 (done): 78 records and markers equal to the link, 47 ACT entries with requests equal to the model in masks and BL at 1 alignment
trace_check: dump 0 (wrapped): 1352 records and markers equal to the link, 1304 ACT entries with requests equal to the model in masks and BL at 1 alignment
```

## Planted fault

A copy of the tree under `build/` fed `trace_backlog + 1` into
`trace_capture` in `pet_chip`, and `trace_conditions` ran on it in Verilator
with the FPGA set.  The probe logs the input of `trace_capture`, so the
comparison with the logged inputs passed, and so did the link (`check: 83
segments, 146 records, 0 mismatches`).  The comparison with the model failed
in all five dumps, on 23 of the 25 ACT entries with requests:

```
trace_check: FAIL dump 0 (done): entry 0 (index 0, ACT) has BL 2, the model gives 1 after the sample at time 27746 (count 161) and the 2 samples after it; 9 of 9 ACT entries differ at the best of 1 alignments
trace_check: FAIL dump 1 (done): entry 0 (index 0, ACT) has BL 3, the model gives 1 or 2 after the sample at time 31914 (count 1834) and the 2 samples after it; 5 of 6 ACT entries differ at the best of 1 alignments
top_sim: trace_conditions on verilator with the fpga set: FAIL
```

## Self-test inputs

The inputs of the trace check's self-test (`tests/cases/trace_check`) were
written again from the `trace_conditions` run in Icarus with the FPGA set,
because their trigger list had no BL and the entries no longer matched the
RTL.  In the new dump 2 no record comes before the condition entry, so the
plant `first` of `flow/selftest.sh` now clears the amplitude of the first
record after the third arming instead of raising it.  A new plant,
`trace_backlog_model`, changes BL of an ACT entry and runs the check without
the probe log, which fails with `entry 1 (index 1, ACT) has BL 0, the model
gives 2 after the sample at time 31915 (count 1835) and the 2 samples after
it`.  `flow/selftest.sh` passed 110 of 110.

## Not covered

`full_usb_rate` was not run, so its dump has not been compared with the
model's BL, and the `full_trace_*` scenarios ran in one simulator only.  The window of L + 1 samples lets a
BL error that equals the model's BL one or two samples later pass, which a
light load makes likely, because BL then stays near 1.
