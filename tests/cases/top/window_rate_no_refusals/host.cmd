# ============================================================================
# host.cmd : whole-window rates at the pins without refusals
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

log whole window written in one command, 16,384 words
rate start
write_series c000 16384 43
rate window_write 900 0

# The window keeps bits 27:16 and 11:0 of each word.
log whole window read back in one command
rate start
read_series c000 16384 43 0fff0fff
rate window_read 0 900

log time valid and both frame locks
wait_status 4 1 60000
wait_status 2 1 60000
wait_status 3 1 60000

log recording on 64-sample segments
write 0006 00000040
write 0004 00000001
wait_status 8 1 6000
wait_cycles 1200
write 0004 00000000
wait_cycles 600
