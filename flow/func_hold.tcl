# ============================================================================
# func_hold.tcl : functional hold repair after the shift stage
# ============================================================================

# The shift stage repairs slew and hold in mode shift, and its resized
# drivers can take functional hold at the macro inputs below zero unseen, so
# functional hold is repaired last, with 0.05 ns more margin at the macros.
set ::clock_tree_built 1
source flow/stage.tcl
open_stage 13_shift

set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $flow_dir/reports

extract_for_timing 13a_func_hold_start
report_stage 13a_func_hold_start

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set macro_clocks [get_pins {*u_macro/A_CLK *u_macro/A_BIST_CLK}]
set_clock_uncertainty -hold [expr {$hold_uncertainty_ns + $macro_hold_margin_ns}] $macro_clocks

remove_fillers
global_route -start_incremental
repair_hold $func_hold_margin_ns
# Hold padding on the reset tree can push rst_n past its 6.0 ns bound, which
# only the maximum-delay paths feel at these periods.
repair_timing -setup -skip_pin_swap -setup_margin $reset_bound_margin_ns
# That repair may speed up padded paths, so hold is padded again.
repair_hold $func_hold_margin_ns

detailed_placement
global_route -end_incremental

# ----------------------------------------------------------------------------
# Routes and fill again
# ----------------------------------------------------------------------------
detailed_route -output_drc $reports/13a_func_hold_drc.rpt \
    -bottom_routing_layer $bottom_signal_layer -top_routing_layer $top_signal_layer \
    -or_seed $route_seed -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas -report_file $reports/13a_func_hold_antennas.rpt
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 13a_func_hold
set_clock_uncertainty -hold $hold_uncertainty_ns $macro_clocks

extract_for_timing 13a_func_hold
report_stage 13a_func_hold

# ----------------------------------------------------------------------------
# Macro inputs short of the margin on the final routes
# ----------------------------------------------------------------------------
# Hold repair works on estimated wires, and on the final extraction a few
# macro data inputs fell short of the macro margin. Each gets a delay cell of
# its own, and the routes are mended in place.
set_clock_uncertainty -hold [expr {$hold_uncertainty_ns + $macro_hold_margin_ns}] $macro_clocks
set short_pins {}
foreach pin [get_pins *u_macro/A_*] {
    if {[get_property $pin direction] ne "input"} continue
    set slack [get_property $pin slack_min]
    if {$slack ne "INF" && $slack < 0.0} { lappend short_pins $pin }
}
set_clock_uncertainty -hold $hold_uncertainty_ns $macro_clocks
puts "func_hold: [llength $short_pins] macro inputs padded with $macro_pad_cell"

# Any other endpoint below the final aim on the final routes gets a delay cell
# too, where its setup slack can take one.
set short_ends 0
foreach path [find_timing_paths -path_delay min -slack_max $final_hold_aim_ns -group_path_count 10000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} continue
    if {[string match *u_macro/A_* [get_full_name $pin]]} continue
    if {[lsearch -exact $short_pins $pin] >= 0} continue
    set setup [get_property $pin slack_max]
    if {$setup eq "INF" || $setup < $final_pad_setup_ns} {
        puts "func_hold: [get_full_name $pin] is below the hold aim, and its setup slack $setup takes no delay cell"
        continue
    }
    lappend short_pins $pin
    incr short_ends
}
puts "func_hold: $short_ends register inputs below $final_hold_aim_ns ns padded with $macro_pad_cell"
if {[llength $short_pins]} {
    remove_fillers
    global_route -start_incremental
    foreach pin $short_pins {
        insert_buffer -buffer_cell $macro_pad_cell -load_pins $pin -buffer_name macro_pad -net_name macro_pad
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $reports/13a_func_hold_pad_drc.rpt \
        -bottom_routing_layer $bottom_signal_layer -top_routing_layer $top_signal_layer \
        -or_seed $route_seed -verbose 1
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    check_antennas -report_file $reports/13a_func_hold_pad_antennas.rpt
    save_stage 13a_func_hold
    extract_for_timing 13a_func_hold
    report_stage 13a_func_hold
}

