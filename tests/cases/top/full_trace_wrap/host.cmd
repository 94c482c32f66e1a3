# ============================================================================
# host.cmd : trace memory wrapped by a long post depth, read back in full
# ============================================================================
log identity
read 0000 50455431

log sync period and the time of the first pulse
write 0013 0000000a
write 0010 00004000
write 0011 00000000
write 0012 00000001

log library in slot 2, thresholds and configuration 1
library 2 tests/cases/library_slot.hex
write 0009 00000022
write 000a 00000000
write_burst 0100 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078
write 0007 00000001

log time valid and both frame locks
wait_status 4 1 60000
wait_status 2 1 60000
wait_status 3 1 60000

log recording on 2,048-sample segments
write 0004 00000001
wait_status 8 1 6000

log record amplitude of 12,000 or more, 4,095 entries after it
write_burst 0201 00000003 00002ee0 00000fff
write 0200 00000001
wait_status 12 1 120000
write 0004 00000000
read 0204 0000000e 0000000f
trace_dump wrapped
wait_cycles 600
