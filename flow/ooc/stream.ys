# ============================================================================
# stream.ys : out-of-context synthesis of the assembler and scheduler
# ============================================================================

# compare_unit.sv is read for its MULT18X18D blackbox, used by the pacing divider
read_slang rtl/top/ecp5_blackboxes.sv rtl/hull/compare_unit.sv rtl/mem/ram_registered.sv rtl/stream/stream_queue.sv rtl/stream/stream_buffer.sv rtl/stream/stream_fifo.sv rtl/stream/stream_walker.sv rtl/stream/stream_packer.sv rtl/stream/stream_divider.sv rtl/stream/stream_scheduler.sv rtl/stream/stream_top.sv --top stream_top
hierarchy -check -top stream_top

synth_ecp5 -top stream_top -nowidelut
