# ============================================================================
# layout.tcl : layout tool options beyond OpenROAD's
# ============================================================================

# Clock tree skew bound and sink slew aim. No clock net gets the tree's
# double spacing, whose wires ran round the macro rows' blockage farther.
set cts_tool_options [list -max_skew $cts_max_skew -max_sink_slew $cts_max_sink_slew -apply_ndr none]

# Hold repair pads only the ends that miss the margin. Without this the
# repair also pads ends that already meet it, about 1,000 cells a stage.
set hold_repair_options {-hold_missed_only}

# The ECO's setup repair weighs cell area against period. At the default
# price it stopped 0.15 ns short of its margin on the routed layout, where the
# core has over 100% of the cells' area free.
set eco_opt_config {-area_per_period 10}

