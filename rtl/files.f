# RTL sources of pcrd_top, one path a line, packages first
rtl/host/pcrd_regs_pkg.sv
rtl/top/pcrd_clocks.sv
rtl/top/pcrd_io.sv
rtl/top/pcrd_top.sv
rtl/top/reset_stage.sv
rtl/host/host_clock_monitor.sv
rtl/host/host_clock_probe.sv
rtl/host/host_crossing_end.sv
rtl/host/host_event_source.sv
rtl/host/host_mdio.sv
rtl/host/host_power_on.sv
rtl/host/host_registers.sv
rtl/host/host_reset_control.sv
rtl/host/host_reset_synchronizer.sv
rtl/host/host_sample_sink.sv
rtl/host/host_sample_source.sv
rtl/host/host_set_receiver.sv
rtl/host/host_spi_slave.sv
rtl/host/host_synchronizer.sv
rtl/host/host_top.sv
rtl/link/link_decode_rom.sv
rtl/link/link_deskew.sv
rtl/link/link_lane.sv
rtl/link/link_output_fifo.sv
rtl/link/link_parser.sv
rtl/link/link_receiver.sv
rtl/link/link_skew_fifo.sv
rtl/mem/ram_registered.sv
rtl/mem/mem_arbiter.sv
rtl/mem/mem_controller.sv
rtl/mem/mem_link_fifo.sv
rtl/mem/mem_occupancy.sv
rtl/mem/mem_held_frames.sv
rtl/mem/mem_top.sv
rtl/mem/sdram_capture.sv
rtl/slot/slot_fifo.sv
rtl/slot/slot_manager.sv
rtl/slot/slot_packet_writer.sv
rtl/slot/slot_reader.sv
rtl/slot/slot_writer.sv
rtl/alloc/alloc_channel.sv
rtl/alloc/alloc_feeder.sv
rtl/hull/compare_unit.sv
rtl/hull/hull_builder.sv
rtl/hull/hull_fifo.sv
rtl/hull/slope_code.sv
rtl/search/block_walk.sv
rtl/search/pool_lane.sv
rtl/search/slope_search.sv
rtl/search/threshold_scan.sv
rtl/tier2/tier2_builder.sv
rtl/tier2/tier2_code.sv
rtl/tier2/tier2_count.sv
rtl/tier2/tier2_emit.sv
rtl/tier2/tier2_fill.sv
rtl/tier2/tier2_ram.sv
rtl/stream/stream_buffer.sv
rtl/stream/stream_divider.sv
rtl/stream/stream_fifo.sv
rtl/stream/stream_packer.sv
rtl/stream/stream_queue.sv
rtl/stream/stream_scheduler.sv
rtl/stream/stream_top.sv
rtl/stream/stream_walker.sv
rtl/mac/mac_crc_byte.sv
rtl/mac/mac_port.sv
rtl/mac/mac_receiver.sv
rtl/mac/mac_synchronizer.sv
rtl/mac/mac_transmitter.sv
