# ============================================================================
# wide_flops.sed : starting netlist with every small scan flop widened
# ============================================================================

s/ sg13g2_sdfrbpq_1 / sg13g2_sdfrbp_2 /
