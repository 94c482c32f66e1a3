# ============================================================================
# host.cmd : sync faults, a core reset and drifting clocks
# ============================================================================
log identity
read 0000 50455431

log sync period, calibration window and the time of the first pulse
write 0013 0000000a
write 0014 0000000c
write 0010 00002000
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

log recording
write 0006 00000040
write 0004 00000001
wait_status 8 1 6000
wait_cycles 1200

log two sync pulses left out, the counter keeps running
event 1
wait_cycles 3000
read 0023 00000002
read 0002 00000010 00000010

log a noise pulse on sync: mismatch, resync from two pulses
event 2
wait_cycles 600
read 0021 00000001
wait_status 4 1 12000
read 0002 00000000 00000080
read 0003 00000008 00000008
wait_led 2 1 100
write 0003 000003ff
wait_led 2 0 200
wait_cycles 1200

log oscillator offset changed while recording
event 3
wait_cycles 1200

log core reset in mid-traffic, configuration 4 after it
write 0005 00000010
expect_status any
read 0000 00000000 00000000
wait_cycles 600
read 0008 00000000
write 0009 00000022
write_burst 0100 0037006e 0037006e 0037006e 0037006e 0037006e 0037006e 0037006e 0037006e 0037006e 0037006e 0037006e 0037006e 0037006e 0037006e 0037006e 0037006e
write 0007 00000004
write 0006 00000040
write 0004 00000001
wait_status 8 1 6000
wait_cycles 1500
read 0008 00000404 0001ffff
write 0004 00000000
wait_cycles 600
