# ============================================================================
# host.cmd : core resets at the pins and after a write's answer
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

log core reset at the pins for 2 cycles, a write sent as it starts
event 1
wait_mark 8
expect_status any
write 0202 0000e002
wait_cycles 40
read_if_done 0202 0000e002 00000000
read 0004 00000000
write 0009 00000022
write_burst 0100 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078
write 0007 00000001
write 0006 00000040
write 0004 00000001
wait_status 8 1 12000
wait_cycles 900

log core reset at the pins for 5 cycles, a write sent as it starts
event 2
wait_mark 8
expect_status any
write 0202 0000e005
wait_cycles 40
read_if_done 0202 0000e005 00000000
read 0004 00000000
write 0009 00000022
write_burst 0100 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078
write 0007 00000001
write 0006 00000040
write 0004 00000001
wait_status 8 1 12000
wait_cycles 900

log core reset at the pins for 6 cycles, a write sent as it starts
event 3
wait_mark 8
expect_status any
write 0202 0000e006
wait_cycles 40
read_if_done 0202 0000e006 00000000
read 0004 00000000
write 0009 00000022
write_burst 0100 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078
write 0007 00000001
write 0006 00000040
write 0004 00000001
wait_status 8 1 12000
wait_cycles 900

log core reset at the pins for 7 cycles, a write sent as it starts
event 4
wait_mark 8
expect_status any
write 0202 0000e007
wait_cycles 40
read_if_done 0202 0000e007 00000000
read 0004 00000000
write 0009 00000022
write_burst 0100 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078
write 0007 00000001
write 0006 00000040
write 0004 00000001
wait_status 8 1 12000
wait_cycles 900

log core reset at the pins for 8 cycles, a write sent as it starts
event 5
wait_mark 8
expect_status any
write 0202 0000e008
wait_cycles 40
read_if_done 0202 0000e008 00000000
read 0004 00000000
write 0009 00000022
write_burst 0100 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078
write 0007 00000001
write 0006 00000040
write 0004 00000001
wait_status 8 1 12000
wait_cycles 900

log core reset at the pins for 12 cycles, a write sent as it starts
event 6
wait_mark 8
expect_status any
write 0202 0000e00c
wait_cycles 40
read_if_done 0202 0000e00c 00000000
read 0004 00000000
write 0009 00000022
write_burst 0100 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078
write 0007 00000001
write 0006 00000040
write 0004 00000001
wait_status 8 1 12000
wait_cycles 900

log core reset at the pins for 24 cycles, a write sent as it starts
event 7
wait_mark 8
expect_status any
write 0202 0000e018
wait_cycles 40
read_if_done 0202 0000e018 00000000
read 0004 00000000
write 0009 00000022
write_burst 0100 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078
write 0007 00000001
write 0006 00000040
write 0004 00000001
wait_status 8 1 12000
wait_cycles 900

log core reset at the pins for 2,000 cycles, an access in the first cycle after
event 8
wait_mark 3
write 0202 0000e100
read 0202 0000e100
write 0009 00000022
write_burst 0100 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078
write 0007 00000001
write 0006 00000040
write 0004 00000001
wait_status 8 1 12000
wait_cycles 900

log core reset from the first core cycle after the answer to RESET_CONTROL
event 9
write 0005 00000010
wait_mark 3
read 0004 00000000
write 0009 00000022
write_burst 0100 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078
write 0007 00000001
write 0006 00000040
write 0004 00000001
wait_status 8 1 12000
wait_cycles 900

log recording off, then the counters
write 0004 00000000
wait_cycles 900
report SEGMENTS_DROPPED 0025 1
report SEGMENTS_REPLAYED 0026 1
report RECORDS_ABORTED 002a 1
read 0020 00000000
read 002d 00000000
read 002e 00000000
