# ============================================================================
# host.cmd : sync pin to time counter latency at every phase
# ============================================================================
# Each step moves the pulse away from any pulse, then arms a time far from
# the counter (2^32 or 2^33), so that the load is a jump.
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
wait_cycles 3000
write 0004 00000000
wait_cycles 600

log pulse -3/8 of a sys period from the centre, then a load
event 1
write 0011 00000001
write 0010 00000000
write 0012 00000001
wait_status 13 0 3000
read 0002 00000010 00000010

log pulse -2/8 of a sys period from the centre, then a load
event 2
write 0011 00000002
write 0010 00000000
write 0012 00000001
wait_status 13 0 3000
read 0002 00000010 00000010

log pulse -1/8 of a sys period from the centre, then a load
event 3
write 0011 00000001
write 0010 00000000
write 0012 00000001
wait_status 13 0 3000
read 0002 00000010 00000010

log pulse +0/8 of a sys period from the centre, then a load
event 4
write 0011 00000002
write 0010 00000000
write 0012 00000001
wait_status 13 0 3000
read 0002 00000010 00000010

log pulse +1/8 of a sys period from the centre, then a load
event 5
write 0011 00000001
write 0010 00000000
write 0012 00000001
wait_status 13 0 3000
read 0002 00000010 00000010

log pulse +2/8 of a sys period from the centre, then a load
event 6
write 0011 00000002
write 0010 00000000
write 0012 00000001
wait_status 13 0 3000
read 0002 00000010 00000010

log pulse +3/8 of a sys period from the centre, then a load
event 7
write 0011 00000001
write 0010 00000000
write 0012 00000001
wait_status 13 0 3000
read 0002 00000010 00000010

log sys reset from RESET_CONTROL, which retrains capture; the time returns by a late load
write 0005 00000004
wait_cycles 300
wait_status 4 1 6000
read 0003 00000000 00000007

log pulse -3/8 of a sys period from the centre, then a load
event 8
write 0011 00000002
write 0010 00000000
write 0012 00000001
wait_status 13 0 3000
read 0002 00000010 00000010

log pulse +0/8 of a sys period from the centre, then a load
event 9
write 0011 00000001
write 0010 00000000
write 0012 00000001
wait_status 13 0 3000
read 0002 00000010 00000010

log capture of both sides reset again from RESET_CONTROL, relocked, no flag
write 0005 00000003
wait_status 2 0 3000
wait_status 2 1 60000
wait_status 3 1 60000
read 0003 00000000 00000007

log pulse -1/8 of a sys period from the centre, then a load
event 10
write 0011 00000001
write 0010 00000000
write 0012 00000001
wait_status 13 0 3000
read 0002 00000010 00000010

log pulse +1/8 of a sys period from the centre, then a load
event 11
write 0011 00000002
write 0010 00000000
write 0012 00000001
wait_status 13 0 3000
read 0002 00000010 00000010

log no mismatch and no missing pulse
read 0021 00000000
read 0023 00000000
