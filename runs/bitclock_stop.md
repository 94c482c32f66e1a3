# Stopped ADC bit clock in mid-traffic

When one ADC's bit clock stopped while recording, the design kept reporting
frame lock on that side.  The side's frame lock is a flop of its own cap
clock, which stops with the bit clock, so supervision never saw a loss.  The
mend in 70246fe adds a clock check in the shell that counts the toggles of
each cap clock in 1 us windows and clears the frame lock that supervision
watches while the clock is out of range (Specification, Section 3.8).  The
scenario `bitclock_stop` was written from the specification to show the old
fault and the new behavior.

## Testbench and scenario

The board events `bitclock_stop_a` and `bitclock_stop_b` hold the bit clock,
the frame lane and the data lanes of one ADC for the given number of
microseconds.  The ADC model queues no frame from the next sample edge on,
so the lanes stop together after the frames already sent, and resume with
the current sample.  The sample clock and the other ADC keep running.

A bit clock monitor per side (`tb/bitclock_monitor.v`) watches each outage
and counts a host script failure when:

* the side had frame lock at the stop and its capture reset (rst_cap_l_n or
  rst_cap_r_n) has not fallen 3 us after the last bit clock edge,
* a segment whose first sample was never sent reaches the core,
* the first marker after an outage that broke frame lock lacks FRAME_LOSS or
  DROPPED,
* no marker follows an outage before the next stop or the end of the run.

The scenario records on 160-sample segments, stops ADC B's bit clock for
30 us, and then stops it again until the end of the run (138 us).  The host
script checks the registers below, and petmodel checks every record and
marker as in the other scenarios.

| Phase                  | Register check                                                            |
|------------------------|---------------------------------------------------------------------------|
| before the stop        | STATUS bits 2 and 3 set, CAPTURE_A and CAPTURE_B 0x0000017C, FRAME_LOSS_COUNT 0 |
| outage, within 3.5 us  | STATUS bit 3 clear (polled, 210 host cycles)                              |
| outage                 | CAPTURE_B bits 15:0 0x0100, FLAGS FRAME_LOSS_B without FRAME_LOSS_A, FRAME_LOSS_COUNT 0x00010000 |
| outage, 20 us later    | STATUS bits 3 and 8 clear, CAPTURE_B 0x0100, FRAME_LOSS_COUNT unchanged   |
| clock back             | STATUS bit 3 set within 1 ms, CAPTURE_B 0x0000027C, CAPTURE_A 0x0000017C, recording again |
| final stop             | STATUS bit 3 clear within 3.5 us, CAPTURE_B 0x0200, FLAGS FRAME_LOSS_B, FRAME_LOSS_COUNT 0x00020000 |
| 100 us into it         | the same, STATUS bit 8 clear                                              |
| end                    | SEGMENTS_DROPPED, SEGMENTS_REPLAYED, RECORDS_SENT, MARKERS_SENT against the testbench and petmodel, RECORDS_ABORTED 0 |

The 3.5 us bound on STATUS bit 3 is the 2.5 us of the clock check, two sup
cycles of synchronizer and up to 20 sup cycles of STATUS age.

## Results

The scenario was copied with the testbench into a worktree at 60be185, the
commit before the mend, and run there.  It fails the same way in Verilator
and Icarus with the behavioral cells, 16 host script failures and two of the
monitor.  The first outage gave:

    tb: 370.644 us bit clock of ADC B stopped, frame lock 1, time valid 1, samples lost from 29642
    tb: 373.669 us bit clock of ADC B: no capture reset within 3 us of the last bit clock edge
    usb_host_model: FAIL line 43: wait_status timed out
    usb_host_model: FAIL line 44: read data differ
    usb_host_model:   word 0 read 0000017c expected 00000100 mask 0000ffff
    usb_host_model: FAIL line 45: read data differ
    usb_host_model:   word 0 read 00000020 expected 00000004 mask 00000006
    usb_host_model: FAIL line 46: read data differ
    usb_host_model:   word 0 read 00000000 expected 00010000 mask ffffffff
    usb_host_model: FAIL line 54: read data differ
    usb_host_model:   word 0 read 0000017c expected 0000027c mask ffffffff

