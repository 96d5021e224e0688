# ============================================================================
# balkhash_tmu_4way.tcl : settings of the four-way derivative
# ============================================================================

set level_flow_dir     build/flow_4way
set way_count          4

# Outline from the synthesized netlist with scan, spare and ready flops
set core_sites         4288
set core_rows          340

# Sized with the spare and ready flops counted, so no band above the target
set utilization_band   0.0

set spare_sites_file   flow/spare_sites_4way.tcl
