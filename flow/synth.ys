# ============================================================================
# synth.ys : Yosys synthesis of the whole design for the LFE5U-85F
# ============================================================================

hierarchy -check -top pcrd_top
synth_ecp5 -top pcrd_top -nowidelut -noflatten -run :map_gates
techmap -map flow/carry_map.v -map +/techmap.v
synth_ecp5 -top pcrd_top -nowidelut -noflatten -run map_gates:
tee -q -o @OUT@/units.txt stat
flatten
opt_clean
tee -q -o @OUT@/stat.txt stat

# ----------------------------------------------------------------------------
# open carry chain ends, netlist for nextpnr only
# ----------------------------------------------------------------------------
design -save gates
techmap -max_iter 1 -map flow/carry_map.v -D CARRY_INPUT t:CCU2C
select -set carry_out t:CCU2C %co1:+[COUT] t:CCU2C %d
select -set carry_read @carry_out %co1 @carry_out %d %ci1 @carry_out %i
techmap -max_iter 1 -map flow/carry_map.v -D CARRY_OUTPUT @carry_out @carry_read %d x:* %d %ci1:+[COUT] t:CCU2C %i
write_json @OUT@/pcrd_top.json
design -load gates
