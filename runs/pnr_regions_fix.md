# Region repair on seed 1 of 26b6589

Seed 1 of the 26b6589 netlist (digest d0a4343c...c0f373f793d868, the RTL
of the release commit) failed the region check because nextpnr-ecp5's
static placer left one capture A flop outside its region
(`runs/pnr_26b6589.md`).  The flop is the first stage of the training's
fault-flag synchronizer; its data enters on the slice's M input (parameter
SD 0) and it was alone in its slice.

`flow/regions_fix.py` now runs as nextpnr's `--pre-route` script in
`flow/pnr.sh`.  It moves each constrained flop found outside its region to
the nearest free site of its type inside, keeping both slices legal, and
stops the run for any other escaped cell.  A first version also moved a
flop fed by the LUT beside it (SD 1); on the probe of the region self-test
that left net `usb_rxf_n_LUT4_C_Z` unroutable (`Failed to find a route for
arc 0`), so such a flop, and any LUT, is no longer moved.

The same netlist was placed and routed again on seed 1 with
`flow/pnr.sh` at 500e7e4, beside the release run (load 13 to 21 on 15
cores, Router1 1,842 s against 793 s before):

```
regions_fix: moved u_io_ring.u_capture_a.u_core.u_train.u_fault_sync.stage1_TRELLIS_FF_Q
  from X18/Y25/SLICEA.FF0 to X16/Y26/SLICEB.FF0 (capture_a)
regions_fix: 1 of 10415 constrained cells were outside their region and were moved
regions_check: capture_a: 5206 cells inside X2..X17 Y8..Y53
regions_check: capture_b: 5209 cells inside X109..X124 Y8..Y53
regions_check: passed
```

| Clock, MHz | Target | seed 1 before | seed 1 with the repair |
|------------|-------:|--------------:|-----------------------:|
| core       | 53.33  | 75.03         | 75.18                  |
| cap_l      | 120    | 154.39        | 154.39                 |
| cap_r      | 120    | 143.12        | 139.92                 |
| sys        | 80     | 99.58         | 97.92                  |
| link       | 120    | 174.00        | 175.35                 |
| host       | 60     | 160.10        | 159.90                 |
| sup        | 25     | 85.07         | 85.08                  |

Every clock was met, the hold check found no violation after routing, every
crossing was within its bound and every edge clock cell on its LPF site.
Placement up to the repair is that of the earlier run; routing differs, so
the figures of the other clocks moved by up to 3.2 MHz.

`flow/regions_selftest.sh` (CI step `regions-selftest`) plants an escape
by moving the probe's first movable flop outside its region before
routing: with the repair the check passes and reports the move
(`planted_moved`), without it (`PNR_REGIONS_FIX=0`) the check fails
(`planted_left`), and a run log without the repair's summary line fails
(`moves_missing`).  8 of 8 cases passed.

The picture (`full_500e7e4_seed1.png`) shows seed 1 by unit; the release run routed the same design (`runs/full_500e7e4.md`).
