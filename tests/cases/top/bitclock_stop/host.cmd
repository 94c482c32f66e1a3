# ============================================================================
# host.cmd : ADC B bit clock stopped in mid-traffic, once resumed, once not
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

log recording on 160-sample segments
write 0006 000000a0
write 0004 00000001
wait_status 8 1 6000
wait_cycles 1500

log both sides trained once and locked, no frame loss yet
write 0003 000003ff
read 0002 0000000c 0000000c
read 000c 0000017c
read 000d 0000017c
read 0003 00000000 00000006
read 0027 00000000

# The STATUS word is up to 20 sup cycles old, so bit 3 clears at most
# 3.4 us after the stop: 2.5 us in the clock check and 0.9 us to the host.
log bit clock of ADC B stopped for 30 us: frame loss, side B held in reset
event 1
wait_status 3 0 210
read 000d 00000100 0000ffff
read 0003 00000004 00000006
read 0027 00010000
wait_cycles 1000
read 0002 00000000 00000108
read 000d 00000100 0000ffff
read 0027 00010000

log bit clock back: one retraining of side B, side A untouched
wait_status 3 1 60000
read 000d 0000027c
read 000c 0000017c
read 0027 00010000
wait_status 8 1 12000
wait_cycles 2000

log bit clock of ADC B stopped to the end of the run
write 0003 000003ff
event 2
wait_status 3 0 210
read 000d 00000200 0000ffff
read 0003 00000004 00000006
read 0027 00020000
wait_cycles 6000
read 0002 00000000 00000108
read 000d 00000200 0000ffff
read 0027 00020000

log counters
report SEGMENTS_DROPPED 0025 1
report SEGMENTS_REPLAYED 0026 1
report RECORDS_SENT 0028 1
report MARKERS_SENT 0029 1
report RECORDS_ABORTED 002a 1
