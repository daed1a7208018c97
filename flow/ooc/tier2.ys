# ============================================================================
# tier2.ys : out-of-context synthesis of the Tier-2 builder
# ============================================================================

read_slang rtl/tier2/tier2_ram.sv rtl/tier2/tier2_count.sv rtl/tier2/tier2_emit.sv rtl/tier2/tier2_fill.sv rtl/tier2/tier2_code.sv rtl/tier2/tier2_builder.sv --top tier2_builder
hierarchy -check -top tier2_builder

synth_ecp5 -top tier2_builder -nowidelut
