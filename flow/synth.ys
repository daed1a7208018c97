# ============================================================================
# synth.ys : Yosys synthesis of the whole design for the LFE5U-85F
# ============================================================================

# Run through tools/synth_run.py, which stops at the label soft_resets:, marks
# the flip-flops of small synchronous-reset groups (tools/soft_resets.py) and
# goes on from the label. Run with `yosys -s`, nothing is marked.
# -cmp2softlogic: comparisons with a constant take LUTs, not carry chains
# (388 CCU2C fewer, 98 LUT4 more on the whole design).
# The hierarchy is flattened after the coarse passes and the memory mapping,
# so the gate-level passes optimise across unit boundaries (1,630 TRELLIS_COMB
# fewer at 4eaa6e7). Flattening before memory_libmap gives 154 fewer, but
# memory_libmap then takes eight minutes on the one flat module.
# Per-unit figures come from the cell names (tools/unit_resources.py).

hierarchy -check -top pcrd_top
synth_ecp5 -top pcrd_top -nowidelut -cmp2softlogic -noflatten -run :map_gates
flatten
techmap -map flow/carry_map.v -map +/techmap.v
synth_ecp5 -top pcrd_top -nowidelut -cmp2softlogic -run map_gates:map_ffs

soft_resets:
# synchronous resets of the marked flip-flops become logic in front of D
dfflegalize -cell $_DFF_?_ 01 -cell $_DFFE_??_ 01 a:pcrd_soft_reset
synth_ecp5 -top pcrd_top -nowidelut -cmp2softlogic -run map_ffs:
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
