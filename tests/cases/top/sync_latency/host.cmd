# ============================================================================
# host.cmd : sync pin to time counter latency across the input window
# ============================================================================
# Each step inside the window moves the pulse away from any pulse, then arms
# a time far from the counter (2^32 or 2^33), so that the load is a jump.
# The two pulses just outside the window go out once each, unarmed, and are
# lost, so MISSING_PULSE_COUNT counts them.
log identity
read 0000 50455431

log sync period and the time of the first pulse
write 0013 00000008
write 0010 00005000
write 0011 00000000
write 0012 00000001

log library in slot 2, thresholds and configuration 1
library 2 tests/cases/library_slot.hex
write 0009 00000022
write_burst 0100 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078
write 0007 00000001

log time valid and both frame locks
wait_status 4 1 60000
wait_status 2 1 60000
wait_status 3 1 60000

log recording on 64-sample segments
write 0006 00000040
write 0004 00000001
wait_status 8 1 6000
wait_cycles 3000
write 0004 00000000
wait_cycles 600

log one pulse at 2.699 ns, 1 ps short of the hold time, lost and counted missing
event 1
wait_cycles 600
read 0002 00000010 00000010
read 0023 00000001
read 0003 00000080 00000080

log pulse at 2.7 ns (first allowed), then a load
event 2
write 0011 00000001
write 0010 00000000
write 0012 00000001
wait_status 13 0 3000
read 0002 00000010 00000010

log pulse at 3.125 ns, then a load
event 3
write 0011 00000002
write 0010 00000000
write 0012 00000001
wait_status 13 0 3000
read 0002 00000010 00000010

log pulse at 3.90625 ns, then a load
event 4
write 0011 00000001
write 0010 00000000
write 0012 00000001
wait_status 13 0 3000
read 0002 00000010 00000010

log pulse at 4.6875 ns, then a load
event 5
write 0011 00000002
write 0010 00000000
write 0012 00000001
wait_status 13 0 3000
read 0002 00000010 00000010

log pulse at 5.46875 ns, then a load
event 6
write 0011 00000001
write 0010 00000000
write 0012 00000001
wait_status 13 0 3000
read 0002 00000010 00000010

log pulse at 6.25 ns, then a load
event 7
write 0011 00000002
write 0010 00000000
write 0012 00000001
wait_status 13 0 3000
read 0002 00000010 00000010

log pulse at 7.03125 ns, then a load
event 8
write 0011 00000001
write 0010 00000000
write 0012 00000001
wait_status 13 0 3000
read 0002 00000010 00000010

log pulse at 7.8125 ns, then a load
event 9
write 0011 00000002
write 0010 00000000
write 0012 00000001
wait_status 13 0 3000
read 0002 00000010 00000010

log pulse at 8.59375 ns, then a load
event 10
write 0011 00000001
write 0010 00000000
write 0012 00000001
wait_status 13 0 3000
read 0002 00000010 00000010

log pulse at 9.375 ns, then a load
event 11
write 0011 00000002
write 0010 00000000
write 0012 00000001
wait_status 13 0 3000
read 0002 00000010 00000010

log pulse at 10.15625 ns, then a load
event 12
write 0011 00000001
write 0010 00000000
write 0012 00000001
wait_status 13 0 3000
read 0002 00000010 00000010

log pulse at 10.9375 ns, then a load
event 13
write 0011 00000002
write 0010 00000000
write 0012 00000001
wait_status 13 0 3000
read 0002 00000010 00000010

log pulse at 11.71875 ns, then a load
event 14
write 0011 00000001
write 0010 00000000
write 0012 00000001
wait_status 13 0 3000
read 0002 00000010 00000010

log pulse at 12.499 ns (last allowed), then a load
event 15
write 0011 00000002
write 0010 00000000
write 0012 00000001
wait_status 13 0 3000
read 0002 00000010 00000010

log one pulse at 0.001 ns, 1 ps after the next sys edge, lost and counted missing
event 16
wait_cycles 600
read 0002 00000010 00000010
read 0023 00000002

log sys reset from RESET_CONTROL, which retrains capture; the time returns by a late load
write 0005 00000004
wait_cycles 300
wait_status 4 1 6000
read 0003 00000000 00000007

log pulse at 2.7 ns, then a load
event 17
write 0011 00000001
write 0010 00000000
write 0012 00000001
wait_status 13 0 3000
read 0002 00000010 00000010

log pulse at 12.499 ns, then a load
event 18
write 0011 00000002
write 0010 00000000
write 0012 00000001
wait_status 13 0 3000
read 0002 00000010 00000010

log capture of both sides reset again from RESET_CONTROL, relocked, no flag
write 0005 00000003
wait_status 2 0 3000
wait_status 2 1 60000
wait_status 3 1 60000
read 0003 00000000 00000007

log pulse at 12.499 ns, then a load
event 19
write 0011 00000001
write 0010 00000000
write 0012 00000001
wait_status 13 0 3000
read 0002 00000010 00000010

log pulse at 2.7 ns, then a load
event 20
write 0011 00000002
write 0010 00000000
write 0012 00000001
wait_status 13 0 3000
read 0002 00000010 00000010

log no mismatch, and the two lost pulses missing
read 0021 00000000
read 0023 00000002
