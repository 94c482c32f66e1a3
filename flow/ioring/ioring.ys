# ============================================================================
# ioring.ys : synthesis of the I/O ring alone
# ============================================================================
read_verilog -sv ../../rtl/common/cdc_sync2.v
read_verilog -sv ../../rtl/proto/capture_lane.v
read_verilog -sv ../../rtl/proto/capture_gearbox.v
read_verilog -sv ../../rtl/proto/capture_train.v
read_verilog -sv ../../rtl/proto/capture_fifo.v
read_verilog -sv ../../rtl/proto/capture_core.v
read_verilog -sv ../../rtl/proto/adc_capture.v
read_verilog -sv ../../rtl/proto/adc_spi.v
read_verilog -sv ../../rtl/proto/usb_io.v
read_verilog -sv ../../rtl/proto/io_ring.v
read_verilog -sv ioring_top.v
synth_ecp5 -top ioring_top -json ../../build/ioring/ioring_top.json
