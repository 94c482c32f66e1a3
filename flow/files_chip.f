# ============================================================================
# files_chip.f : chip RTL, silicon and prototype alike
# ============================================================================
# crossing and reset cells
rtl/common/cdc_sync2.v
rtl/common/cdc_handshake_bus.v
rtl/common/cdc_gray_fifo.v
rtl/common/reset_cell.v

# chip core
rtl/chip/chip_core.v
rtl/chip/core_admission.v
rtl/chip/core_builder.v
rtl/chip/core_channel.v
rtl/chip/core_dispatch.v
rtl/chip/core_engine.v
rtl/chip/core_fifo.v
rtl/chip/core_library.v
rtl/chip/core_registers.v

# event link
rtl/chip/link_tx.v
rtl/chip/link_crc32.v
rtl/chip/link_encoder.v
rtl/chip/link_fifo.v
rtl/chip/link_framer.v
rtl/chip/link_serializer.v

# registers and trace
rtl/chip/reg_port.v
rtl/chip/trace_capture.v

# time base and supervision
rtl/chip/timebase.v
rtl/chip/supervisor.v
rtl/chip/sup_capture_side.v
rtl/chip/sup_monitor.v
rtl/chip/sup_regs.v
rtl/chip/sup_reset.v
rtl/chip/sup_seal.v
rtl/chip/sup_time.v

# chip top
rtl/chip/pet_chip.v
