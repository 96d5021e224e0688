# ============================================================================
# detail_route.tcl : detailed routes, fill and routed reports
# ============================================================================

set ::clock_tree_built 1
source flow/stage.tcl
open_stage 10_grt

set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $flow_dir/reports

# ----------------------------------------------------------------------------
# Detailed routes
# ----------------------------------------------------------------------------
detailed_route -output_drc $reports/11_route_drc.rpt \
    -bottom_routing_layer $bottom_signal_layer -top_routing_layer $top_signal_layer \
    -or_seed $route_seed -verbose 1

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fill only, because decap cells break rule M1.b of the kit's deck.
filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
check_antennas -report_file $reports/11_route_antennas.rpt
check_power_grid -net VDD
check_power_grid -net VSS

# The database and DEF are written before extraction, which drops the router's patches.
save_stage 11_route

extract_for_timing 11_route
report_stage 11_route
