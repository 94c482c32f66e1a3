# ============================================================================
# host.cmd : host and sup resets during playback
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

log test case into the sample window
window_write play.hex 128

log time valid and both frame locks
wait_status 4 1 60000
wait_status 2 1 60000
wait_status 3 1 60000

log recording on 256-sample segments, then off and the bridge empty
write 0006 00000100
write 0004 00000001
wait_status 8 1 6000
wait_cycles 900
write 0004 00000000
wait_bit 0301 6 1 3000

log host reset in a window read during 16 played segments, a read as the next command
write_burst 0302 00000080 00000010 00000000 00001800 00000400
write 0300 00000002
event 1
cut_read cc00 64
read 0300 00000002
read 0303 00000010

log host reset between commands, a read as soon as it ends
event 2
wait_mark 5
read 0300 00000002
window_read play.hex 128 3
wait_bit 0301 4 0 6000
read 0031 00000010
wait_cycles 1800

log sup reset during 16 played segments: the window returns to idle with its settings at reset
write_burst 0302 00000080 00000010 00000000 00001900 00000400
write 0300 00000002
event 3
wait_mark 6
expect_status 00/02
read 0300 00000000
wait_mark 3 2
read 0300 00000000
read 0301 00000000 0000003f
read_burst 0302 00000800 00000001 00000000 00000000 00001000
read 0031 00000000

log the window written again after the sup reset, configuration 1 and four played segments
window_write play.hex 128
write 0009 00000022
write_burst 0100 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078
write 0007 00000001
wait_bit 0301 6 1 60000
write_burst 0302 00000080 00000004 00000000 00001a00 00000400
write 0300 00000002
wait_bit 0301 4 0 6000
read 0031 00000004
wait_cycles 900

log counters at the end
report SEGMENTS_PLAYED 0031 1
report MARKERS_SENT 0029 1
report MARKERS_LOST 002f 1
report SEGMENTS_REPLAYED 0026 1
report UPDATE_IGNORED_COUNT 002e 1
report RECORDS_SENT 0028 1
report RECORDS_ABORTED 002a 1
report OVERRUN_COUNT 002d 1
report REQUEST_COUNT 0070 16
report BUSY_COUNT 0060 16
