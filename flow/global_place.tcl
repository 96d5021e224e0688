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
# Memory test engine and results west of the macro rows
# ----------------------------------------------------------------------------
# The result registers of each way hold still outside a test, so the placer
# has no timing to keep them by their macros, and their outputs run to the
# register file in the west. They are fixed at the west end of their macro
# row before the rest is placed, so that only the two compare outputs of a
# way run along its channel.
set row_macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_64 && [regexp $way_pattern [$inst getName] -> way]} {
        dict set row_macros $way $inst
    }
}
set stack_west [lindex [lsort -integer [lmap inst [dict values $row_macros] { [$inst getBBox] xMin }]] 0]
set stack_south [lindex [lsort -integer [lmap inst [dict values $row_macros] { [$inst getBBox] yMin }]] 0]
set check_x [expr {$stack_west - round(($macro_halo_x + 20.0) * $dbu)}]

# Where the level asks for it, the engine goes well west of the stack and
# low, where few cells lie, so that neither it nor its test inputs take room
# in the band over the stack or in the channels, which the lanes, the refit
# and the ways' registers crowd. Its inputs reach each channel from its west
# end.
set groups {}
if {$engine_west} {
    lappend groups engine [expr {$stack_west - round(200.0 * $dbu)}] [expr {$stack_south + round(150.0 * $dbu)}] {^u_mbist\.}
}
foreach way [lsort -integer [dict keys $row_macros]] {
    set box [[dict get $row_macros $way] getBBox]
    lappend groups check_$way $check_x [expr {[$box yMax] + round($channel_height / 2 * $dbu)}] \
        "^way\\\\?\\\[$way\\\\?\\\]\\.u_way\\.u_check\\."
}

