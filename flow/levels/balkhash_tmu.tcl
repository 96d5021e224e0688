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

# The spare and ready flops came after the outline, so the floorplan check
# allows half a point over the sizing target.
set utilization_band   0.005

set spare_sites_file   flow/spare_sites.tcl

# Release 1.3 timed its routed stages on the platform's extraction, and keeps
# it so that its database stays as signed off.
set extract_at_corners 0
