# ============================================================================
# host.cmd : long sup reset at the pins in mid-traffic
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
wait_cycles 1200

log sup reset for 500 oscillator cycles (20 us): everything restarts
event 1
wait_mark 6
expect_status any
write 0202 00000a01
wait_mark 3 2
expect_status any
write 0202 00000a02
read_if_done 0202 00000a02 00000000

log time settings and configuration 1 again, the time armed after a pulse
write 0013 0000000a
write 0014 0000000a
wait_status 9 1 60000
wait_mark 7
write_word 0010 0
write 0011 00000000
write 0012 00000001
write 0009 00000022
write_burst 0100 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078
write 0007 00000001
write 0006 00000040
wait_status 4 1 60000
wait_status 2 1 60000
wait_status 3 1 60000
write 0004 00000001
wait_status 8 1 12000
wait_cycles 1200

log recording off, then the counters
write 0004 00000000
wait_cycles 900
report SEGMENTS_DROPPED 0025 1
report SEGMENTS_REPLAYED 0026 1
read 0020 00000000
read 002d 00000000
read 002e 00000000
report RECORDS_ABORTED 002a 1
