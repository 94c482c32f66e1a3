# CORE_RESET_COUNT saturation in the supervisor unit testbench

CORE_RESET_COUNT saturates at 2^32 - 1 (Specification, Supervision,
Registers), which no run had reached.  The supervisor unit testbench now has
an 18th case, `CORE_RESET_COUNT saturation`.  It waits 200 sys cycles after
the sup reset of the case before it, checks that the core of module A runs,
and at the next falling core edge deposits 0xFFFF_FFFD into the counter flop
(`u_a.u_supervisor.u_regs.core_reset_count`) by a hierarchical assignment.
The RTL is not changed.  The case reads the deposit back and then takes six
core resets of module A, the fourth by a 3 us PLL_CORE unlock and the others
by RESET_CONTROL.  After each it reads the count and compares it with the
deposit plus the resets taken, saturated at 0xFFFF_FFFF.  A write then clears
the count, and one more core reset must read 1.

The runs were made on the tree over commit fa177b8 with
`tb/unit/supervisor/run.sh` (lint, handshake cells and the unit simulation
in Icarus), about 30 s each.  The RTL run passed again after a rebase onto
b97f784.

## Runs

| Run                                               | Result                              |
|---------------------------------------------------|-------------------------------------|
| RTL as committed                                  | `RESULT: 18 cases, 0 missed, 0 errors`, `run: passed` |
| copy of the RTL under `build/` without the `!= 32'hFFFF_FFFF` guard of the increment | `RESULT: 18 cases, 1 missed, 5 errors`, `run: FAILED` |

The RTL run printed:

```
CORE_RESET_COUNT fffffffe after core reset 1 of the case, expected fffffffe
CORE_RESET_COUNT ffffffff after core reset 2 of the case, expected ffffffff
CORE_RESET_COUNT ffffffff after core reset 3 of the case, expected ffffffff
CORE_RESET_COUNT ffffffff after core reset 4 of the case, expected ffffffff
CORE_RESET_COUNT ffffffff after core reset 5 of the case, expected ffffffff
CORE_RESET_COUNT ffffffff after core reset 6 of the case, expected ffffffff
PASS CORE_RESET_COUNT saturation
```

The copy without the guard wrapped on the third reset:

```
CORE_RESET_COUNT 00000000 after core reset 3 of the case, expected ffffffff
ERROR CORE_RESET_COUNT wrapped or left its top value
...
ERROR CORE_RESET_COUNT did not reach 2^32 - 1
FAIL CORE_RESET_COUNT saturation
```

## Not covered

The count is brought near its top by a deposit, so the increments from zero
to 0xFFFF_FFFD are not simulated.  A clearing write in the same core cycle as
an increment is still not tested.
