# ============================================================================
# balkhash_tmu.tcl : settings of the three-way block
# ============================================================================

set level_flow_dir     build/flow
set way_count          3

# Channel above each macro slice for its way's registers
set channel_height     80.0

# Outline fixed at RTL freeze from the synthesized netlist with scan flops
set core_sites         3888
set core_rows          308

# The outline's sizing target, with no band
set utilization_ceiling 0.5300

set spare_sites_file   flow/spare_sites.tcl

# The 80 um channels keep to their way's registers unaided
set channel_max_density 0

# The memory test engine is left to the placer, and the tree builder picks its
# own cells.
set engine_west        0
set cts_cells          {}
