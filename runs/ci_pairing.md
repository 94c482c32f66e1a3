# Simulator and wrapper-cell pairing of the CI scenarios

Until 30917b6, `make test` ran every top-level scenario in Icarus with the
FPGA set and in Verilator with the behavioral set, and the two other pairs
on `smoke` only.  The behavioral SRAM cells drive X in their hold window, on
a read that meets a write to the same address and from words never written.
Verilator has two states, so those unknowns were seen in one CI scenario
only.  The block RAM models of the FPGA set start at zero and drive no X.

All 23 CI scenarios were run at 30917b6 in Icarus with the behavioral set
and in Verilator with the FPGA set, 14 at a time beside other work, and all
46 runs passed.  Their run times add up to 15,007 s (Icarus) and 7,628 s
(Verilator) at that load, which is not the load of a CI run.

Both sets were then timed on two scenarios with all eight runs at once, so
that every run saw the same load.

| Scenario       | Icarus FPGA | Icarus behavioral | Verilator FPGA | Verilator behavioral |
|----------------|------------:|------------------:|---------------:|---------------------:|
| `smoke`        |       335 s |             335 s |          191 s |                183 s |
| `regmap_timed` |       248 s |             243 s |          128 s |                141 s |

The set makes no difference to the run time, so the pairing was chosen for
what it checks.  `make test` now runs every scenario in Icarus with the
behavioral set, where the SRAM unknowns reach the records and the checks,
and in Verilator with the FPGA set, and `smoke` in the two other pairs.  The
release run keeps its pairs (Icarus with the FPGA set and Verilator with the
behavioral set for every `full_*` scenario).

Not done: the four-state property of the behavioral cells was not planted
(for example a read of an unwritten word reaching a record) to show that an
Icarus run fails on it; the four-state run and its planted X cover reset
only.
