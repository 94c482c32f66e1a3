# ============================================================================
# host.cmd : one link reset in mid-traffic, the run ends soon after
# ============================================================================
log identity
read 0000 50455431

log sync period, calibration window and the time of the first pulse
write 0013 0000000a
write 0014 0000000a
write 0010 00002000
write 0011 00000000
write 0012 00000001

log library in slot 2 and configuration 1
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
wait_cycles 600

log link reset for 300 cycles with frames waiting
event 1
wait_mark 8
wait_mark 4
wait_cycles 120

log recording off
write 0004 00000000
wait_cycles 900
