# ============================================================================
# place.tcl : repair and detailed placement of the stitched design
# ============================================================================

source flow/stage.tcl
open_stage 7_stitch

set_routing_layers -signal $signal_layers
check_constraints
check_macros

# New scan nets join the placement before repair.
global_placement -incremental -timing_driven -keep_resize_below_overflow 0 -density $place_density -random_seed $place_seed

# Clock gates whose registers spread far get a copy for each region.
source flow/gate_clones.tcl
clone_clock_gates

# The channels' density caps served the global placement only.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}

# Every port that switches gets its own buffer.
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design
detailed_placement

# Setup repair after legal placement, since the placer's own repair strung
# long rebuffer chains (over 5,000 cells) on side paths and the scan enable.
# Logic is kept as built, which keeps the equivalence proof short.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set reports $flow_dir/reports
file mkdir $reports
report_checks -corner slow -path_delay max -group_path_count 10 -sort_by_slack -format end > $reports/8_place_setup_ends.rpt
report_checks -corner slow -path_delay max -group_path_count 3 -sort_by_slack -fields {slew cap fanout} > $reports/8_place_setup.rpt
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay min -group_path_count 10 -sort_by_slack -format end > $reports/8_place_hold_ends_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_place_electrical.rpt

set cell_area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
set worst_setup [worst_slack -corner slow -max]
set fields [list \
    worst_setup_slow_ns [format %.3f $worst_setup] \
    tns_slow_ns         [format %.3f [total_negative_slack -corner slow -max]] \
    worst_hold_fast_ns  [format %.3f [worst_slack -corner fast -min]] \
    worst_hold_slow_ns  [format %.3f [worst_slack -corner slow -min]] \
    cell_area_um2       [format %.0f $cell_area] \
    setup_goal          [expr {$worst_setup >= $setup_goal_ns ? "met" : "missed"}]]
set summary [open $reports/8_place_summary.txt w]
foreach {key value} $fields { puts $summary [format "%-20s %s" $key $value] }
close $summary
puts "place: $fields"

save_stage 8_place
