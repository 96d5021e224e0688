# ============================================================================
# floorplan.tcl : outline, rows, tracks and macro slices
# ============================================================================

source flow/stage.tcl

set_thread_count $thread_count
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $sram_dir/lef/$master.lef
}
read_timing_views
read_verilog $flow_dir/1_synth.v
link_design $design
read_constraints

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline from the measured area, flops counted as their scan twins
# ----------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[dict exists $scan_twins [$master getName]]} {
        set twin [$db findMaster [dict get $scan_twins [$master getName]]]
        set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    }
    set cell_area [expr {$cell_area + $area}]
}

set core_width  [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

# The outline is frozen, so a netlist that has grown shows here. Area
# recovery may leave it up to three points below the target, and anything
# smaller is taken for an incomplete netlist.
if {$utilization > $target_utilization + 0.01 || $utilization < $target_utilization - 0.03} {
    error [format "floorplan: utilization %.2f%% on the frozen outline, target %.0f%%" \
        [expr {100.0 * $utilization}] [expr {100.0 * $target_utilization}]]
}

set margin_x    [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y    [expr {ceil($core_margin / $row_height) * $row_height}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.2f%%" \
    $cell_area $macro_area $core_width $core_height [expr {100.0 * $utilization}]]

# ----------------------------------------------------------------------------
# Tracks on the cells' grid
# ----------------------------------------------------------------------------
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ----------------------------------------------------------------------------
# Macro slices
# ----------------------------------------------------------------------------
# Each way's pair is found by master and by the way index in its name.
set slices [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $macro_masters} continue
    if {![regexp $way_pattern [$inst getName] -> way]} {
        error "floorplan: no way index in macro [$inst getName]"
    }
    if {[dict exists $slices $way $master]} {
        error "floorplan: way $way has two $master"
    }
    dict set slices $way $master $inst
}
if {[dict size $slices] != $way_count} {
    error "floorplan: found [dict size $slices] way slices, expected $way_count"
}

set core        [$block getCoreArea]
set core_x0     [expr {double([$core xMin]) / $dbu}]
set core_y0     [expr {double([$core yMin]) / $dbu}]
set core_xc     [expr {double([$core xMin] + [$core xMax]) / 2 / $dbu}]
set width_64    [expr {double([[$db findMaster $macro_64] getWidth]) / $dbu}]
set width_32    [expr {double([[$db findMaster $macro_32] getWidth]) / $dbu}]
set macro_height [expr {double([[$db findMaster $macro_64] getHeight]) / $dbu}]
set stack_width [expr {$width_64 + $macro_gap + $width_32}]
set stack_x0    [expr {round(($core_xc - $stack_width / 2) / $site_width) * $site_width}]

foreach way [lsort -integer [dict keys $slices]] {
    set y [expr {$core_y0 + $way * ($macro_height + $channel_height)}]
    place_macro -macro_name [[dict get $slices $way $macro_64] getName] \
        -location [list $stack_x0 $y] -orientation $macro_orientation -exact
    place_macro -macro_name [[dict get $slices $way $macro_32] getName] \
        -location [list [expr {$stack_x0 + $width_64 + $macro_gap}] $y] -orientation $macro_orientation -exact
}
foreach way [dict keys $slices] {
    foreach master $macro_masters {
        [dict get $slices $way $master] setPlacementStatus FIRM
    }
}

# Rows stop short of each macro, and pieces too short to use are dropped.
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y -row_min_width $row_min_width

# The gap between the two macros of a slice takes no cells.
foreach way [dict keys $slices] {
    set box [[dict get $slices $way $macro_64] getBBox]
    set x0 [$box xMax]
    set x1 [[[dict get $slices $way $macro_32] getBBox] xMin]
    odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]
}

check_macros

save_stage 2_floorplan
