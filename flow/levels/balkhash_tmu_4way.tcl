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

# Sized with the spare and ready flops counted, so no band above the target
set utilization_band   0.0

set spare_sites_file   flow/spare_sites_4way.tcl

# Routed stages are timed on sign-off's RC corners: the technology LEF's cut
# resistances and the capacitance scaled for each corner. On the platform's
# extraction the first pass read up to 0.5 ns more slack than sign-off on
# the drain address paths to the macro rows.
set extract_at_corners 1
