# ============================================================================
# host.cmd : long domain resets in mid-traffic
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
wait_cycles 4000
read 0018 00000000 00000000

log capture A reset through RESET_CONTROL, an access in the first cycle after
write 0005 00000001
wait_mark 0
write 0202 0000a002
read 0202 0000a002
wait_status 2 1 60000
wait_status 8 1 12000
wait_cycles 1200

log link reset through RESET_CONTROL, an access in the first cycle after
write 0005 00000008
wait_mark 4
write 0202 0000c002
read 0202 0000c002
wait_cycles 1200

log link reset at the pins for 2,400 cycles (20 us) inside a record frame
event 1
wait_mark 4
write 0202 0000c003
read 0202 0000c003
wait_cycles 1200

log sys reset through RESET_CONTROL, an access in the first cycle after
write 0005 00000004
wait_mark 2
write 0202 0000d002
read 0202 0000d002
wait_status 4 1 60000
wait_status 2 1 60000
wait_status 3 1 60000
wait_status 8 1 12000
wait_cycles 1200

log no frame-lock loss counted for forced resets, the sticky flags cleared
read 0027 00000000
write 0003 000003ff

log recording off, then the counters
write 0004 00000000
wait_cycles 900
report SEGMENTS_DROPPED 0025 1
report SEGMENTS_REPLAYED 0026 1
read 0020 00000000
read 002d 00000000
read 002e 00000000
report RECORDS_SENT 0028 1
report MARKERS_SENT 0029 1
report RECORDS_ABORTED 002a 1
