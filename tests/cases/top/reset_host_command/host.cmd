# ============================================================================
# host.cmd : host resets inside commands in mid-traffic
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

log recording on 64-sample segments
write 0006 00000040
write 0004 00000001
wait_status 8 1 6000
wait_cycles 1200

log a known value in TRACE_VALUE
write 0202 0000f001

log host reset for 2 cycles after three of the five command bytes of a write
event 1
cut_write 0202 0000f011 0000f012
read 0202 0000f001

log host reset for 300 cycles in the data of the third word of a burst write
event 2
cut_write 0202 0000f021 0000f022 0000f023 0000f024 0000f025 0000f026
read 0202 0000f022

log host reset for 2 cycles in the third word of a read response
event 3
cut_read 0000 6
read 0000 50455431

log host reset for 300 cycles while a write waits for its answer, the core has taken it
event 4
cut_write 0202 0000f031
read 0202 0000f031

log host reset for 2 cycles in the host cycle in which a write's request rises
event 5
cut_write 0202 0000f041
read 0202 0000f031

log host reset for 300 cycles after three of the five command bytes of a write
event 6
cut_write 0202 0000f061 0000f062 0000f063
read 0202 0000f031
wait_cycles 600

log recording off, then the counters
write 0004 00000000
wait_cycles 900
report SEGMENTS_DROPPED 0025 1
report SEGMENTS_REPLAYED 0026 1
read 0020 00000000
read 002d 00000000
read 002e 00000000
report RECORDS_SENT 0028 1
report MARKERS_SENT 0029 1
report RECORDS_ABORTED 002a 1
