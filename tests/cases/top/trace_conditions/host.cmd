# ============================================================================
# host.cmd : trace conditions on markers, requests and records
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

log trace reset values and refused writes
read_burst 0201 00000000 00000000 00000800 00000000
expect_status 1 0
write 0203 00000000
expect_status 1 0
write 0203 00001000
expect_status 1 0
write 0204 00000000
expect_status 1 0
write 4000 00000000

log time valid and both frame locks
wait_status 4 1 60000
wait_status 2 1 60000
wait_status 3 1 60000

log recording on 64-sample segments
write 0006 00000040
write 0004 00000001
wait_status 8 1 6000
wait_cycles 300

log marker with the restart flag, 32 entries after it
write_burst 0201 00000004 00000080 00000020
write 0200 00000001
wait_status 12 1 20000
trace_dump done

log request on channel 0 to 3 or 8 to 11, 24 entries after it
write_burst 0201 00000001 00000f0f 00000018
write 0200 00000001
wait_status 12 1 20000
trace_dump done

log record amplitude of 12,000 or more, 20 entries after it
write_burst 0201 00000003 00002ee0 00000014
write 0200 00000001
wait_status 12 1 30000
trace_dump done

log armed without a condition, memory read refused, then stopped
write 0201 0000000f
write 0200 00000001
read 0002 00000800 00001800
expect_status 1 0
read 4000 00000000
wait_cycles 300
write 0200 00000002
read 0002 00000000 00001800
trace_dump stopped

log armed again with kind 0, 8 entries
write_burst 0201 00000000 00000000 00000008
write 0200 00000001
wait_status 12 1 20000
trace_dump done

log recording off
write 0004 00000000
wait_cycles 600
read 0021 00000000
