# ============================================================================
# host.cmd : USB port handed to the host program, then the counters
# ============================================================================
log host program
pipe usb_to_fpga.fifo usb_from_fpga.fifo

log recording off, then the last replays and the link drain
write 0004 00000000
wait_cycles 9000
read 0008 00000101 0001ffff

log counters of the accounting
report MARKERS_SENT 0029 1
report MARKERS_LOST 002f 1
report SEGMENTS_REPLAYED 0026 1
report UPDATE_IGNORED_COUNT 002e 1
report RECORDS_SENT 0028 1
report RECORDS_ABORTED 002a 1
report OVERRUN_COUNT 002d 1
report SEGMENTS_PLAYED 0031 1
report REQUEST_COUNT 0070 16
report BUSY_COUNT 0060 16

log counters and high-water marks for the rated-load report
show 0006 1
show 0020 15
show 0040 64
