# ============================================================================
# balkhash_tmu_4way.tcl : settings of the four-way derivative
# ============================================================================

set level_flow_dir     build/flow_4way
set way_count          4

# Channel above each macro slice. The way's own registers took a fifth of an
# 80 um channel in the first pass, and the rest drew the lanes and the refit
# out of the band above the stack, so the channels are 50 um and the band
# 120 um taller.
set channel_height     50.0

# Outline from the synthesized netlist with scan, spare and ready flops
set core_sites         4288
set core_rows          340

# The outline's sizing target, with no band
set utilization_ceiling 0.5300

set spare_sites_file   flow/spare_sites_4way.tcl

# Density cap of the 50 um channels, above the ways' registers and compare
# trees, which take about a third of each
set channel_max_density 45

# The memory test engine is fixed west of the stack. With it there the tree
# builder kept to buffers alone (CTS-0934), which added a fifth to the
# latency, so its cells are named, inverters first.
set engine_west        1
set cts_cells          {sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16 sg13g2_buf_8 sg13g2_buf_16}
