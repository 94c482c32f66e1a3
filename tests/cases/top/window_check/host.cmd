# ============================================================================
# host.cmd : USB port handed to the host program, then the counters
# ============================================================================
log host program
pipe usb_to_fpga.fifo usb_from_fpga.fifo

log port back with the script
read 0000 50455431

log recording off, then the last replays and the link drain
write 0004 00000000
wait_cycles 9000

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
