# ============================================================================
# files_tb.f : top-level testbench and its board models
# ============================================================================
tb/adc_model.v
tb/usb_host_model.v
tb/link_receiver.v
tb/spi_monitor.v
tb/siwu_monitor.v
tb/tb_resets.v
tb/tb_resets_none.v
tb/tb_regmap.v
tb/tb_reset_ports.v
tb/tb_reset_plants.v
tb/load_monitor.v
tb/sync_monitor.v
tb/trace_probe.v
tb/window_monitor.v
tb/bitclock_monitor.v
tb/tb_top.v
