# ============================================================================
# mem.ys : out-of-context synthesis of the mem unit
# ============================================================================

read_slang rtl/top/ecp5_blackboxes.sv rtl/mem/ram_registered.sv rtl/mem/mem_top.sv rtl/mem/mem_link_fifo.sv rtl/mem/mem_arbiter.sv rtl/mem/mem_controller.sv rtl/mem/mem_occupancy.sv rtl/mem/sdram_capture.sv --top mem_top
synth_ecp5 -nowidelut -top mem_top
