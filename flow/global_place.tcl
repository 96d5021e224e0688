# ============================================================================
# global_place.tcl : first global placement, before scan stitching
# ============================================================================

source flow/stage.tcl
open_stage 5a_spares

set_routing_layers -signal $signal_layers

# ----------------------------------------------------------------------------
# Port flops under their pins
# ----------------------------------------------------------------------------
# s_axis_tready is driven by a flop of its own, which is fixed in the nearest
# free sites of the top row under its pin before the rest is placed.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set top_row ""
foreach row [$block getRows] {
    if {$top_row eq "" || [lindex [$row getOrigin] 1] > [lindex [$top_row getOrigin] 1]} { set top_row $row }
}
set row_y    [lindex [$top_row getOrigin] 1]
set row_x0   [lindex [$top_row getOrigin] 0]
set site     [[$top_row getSite] getWidth]
set occupied {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} { lappend occupied [$inst getBBox] }
}

foreach port_name $pin_flops {
    set port [$block findBTerm $port_name]
    set flops [lmap iterm [[$port getNet] getITerms] {
        expr {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "Q" ? [$iterm getInst] : [continue]}
    }]
    if {[llength $flops] != 1} { error "global_place: $port_name is not driven by one flop" }
    set flop  [lindex $flops 0]
    set width [[$flop getMaster] getWidth]
    set pin_x [expr {([[$port getBBox] xMin] + [[$port getBBox] xMax]) / 2}]
    set x [expr {$row_x0 + max(0, ($pin_x - $width / 2 - $row_x0) / $site) * $site}]
    for {set tries 0} {$tries < 200} {incr tries} {
        set free 1
        foreach box $occupied {
            if {$x < [$box xMax] && $x + $width > [$box xMin] && $row_y < [$box yMax] && $row_y + [[$flop getMaster] getHeight] > [$box yMin]} {
                set free 0
                break
            }
        }
        if {$free} break
        set x [expr {$x + $site}]
    }
    if {!$free} { error "global_place: no free site for the flop of $port_name" }
    $flop setOrient [$top_row getOrient]
    $flop setLocation $x $row_y
    $flop setPlacementStatus FIRM
    lappend occupied [$flop getBBox]
    puts [format "global_place: %s at (%.2f, %.2f), %.2f um from its pin" [$flop getName] \
        [expr {double($x) / $dbu}] [expr {double($row_y) / $dbu}] [expr {abs($x - $pin_x) / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density -random_seed $place_seed

save_stage 6_gplace