# Each cell takes the free sites nearest its group's point, row by row
# outward from the point and westward along each row.
proc aligned_x {row x} {
    set x0 [lindex [$row getOrigin] 0]
    set site [[$row getSite] getWidth]
    return [expr {$x0 + ($x - $x0) / $site * $site}]
}
set rows [lmap row [$block getRows] { expr {[[$row getSite] getName] eq $site_name ? $row : [continue]} }]
foreach {group test_x target_y pattern} $groups {
    set cells [lmap inst [$block getInsts] { expr {[regexp $pattern [$inst getName]] ? $inst : [continue]} }]
    if {[llength $cells] == 0} { error "global_place: no cell of the memory test group $group" }
    set near_rows [lsort -integer -index 0 [lmap row $rows {
        set y [lindex [$row getOrigin] 1]
        set x0 [lindex [$row getOrigin] 0]
        set x1 [expr {$x0 + [$row getSiteCount] * $site}]
        expr {$x0 <= $test_x && $test_x < $x1 ? [list [expr {abs($y - $target_y)}] $row] : [continue]}
    }]]
    set row_index 0
    set x [aligned_x [lindex $near_rows 0 1] $test_x]
    foreach inst $cells {
        set width [[$inst getMaster] getWidth]
        set placed 0
        while {!$placed && $row_index < [llength $near_rows]} {
            set row [lindex $near_rows $row_index 1]
            lassign [$row getOrigin] row_x0 row_y
            set height [[$inst getMaster] getHeight]
            set free 1
            foreach box $occupied {
                if {$x < [$box xMax] && $x + $width > [$box xMin] && $row_y < [$box yMax] && $row_y + $height > [$box yMin]} {
                    set free 0
                    break
                }
            }
            if {$free} {
                $inst setOrient [$row getOrient]
                $inst setLocation $x $row_y
                $inst setPlacementStatus FIRM
                lappend occupied [$inst getBBox]
                set placed 1
            }
            set x [expr {$x - $site}]
            # a row filled 60 um westward gives way to the next
            if {$x < $test_x - round(60.0 * $dbu)} {
                incr row_index
                if {$row_index < [llength $near_rows]} { set x [aligned_x [lindex $near_rows $row_index 1] $test_x] }
            }
        }
        if {!$placed} { error "global_place: no free site for [$inst getName]" }
    }
    puts [format "global_place: %d cells of %s fixed west of the stack at (%.1f, %.1f) um" [llength $cells] $group \
        [expr {double($test_x) / $dbu}] [expr {double($target_y) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Read data flops at their macro pins
# ----------------------------------------------------------------------------
# Left to the placer, a flop that captures a macro's read data was drawn up to
# 0.6 mm from its pin toward the logic it feeds, and the read path lost up to
# 0.7 ns in the wire. Each is fixed in the free site nearest its A_DOUT pin,
# in the rows of the macro's channel, before the rest is placed.
set channel_rows [lsort -integer -index 0 [lmap row $rows { list [lindex [$row getOrigin] 1] $row }]]
set captured 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set flops [lmap load [[$iterm getNet] getITerms] {
            expr {[$load isInputSignal] && [[$load getMTerm] getName] eq "D" ? [$load getInst] : [continue]}
        }]
        if {[llength $flops] != 1} { error "global_place: [$inst getName]/[[$iterm getMTerm] getName] does not drive one flop" }
        set flop [lindex $flops 0]
        set width [[$flop getMaster] getWidth]
        set height [[$flop getMaster] getHeight]
        set pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
        set pin_y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
        set near_rows [lsort -integer -index 0 [lmap entry $channel_rows {
            lassign $entry y row
            set x0 [lindex [$row getOrigin] 0]
            set x1 [expr {$x0 + [$row getSiteCount] * $site}]
            expr {$x0 <= $pin_x && $pin_x < $x1 && abs($y - $pin_y) < round($channel_height * $dbu) ? [list [expr {abs($y - $pin_y)}] $row] : [continue]}
        }]]
        set placed 0
        foreach entry $near_rows {
            set row [lindex $entry 1]
            lassign [$row getOrigin] row_x0 row_y
            set row_x1 [expr {$row_x0 + [$row getSiteCount] * $site}]
            set start [aligned_x $row [expr {$pin_x - $width / 2}]]
            for {set step 0} {$step < 200 && !$placed} {incr step} {
                set x [expr {$start + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * $site}]
                if {$x < $row_x0 || $x + $width > $row_x1} continue
                set free 1
                foreach other $occupied {
                    if {$x < [$other xMax] && $x + $width > [$other xMin] && $row_y < [$other yMax] && $row_y + $height > [$other yMin]} {
                        set free 0
                        break
                    }
                }
                if {!$free} continue
                $flop setOrient [$row getOrient]
                $flop setLocation $x $row_y
                $flop setPlacementStatus FIRM
                lappend occupied [$flop getBBox]
                set placed 1
            }
            if {$placed} break
        }
        if {!$placed} { error "global_place: no free site near [$inst getName]/[[$iterm getMTerm] getName]" }
        incr captured
    }
}
puts "global_place: $captured read data flops fixed at their macro pins"

# ----------------------------------------------------------------------------
# Channels held to a density
# ----------------------------------------------------------------------------
# Where the band over the stack is full, the placer spreads its cells into the
# channels over the macro pins, and a refit register there put 0.26 pF of wire
# on the four-way block's worst path while the channel overflowed. A partial
# blockage leaves each channel room for its way's registers and compare
# trees only.
if {$channel_max_density > 0} {
    set tops [lsort -integer -unique [lmap inst [dict values $row_macros] { [$inst getBBox] yMax }]]
    set bottoms [lsort -integer -unique [lmap inst [dict values $row_macros] { [$inst getBBox] yMin }]]
    set stack_east [lindex [lsort -integer [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [[$inst getBBox] xMax] : [continue]} }]] end]
    for {set row 0} {$row < [llength $tops] - 1} {incr row} {
        set channel [lmap value [list $stack_west [lindex $tops $row] $stack_east [lindex $bottoms [expr {$row + 1}]]] {
            expr {double($value) / $dbu}
        }]
        create_blockage -region $channel -max_density $channel_max_density
    }
    puts "global_place: [expr {[llength $tops] - 1}] channels held to $channel_max_density% density"
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density -random_seed $place_seed

save_stage 6_gplace
