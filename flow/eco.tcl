# ============================================================================
# eco.tcl : repair on the extracted routes, rerouted in place
# ============================================================================

set ::clock_tree_built 1
source flow/stage.tcl
open_stage 11_route

set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $flow_dir/reports

extract_for_timing 12_eco_start
report_stage 12_eco_start

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
remove_fillers
global_route -start_incremental
# Macro clock leads, planned again on the routed layout's extraction
source flow/macro_lead.tcl
plan_macro_leads
repair_design -cap_margin $eco_cap_margin -slew_margin $eco_slew_margin
set_opt_config {*}$eco_opt_config
repair_timing -setup -skip_pin_swap -setup_margin $eco_setup_margin_ns
repair_hold $hold_margin_ns
detailed_placement
global_route -end_incremental

# ----------------------------------------------------------------------------
# Routes and fill again
# ----------------------------------------------------------------------------
detailed_route -output_drc $reports/12_eco_drc.rpt \
    -bottom_routing_layer $bottom_signal_layer -top_routing_layer $top_signal_layer \
    -or_seed $route_seed -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas -report_file $reports/12_eco_antennas.rpt
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 12_eco

extract_for_timing 12_eco
report_stage 12_eco
