# ============================================================================
# host.cmd : a test case played between recorded segments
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

log test case into the sample window, one channel read back
window_write play.hex 256
window_read play.hex 256 9

log time valid and both frame locks
wait_status 4 1 60000
wait_status 2 1 60000
wait_status 3 1 60000

log recording on 256-sample segments
write 0006 00000100
write 0004 00000001
wait_status 8 1 6000
wait_cycles 1800

log recording off, then the bridge empty
write 0004 00000000
wait_bit 0301 6 1 3000

log six played segments of 256 samples, stride 4,096
write_burst 0302 00000100 00000006 56780000 00001234 00001000
read_burst 0302 00000100 00000006 56780000 00001234 00001000
write 0300 00000002

log refused while playback runs
expect_status 01 0
write 0303 00000002
expect_status 01 0
write 0004 00000001
expect_status 01 0
write c005 00000000
expect_status 01 0
write 0300 00000001
expect_status 01 0
write 0300 00000002
read 0300 00000002
read 0301 00000050 00000070

log window read during playback
window_read play.hex 256 5
wait_bit 0301 4 0 3000
read 0300 00000000
read 0303 00000006
read 0031 00000006

log playback until stopped, the stop sent behind the start
write 0303 00000000
write 0304 56790000
write_queued 0300 00000002 00 0300 00000000 00
read 0301 00000030 00000030
wait_bit 0301 4 0 3000
read 0031 00000007

log recording again
write 0004 00000001
wait_status 8 1 6000
wait_cycles 1800
write 0004 00000000
wait_cycles 900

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
report REQUEST_COUNT 0070 16
report BUSY_COUNT 0060 16
