# ============================================================================
# host.cmd : clock stall, frame errors and domain resets in mid-traffic
# ============================================================================
log identity
read 0000 50455431

log sync period, calibration window and the time of the first pulse
write 0013 0000000a
write 0014 0000000a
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

log recording, then a calibration window
write 0006 00000040
write 0004 00000001
wait_status 8 1 6000
wait_cycles 4000
read 0018 00000000 00000000

log link reset in mid-traffic
write 0005 00000008
read 0000 50455431
wait_cycles 1200

log system clock stopped for 3 us: holdover, sys reset, retraining
event 1
wait_cycles 600
read 0020 00000001
read 0003 00000001 00000001
wait_status 4 1 60000
wait_status 2 1 60000
wait_status 3 1 60000
wait_status 8 1 12000
write 0003 000003ff
wait_cycles 1200

log bit errors on the frame lane of ADC A
event 2
wait_cycles 600
read 0027 00000001 0000ffff
wait_status 2 1 60000
wait_status 8 1 12000
wait_cycles 1200

log capture reset of side B in mid-traffic
write 0005 00000002
wait_cycles 60
wait_status 3 1 60000
wait_status 8 1 12000
wait_cycles 1200

log sys reset in mid-traffic
write 0005 00000004
wait_cycles 600
wait_status 4 1 60000
wait_status 2 1 60000
wait_status 3 1 60000
wait_status 8 1 12000
wait_cycles 1200
write 0004 00000000
wait_cycles 600

log counters
read 0021 00000000
read 0025 00000000 00000000
