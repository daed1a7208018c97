# ============================================================================
# host.ys : out-of-context synthesis of the host unit
# ============================================================================

read_slang --top host_top rtl/host/pcrd_regs_pkg.sv rtl/host/host_synchronizer.sv rtl/host/host_reset_synchronizer.sv rtl/host/host_power_on.sv rtl/host/host_clock_probe.sv rtl/host/host_clock_monitor.sv rtl/host/host_reset_control.sv rtl/host/host_spi_slave.sv rtl/host/host_sample_sink.sv rtl/host/host_registers.sv rtl/host/host_mdio.sv rtl/host/host_top.sv
hierarchy -check -top host_top
synth_ecp5 -top host_top -nowidelut
