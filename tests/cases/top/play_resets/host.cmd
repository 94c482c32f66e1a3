# ============================================================================
# host.cmd : each domain reset alone during playback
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
write cc40 00010002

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

log sys reset during 16 played segments, PLAY_COUNT written in the first access after it
write_burst 0302 00000080 00000010 00000000 00001000 00000400
write 0300 00000002
event 1
expect_status 01
write_held 0303 00000005 2
window_read play.hex 128 2
wait_bit 0301 4 0 6000
read 0303 00000010

read 0031 00000010

log link reset during 16 played segments, PLAY_COUNT written in the first access after it
write_burst 0302 00000080 00000010 00000000 00001100 00000400
write 0300 00000002
event 2
expect_status 01
write_held 0303 00000005 4
window_read play.hex 128 4
wait_bit 0301 4 0 6000
read 0303 00000010

read 0031 00000020

log cap_l reset during 16 played segments, PLAY_COUNT written in the first access after it
write_burst 0302 00000080 00000010 00000000 00001200 00000400
write 0300 00000002
event 3
expect_status 01
write_held 0303 00000005 0
window_read play.hex 128 6
wait_bit 0301 4 0 6000
read 0303 00000010

read 0031 00000030

log cap_r reset during 16 played segments, PLAY_COUNT written in the first access after it
write_burst 0302 00000080 00000010 00000000 00001300 00000400
write 0300 00000002
event 4
expect_status 01
write_held 0303 00000005 1
window_read play.hex 128 8
wait_bit 0301 4 0 6000
read 0303 00000010

read 0031 00000040

event 5

log core reset in the second of 16 played segments, held write to 0303 for the first host cycle after it, attempt 1
write_burst 0302 00000080 00000010 00000000 00001400 00000400
write 0300 00000002
wait_cycles 250
expect_status any
write_held 0303 00000005 11 1
wait_cycles 20
read_if_done 0303 00000005 00000001
read 0300 00000000
read 0301 00000000 00000030
read 0031 00000000
window_read play.hex 128 1
write 0009 00000022
write_burst 0100 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078
write 0007 00000001

log core reset in the second of 16 played segments, held write to cc40 for the first host cycle after it, attempt 2
write_burst 0302 00000080 00000010 00000000 00001500 00000400
write 0300 00000002
wait_cycles 250
expect_status any
write_held cc40 0abc0def 11 2
wait_cycles 20
read_if_done cc40 0abc0def 00010002
read 0300 00000000
read 0301 00000000 00000030
read 0031 00000000
window_read play.hex 128 2
write 0009 00000022
write_burst 0100 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078
write 0007 00000001

log core reset in the second of 16 played segments, held write to 0304 for the first host cycle after it, attempt 3
write_burst 0302 00000080 00000010 00000000 00001600 00000400
write 0300 00000002
wait_cycles 250
expect_status any
write_held 0304 00000300 11 3
wait_cycles 20
read_if_done 0304 00000300 00000000
read 0300 00000000
read 0301 00000000 00000030
read 0031 00000000
window_read play.hex 128 3
write 0009 00000022
write_burst 0100 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078
write 0007 00000001

log four played segments after the core resets
write_burst 0302 00000080 00000004 00000000 00001700 00000400
write 0300 00000002
wait_bit 0301 4 0 3000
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
