# ============================================================================
# host.cmd : ADC register access, test patterns and a retraining
# ============================================================================
log identity
read 0000 50455431

log sync period and the time of the first pulse
write 0013 0000000a
write 0010 00005000
write 0011 00000000
write 0012 00000001

log library in slot 2, thresholds and configuration 1
library 2 tests/cases/library_slot.hex
write 0009 00000022
write 000a 00000000
write_burst 0100 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078
write 0007 00000001

log time valid, both frame locks, ADC set-up done and no transfer yet
wait_status 4 1 60000
wait_status 2 1 60000
wait_status 3 1 60000
read 000f 00040000
read 000e 00000000

log recording on 64-sample segments
write 0006 00000040
write 0004 00000001
wait_status 8 1 6000

log ADC register 0x00 is refused to the host
expect_status 1 0
write 000e 00000001
expect_status 1 0
write 000e 02000002
read 000e 00000000

log ADC A read back, a second command refused while busy
write 000e 01460000
read 000f 00050000 00070000
expect_status 1 0
write 000e 03100000
read 000e 01460000
wait_cycles 3000
read 000f 00068801

log ADC B spare register written and read back
write 000e 02101234
wait_cycles 1100
read 000f 00068801
write 000e 03100000
wait_cycles 3000
read 000f 00061234
write 0004 00000000
wait_cycles 600

log deskew pattern on ADC A and custom pattern on ADC B, then normal output
write 000e 00250040
wait_cycles 1100
write 000e 02250010
wait_cycles 1100
write 000e 00250000
wait_cycles 1100
write 000e 02250000
wait_cycles 1100
read 0002 0000000c 0000000c

log an ADC A read meets the retraining after frame errors on ADC A
write 000e 01460000
event 1
wait_cycles 600
read 0027 00000001 0000ffff
wait_status 2 1 60000
read 000f 00068801

log counters
read 0021 00000000
read 0024 00000000 00000000
