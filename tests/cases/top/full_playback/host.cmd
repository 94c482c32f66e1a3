# ============================================================================
# host.cmd : 120 played segments of a rated-load test case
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

log rated-load test case into the whole sample window, one channel read back
window_write play.hex 2048
window_read play.hex 2048 11

log time valid and both frame locks
wait_status 4 1 60000
wait_status 2 1 60000
wait_status 3 1 60000

log recording on 2,048-sample segments for 100 us, then off and the bridge empty
write 0006 00000800
write 0004 00000001
wait_status 8 1 6000
wait_cycles 6000
write 0004 00000000
wait_bit 0301 6 1 6000

log 120 played segments back to back in time, 4.6 ms at one sample per core cycle
write_burst 0302 00000800 00000078 00000000 00002000 00000800
write 0300 00000002
wait_cycles 270000
wait_bit 0301 4 0 30000
read 0031 00000078

log recording again for 100 us, then 100 us for the queues to drain
write 0004 00000001
wait_status 8 1 6000
wait_cycles 6000
write 0004 00000000
wait_cycles 6000

log counters at the end
report SEGMENTS_PLAYED 0031 1
report MARKERS_SENT 0029 1
report MARKERS_LOST 002f 1
report SEGMENTS_REPLAYED 0026 1
report SEGMENTS_DROPPED 0025 1
report UPDATE_IGNORED_COUNT 002e 1
report RECORDS_SENT 0028 1
report RECORDS_ABORTED 002a 1
report OVERRUN_COUNT 002d 1
show 0060 16
show 0070 16
