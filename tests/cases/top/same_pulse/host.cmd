# ============================================================================
# host.cmd : same pulse on all 16 channels
# ============================================================================
log identity
read 0000 50455431
read 0001 00010003

log sync period and the time of the first pulse
write 0013 0000000a
write 0010 00002000
write 0011 00000000
write 0012 00000001

log library in slot 2, thresholds and configuration 1
library 2 tests/cases/library_slot.hex
write 0009 00000022
write 000a 00000000
write_burst 0100 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078
write 0007 00000001
read 0008 00010100 0001ff00

log time valid and both frame locks
wait_status 4 1 60000
wait_status 2 1 60000
wait_status 3 1 60000

log recording on 64-sample segments
write 0006 00000040
write 0004 00000001
wait_status 8 1 6000
wait_cycles 3000
read 0008 00000101 0001ffff
wait_cycles 6000
write 0004 00000000
wait_cycles 600

log counters
read 0021 00000000
read 0024 00000000 00000000
read 0026 00000000 00000000
read 0028 00000000 00000000
