# ============================================================================
# host.cmd : link held in reset, then link FIFO refusing writes
# ============================================================================
log identity
read 0000 50455431

log sync period, calibration window and the time of the first pulse
write 0013 0000000a
write 0014 0000000a
write 0010 0000a000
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

log recording in segments of 64 samples
write 0006 00000040
write 0004 00000001
wait_status 8 1 6000
wait_cycles 3000

log link reset held for 3200 us (256,000 sample periods)
event 1
wait_cycles 192000
wait_cycles 3000

log link FIFO refusing writes for 3200 us
event 2
wait_cycles 192000
wait_cycles 3000

log recording stopped, then 800 us for the queues to drain
write 0004 00000000
wait_cycles 48000

log counters at the end
report MARKERS_SENT 0029 1
report MARKERS_LOST 002f 1
report SEGMENTS_REPLAYED 0026 1
report UPDATE_IGNORED_COUNT 002e 1
report RECORDS_SENT 0028 1
report RECORDS_ABORTED 002a 1
report OVERRUN_COUNT 002d 1
report REQUEST_COUNT 0070 16
report BUSY_COUNT 0060 16
read 0021 00000000