On the branch (8bc68a9, RTL of 70246fe) it passes in three pairs:

    tb: 370.644 us bit clock of ADC B stopped, frame lock 1, time valid 1, samples lost from 29642
    tb: 371.506 us capture reset of side B 0.848 us after the last bit clock edge
    tb: 400.644 us bit clock of ADC B back after 30.000 us, capture reset asserted
    tb: 518.683 us capture B writes its first entry at edge 14159 after the release
    tb: 555.291 us first marker after the stop of ADC B at time 44101, flags 14
    tb: 589.506 us capture reset of side B 0.936 us after the last bit clock edge
    check: 18 segments, 101 records, 0 mismatches

Side B wrote its first entry 118 us after the clock came back, which is
the time of one training.  The values read are compared below.

| Read                                 | 60be185                     | 8bc68a9                   |
|--------------------------------------|-----------------------------|---------------------------|
| capture reset after the last edge    | none in the outage          | 0.848 us, 0.936 us        |
| STATUS in the outage                 | 0x0000023F (lock B set)     | 0x00000237                |
| CAPTURE_B in the outage              | 0x0000017C                  | 0x00000100                |
| FLAGS after the stop                 | 0x00000020 (SEGMENT_DROPPED)| FRAME_LOSS_B set          |
| FRAME_LOSS_COUNT in the outage       | 0x00000000                  | 0x00010000                |
| CAPTURE_B when lock B reads set      | 0x0000017C (no retraining)  | 0x0000027C                |
| CAPTURE_B, count at the final stop   | 0x0000037C, 0x00010000      | 0x00000200, 0x00020000    |

At 60be185 the side lost frame lock only after the clock came back, when
the first frames failed the frame pattern.  That loss raised FRAME_LOSS, so
the first marker after the outage carried flags 0x14 there as well, and the
marker check alone does not tell the two designs apart.  The capture reset
check and the register reads do.

The run times below were taken with three runs side by side on the shared
15-core machine.

| Pair                     | 60be185 | 8bc68a9 | Verdict at 8bc68a9 |
|--------------------------|--------:|--------:|--------------------|
| Verilator, behavioral    |   139 s |   113 s | pass               |
| Icarus, behavioral       |   207 s |   164 s | pass               |
| Verilator, FPGA          | not run |   109 s | pass               |

`make test` runs the scenario in Verilator with the behavioral cells, which
is faster than Icarus and keeps the SRAM unknowns of the behavioral set.
`make full` runs it in Icarus with the behavioral cells and in Verilator
with the FPGA cells, like every short scenario.

## Planted faults

Each monitor check is seen to fail in `flow/plants.sh` (make full) on the
whole scenario, with a plant that changes only the monitor's view.  The
script passed 29 of 29 cases in Verilator with the behavioral cells (511 s)
and in Icarus with the FPGA cells (672 s), three runs side by side.  In both,
each plant failed on its own check alone:

| Case            | Plant                           | Failures                                                   |
|-----------------|---------------------------------|------------------------------------------------------------|
| `clock_reset`   | capture reset hidden            | 2, no capture reset within 3 us of the last bit clock edge |
| `clock_flags`   | FRAME_LOSS cleared              | 1, first marker after the outage without FRAME_LOSS and DROPPED |
| `clock_time`    | marker time moved to the stop   | 1, segment recorded in the outage                          |
| `clock_markers` | markers hidden                  | 1, no marker after the outage before the next stop         |

The testbench self-test (`flow/tb_selftest.sh`) runs an events file with both
new names, which passes, and one with `bitclock_stop_c`, which stops the run
with "unknown event".  It passed 19 of 19 cases in 228 s.  The capture unit
testbench, which shares the ADC model, passed its short set.

## Not checked

* ADC A's bit clock was stopped in no run, and neither clock was stopped
  while its side was training or unlocked.
* The 2.5 us bound of the clock check was not met at its worst phase.  Both
  stops fell early in a 1 us window and the reset came 0.85 and 0.94 us after
  the last edge.  STATUS bit 3 was only seen clear within the 210-cycle poll.
* A bit clock at the wrong rate, which the ADC model cannot make, and the
  10 ms training time-out during a long stop were not run.
* The netlist run takes the events but has no bit clock monitor.
* The register values are exact for this stimulus and these output delays,
  so a change of training or of the write-phase bin needs new values.

## On the final RTL

After the whole-word status crossing (6d4836b) the scenario ran again on
main at af4e4ee in Verilator with the behavioral cells and passed in 151 s
with 18 segments, 101 records and 0 mismatches, alone beside one other run.
