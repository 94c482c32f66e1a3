# ============================================================================
# host.cmd : playback requests against a busy bridge and a core reset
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

log recording on 64-sample segments
write 0006 00000040
write 0004 00000001
wait_status 8 1 6000
wait_cycles 1200

log CONTROL = 0 and 61 playback requests in one batch: the first is refused,
log one after the bridge is empty starts 16 segments, the rest are refused
write_burst 0302 00000080 00000010 20000000 00000000 00000400
write_queued 0004 00000000 00 0300 00000002 01 0300 00000002 any 0300 00000002 any 0300 00000002 any 0300 00000002 any 0300 00000002 any 0300 00000002 any 0300 00000002 any 0300 00000002 any 0300 00000002 any 0300 00000002 any 0300 00000002 any 0300 00000002 any 0300 00000002 any 0300 00000002 any 0300 00000002 any 0300 00000002 any 0300 00000002 any 0300 00000002 any 0300 00000002 any 0300 00000002 any 0300 00000002 any 0300 00000002 any 0300 00000002 any 0300 00000002 any 0300 00000002 any 0300 00000002 any 0300 00000002 any 0300 00000002 any 0300 00000002 any 0300 00000002 any 0300 00000002 any 0300 00000002 any 0300 00000002 any 0300 00000002 any 0300 00000002 any 0300 00000002 any 0300 00000002 any 0300 00000002 any 0300 00000002 any 0300 00000002 any 0300 00000002 any 0300 00000002 any 0300 00000002 any 0300 00000002 any 0300 00000002 any 0300 00000002 any 0300 00000002 any 0300 00000002 any 0300 00000002 any 0300 00000002 any 0300 00000002 any 0300 00000002 any 0300 00000002 any 0300 00000002 any 0300 00000002 any 0300 00000002 any 0300 00000002 any 0300 00000002 any 0300 00000002 any 0300 00000002 any
wait_bit 0301 4 0 3000
read 0031 00000010
read 0300 00000000

log recording again
write 0004 00000001
wait_status 8 1 6000
wait_cycles 900

event 1
log core reset in recording, WINDOW_MODE 2 held for the first host cycle after it, attempt 1
expect_status 01/02
write_held 0300 00000002 11 1
read 0300 00000000
read 0301 00000000 00000030
read 0031 00000000
write 0009 00000022
write_burst 0100 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078
write 0007 00000001
write 0006 00000040
write 0004 00000001
wait_status 8 1 12000
wait_cycles 900

log core reset in recording, WINDOW_MODE 2 held for the first host cycle after it, attempt 2
expect_status 01/02
write_held 0300 00000002 11 2
read 0300 00000000
read 0301 00000000 00000030
read 0031 00000000
write 0009 00000022
write_burst 0100 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078
write 0007 00000001
write 0006 00000040
write 0004 00000001
wait_status 8 1 12000
wait_cycles 900

log core reset in recording, WINDOW_MODE 2 held for the first host cycle after it, attempt 3
expect_status 01/02
write_held 0300 00000002 11 3
read 0300 00000000
read 0301 00000000 00000030
read 0031 00000000
write 0009 00000022
write_burst 0100 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078
write 0007 00000001
write 0006 00000040
write 0004 00000001
wait_status 8 1 12000
wait_cycles 900

log recording off, the bridge empty, then two played segments
write 0004 00000000
wait_bit 0301 6 1 3000
write_burst 0302 00000080 00000002 30000000 00000000 00000400
write 0300 00000002
wait_bit 0301 4 0 3000
read 0031 00000002

log recording again, then off with 15 us for the queues to drain
write 0004 00000001
wait_status 8 1 6000
wait_cycles 900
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
