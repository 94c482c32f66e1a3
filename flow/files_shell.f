# ============================================================================
# files_shell.f : prototype shell around the chip
# ============================================================================
# I/O ring and capture
rtl/proto/io_ring.v
rtl/proto/adc_capture.v
rtl/proto/capture_core.v
rtl/proto/capture_lane.v
rtl/proto/capture_gearbox.v
rtl/proto/capture_fifo.v
rtl/proto/capture_train.v
rtl/proto/capture_clock_check.v
rtl/proto/capture_status_cdc.v
rtl/proto/adc_spi.v
rtl/proto/usb_io.v
rtl/proto/adc_spi_registers.v

# speed bridge, sample window and host bridge
rtl/proto/speed_bridge.v
rtl/proto/bridge_recorder.v
rtl/proto/bridge_replayer.v
rtl/proto/bridge_registers.v
rtl/proto/sample_window.v
rtl/proto/usb_port.v
rtl/proto/host_bridge.v

# FPGA top
rtl/proto/pet_proto_top.v
