# ============================================================================
# io_check.ys : synthesis of the I/O ring check wrapper
# ============================================================================

read_slang --empty-blackboxes --top pcrd_top_io_check rtl/top/ecp5_blackboxes.sv rtl/host/pcrd_regs_pkg.sv rtl/host/host_synchronizer.sv rtl/host/host_reset_synchronizer.sv rtl/host/host_power_on.sv rtl/host/host_clock_probe.sv rtl/host/host_clock_monitor.sv rtl/host/host_reset_control.sv rtl/host/host_spi_slave.sv rtl/host/host_sample_sink.sv rtl/host/host_sample_source.sv rtl/host/host_set_receiver.sv rtl/host/host_event_source.sv rtl/host/host_crossing_end.sv rtl/host/host_registers.sv rtl/host/host_mdio.sv rtl/host/host_top.sv rtl/top/pcrd_clocks.sv rtl/top/pcrd_io.sv rtl/top/pcrd_top_io_check.sv
hierarchy -check -top pcrd_top_io_check
synth_ecp5 -top pcrd_top_io_check -nowidelut
tee -o build/ooc-host/io_check_stat.txt stat
write_json build/ooc-host/io_check.json
