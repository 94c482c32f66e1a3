# ============================================================================
# host.cmd : a domain reset during each snapshot, each alone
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
write_burst 0100 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078 003c0078
write 0007 00000001

log time valid and both frame locks
wait_status 4 1 60000
wait_status 2 1 60000
wait_status 3 1 60000

log recording on 2,048-sample segments
write 0006 00000800
write 0004 00000001
wait_status 8 1 12000

log snapshot armed, a cap_l reset once its marker has passed
write_burst 0201 00000004 00000020 00000001
write 0200 00000001
write 0300 00000001
wait_status 12 1 12000
event 1
wait_mark 0
read 0301 00000003 0000000f
wait_cycles 3000
read 0301 00000004 0000000f

log snapshot cap_l
show 0308 3
show c000 256
show c3f8 8
show d400 8
show d7f8 8
show e800 8
show ebf8 8
show fc00 256
show fff8 8

log frame lock A and recording again
wait_status 2 1 60000
wait_status 8 1 12000

log snapshot armed, a cap_r reset once its marker has passed
write_burst 0201 00000004 00000020 00000001
write 0200 00000001
write 0300 00000001
wait_status 12 1 12000
event 2
wait_mark 1
read 0301 00000003 0000000f
wait_cycles 3000
read 0301 00000004 0000000f

log snapshot cap_r
show 0308 3
show c000 256
show c3f8 8
show d400 8
show d7f8 8
show e800 8
show ebf8 8
show fc00 256
show fff8 8

log frame lock B and recording again
wait_status 3 1 60000
wait_status 8 1 12000

log snapshot armed, a link reset once its marker has passed
write_burst 0201 00000004 00000020 00000001
write 0200 00000001
write 0300 00000001
wait_status 12 1 12000
event 3
wait_mark 4
read 0301 00000003 0000000f
wait_cycles 3000
read 0301 00000004 0000000f

log snapshot link
show 0308 3
show c000 256
show c3f8 8
show d400 8
show d7f8 8
show e800 8
show ebf8 8
show fc00 256
show fff8 8

log snapshot armed, a host reset once its marker has passed
write_burst 0201 00000004 00000020 00000001
write 0200 00000001
write 0300 00000001
wait_status 12 1 12000
event 4
wait_mark 5
read 0301 00000003 0000000f
wait_cycles 3000
read 0301 00000004 0000000f

log snapshot host
show 0308 3
show c000 256
show c3f8 8
show d400 8
show d7f8 8
show e800 8
show ebf8 8
show fc00 256
show fff8 8

# A sys reset forced at its synchronizer would bypass the supervisor, whose
# sequence takes the time state to HOLDOVER and reloads the counter, so the
# sys reset comes from RESET_CONTROL as on the board.
log snapshot armed, a sys reset once its marker has passed
write_burst 0201 00000004 00000020 00000001
write 0200 00000001
write 0300 00000001
wait_status 12 1 12000
write 0005 00000004
wait_mark 2
read 0301 00000003 0000000f
wait_cycles 3000
read 0301 00000004 0000000f

log snapshot sys
show 0308 3
show c000 256
show c3f8 8
show d400 8
show d7f8 8
show e800 8
show ebf8 8
show fc00 256
show fff8 8

log time valid, both frame locks and recording again
wait_status 4 1 60000
wait_status 2 1 60000
wait_status 3 1 60000
wait_status 8 1 12000

log playback settings away from their reset values
write_burst 0302 00000100 00000003 00001234 00000005 00002000
read_burst 0302 00000100 00000003 00001234 00000005 00002000

log snapshot armed, a core reset once its marker has passed
write_burst 0201 00000004 00000020 00000001
write 0200 00000001
write 0300 00000001
wait_status 12 1 12000
event 5
wait_mark 3
read 0301 00000000 0000003f
read 0300 00000000
read_burst 0308 00000000 00000000 00000000
read_burst 0302 00000800 00000001 00000000 00000000 00001000
read 0004 00000000

# A buffer pending at the core release is replayed whole before the counters
# are read, 38.4 us for 2,048 samples after the discard window.
log last replays and the link drain
wait_cycles 6000
report SEGMENTS_DROPPED 0025 1
report SEGMENTS_REPLAYED 0026 1
