# ============================================================================
# balkhash_tmu.tcl : settings of the three-way block
# ============================================================================

set level_flow_dir     build/flow
set way_count          3

# Outline fixed at RTL freeze from the synthesized netlist with scan flops
set core_sites         3888
set core_rows          308

# The spare and ready flops came after the outline, so the floorplan check
# allows half a point over the sizing target.
set utilization_band   0.005

set spare_sites_file   flow/spare_sites.tcl
