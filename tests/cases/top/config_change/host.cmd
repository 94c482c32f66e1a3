# ============================================================================
# host.cmd : configuration changes in mid-traffic
# ============================================================================
log identity
read 0000 50455431

log sync period and the time of the first pulse
write 0013 0000000a
write 0010 0000a000
write 0011 00000000
write 0012 00000001

log libraries in slots 2 and 3, configuration 1
library 2 tests/cases/library_slot.hex
library 3 tests/cases/library_slot.hex
write 0009 00000032
write 000a 0000ff00
write_burst 0100 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078
write 0007 00000001

log refused while configuration 1 is pending
expect_status 1 0
write 0100 00320064
expect_status 1 0
write 0007 00000009
expect_status 1 0
write 000a 00000001
read 0008 00010100 0001ff00
read 0100 003c0078

log time valid and both frame locks
wait_status 4 1 60000
wait_status 2 1 60000
wait_status 3 1 60000

log recording, configuration 1 applies at the first segment
write 0006 00000040
write 0004 00000001
wait_status 8 1 6000
wait_cycles 1500
read 0008 00000101 0001ffff
read 000b 0000000c 000000ff

log a library write to a slot in use is refused
expect_status 1 0
write 8800 00000000

log configuration 2 in mid-traffic
write_burst 0100 006400c8 003c0078 006400c8 003c0078 006400c8 003c0078 006400c8 003c0078 006400c8 003c0078 006400c8 003c0078 006400c8 003c0078 006400c8 003c0078
write 000a 000000ff
write 0009 00000023
write 0007 00000002
wait_cycles 1500
read 0008 00000202 0001ffff

log configuration 3 in mid-traffic
write_burst 0100 0028005a 0028005a 0028005a 0028005a 0028005a 0028005a 0028005a 0028005a 0028005a 0028005a 0028005a 0028005a 0028005a 0028005a 0028005a 0028005a
write 000a 00000000
write 0009 00000022
write 0007 00000003
wait_cycles 1500
read 0008 00000303 0001ffff
wait_cycles 1500
write 0004 00000000
wait_cycles 600

log slot 3 is free again
read 000b 00000004 000000ff
read 0021 00000000

log SEG_LENGTH written while recording, 64 to 128 and back to 64 samples
write 0004 00000001
wait_status 8 1 6000
wait_cycles 600
write 0006 00000080
read 0006 00000080
wait_cycles 900
write 0006 00000040
read 0006 00000040
wait_cycles 600
write 0004 00000000
wait_cycles 600
