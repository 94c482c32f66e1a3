# ============================================================================
# host.cmd : trace on a reject in a burst, then a core reset while armed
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

log recording on 64-sample segments
write 0006 00000040
write 0004 00000001
wait_status 8 1 6000

# The stimulus adds a burst to the rated load, because at the rated load
# alone BL stays far below its limit and no request is rejected (BL peaked
# at 20 of 48 in full_rated at 4cc242f).
log any reject, armed before the burst at sample 36,000, 32 entries after it
write_burst 0201 00000002 00000000 00000020
wait_cycles 5000
read 0003 00000000 00000100
write 0200 00000001
wait_status 12 1 60000
trace_dump done
read 0003 00000100 00000100

log armed without a condition, then a core reset
write 0201 0000000f
write 0200 00000001
read 0002 00000800 00001800
write 0005 00000010
expect_status any
read 0000 00000000 00000000
wait_cycles 600
read_burst 0201 00000000 00000000 00000800 00000000
read 0002 00000000 00001800

log configuration 1 again, then a trace on a marker with the restart flag
write 0009 00000022
write_burst 0100 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078
write 0007 00000001
write_burst 0201 00000004 00000080 00000010
write 0200 00000001
write 0006 00000040
write 0004 00000001
wait_status 12 1 20000
trace_dump done

log recording off
write 0004 00000000
wait_cycles 600
