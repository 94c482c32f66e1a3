# ============================================================================
# host.cmd : command time-out and resynchronization in mid-traffic
# ============================================================================
# COMMAND_TIMEOUT is 8,192 host cycles in tb_top, so a trailer with
# TIMED_OUT starts at most 8,200 cycles after the last byte moved.  Each cut
# command is followed by 8,400 cycles without a byte, which leaves 200
# cycles for the last bytes to move through the pin registers.  The read
# response is held for 12,000 cycles, 1.46 times the time-out.
log identity and version 1.1
read 0000 50455431
read 0001 00010003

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

log known trace settings, a condition that never holds
write_burst 0201 00000005 0000f001 00000100
read_burst 0201 00000005 0000f001 00000100

log write of three words cut after two bytes of its third word
send 57 02 01 00 03 00 00 00 0f 00 00 f0 02 00 00
wait_cycles 8400
receive a5 05 00 02
read_burst 0201 0000000f 0000f002 00000100

log read cut after two of its four header bytes
send 52 02
wait_cycles 8400
receive a5 05 00 00
read 0202 0000f002

log write cut at a word boundary after its first word
send 77 02 02 00 02 00 00 f0 03
wait_cycles 8400
receive a5 05 00 01
read_burst 0201 0000000f 0000f003 00000100

log read response held for 12,000 cycles after its sixth byte, then read in full
stall_tx 12000 6
read_burst 0201 0000000f 0000f003 00000100

log recording off, then the counters
write 0004 00000000
wait_cycles 900
report SEGMENTS_DROPPED 0025 1
report SEGMENTS_REPLAYED 0026 1
report RECORDS_SENT 0028 1
report MARKERS_SENT 0029 1
report RECORDS_ABORTED 002a 1

log CORE_RESET_COUNT over two core resets from RESET_CONTROL, then cleared
read 0030 00000000
write 0005 00000010
wait_mark 3
read 0030 00000001
write 0005 00000010
wait_mark 3
read 0030 00000002
write 0030 00000000
read 0030 00000000
