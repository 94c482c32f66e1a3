# ============================================================================
# host.cmd : trace condition entry after the memory has wrapped
# ============================================================================
# Channel 15 is silenced while the trace is armed on its requests, so the
# memory wraps on the other channels' activity before the condition entry.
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

log recording on 2,048-sample segments, channel 15 requests in configuration 1
write 0004 00000001
wait_status 8 1 6000
wait_cycles 6000

log configuration 2, channel 15 at 4,095, above any pulse
write 010f 003c0fff
write 0007 00000002
wait_cycles 6000

log request on channel 15, 256 entries after it; the memory wraps first
write_burst 0201 00000001 00008000 00000100
write 0200 00000001
wait_cycles 48000
read 0204 00000009 0000000f

log configuration 3, channel 15 back at 120
write 010f 003c0078
write 0007 00000003
wait_status 12 1 60000
write 0004 00000000
read 0204 0000000e 0000000f
trace_dump middle
wait_cycles 600
