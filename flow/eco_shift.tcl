# ============================================================================
# eco_shift.tcl : hold repair in scan shift, rerouted in place
# ============================================================================

# In shift both clocks run at 40 ns and scan_en is timed against each of them.
# The flow mode cuts the arrival counted from hclk at clk registers, so its
# hold into the scan enables of clk registers is repaired here, in mode shift.
set ::env(SDC_MODE) shift
set ::clock_tree_built 1
source flow/stage.tcl
open_stage 12_eco

set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $flow_dir/reports

extract_for_timing 13_shift_start
report_stage 13_shift_start

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Shift runs at 40 ns, so this mode sees no setup on the functional paths.
# The margin is kept small to pad only the ends that miss, and leave the
# functional paths as the ECO stage left them.
# scan_en counted from the fabric clock's registers reaches compute scan
# enables late in the tree, and sign-off's maximum-RC slow corner read one
# such path 0.14 ns worse than the flow, so those paths get more margin.
set_clock_uncertainty -hold [expr {$hold_uncertainty_ns + $shift_cross_hold_margin_ns}] \
    -from [get_clocks hclk] -to [get_clocks clk]
remove_fillers
global_route -start_incremental
repair_hold $shift_hold_margin_ns
repair_design -cap_margin $eco_cap_margin -slew_margin $eco_slew_margin
# Hold padding on the reset tree can push rst_n past its 6.0 ns bound, which
# only the maximum-delay paths feel at these periods.
repair_timing -setup -skip_pin_swap -setup_margin $reset_bound_margin_ns
detailed_placement
global_route -end_incremental

# ----------------------------------------------------------------------------
# Routes and fill again
# ----------------------------------------------------------------------------
detailed_route -output_drc $reports/13_shift_drc.rpt \
    -bottom_routing_layer $bottom_signal_layer -top_routing_layer $top_signal_layer \
    -or_seed $route_seed -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas -report_file $reports/13_shift_antennas.rpt
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 13_shift

extract_for_timing 13_shift
report_stage 13_shift
