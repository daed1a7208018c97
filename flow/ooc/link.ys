# ============================================================================
# link.ys : out-of-context synthesis of the link receiver
# ============================================================================

read_verilog -sv rtl/link/link_decode_rom.sv
read_verilog -sv rtl/link/link_lane.sv
read_verilog -sv rtl/link/link_skew_fifo.sv
read_verilog -sv rtl/link/link_deskew.sv
read_verilog -sv rtl/link/link_parser.sv
read_verilog -sv rtl/link/link_output_fifo.sv
read_verilog -sv rtl/link/link_receiver.sv
hierarchy -check -top link_receiver

synth_ecp5 -top link_receiver -nowidelut -noflatten
