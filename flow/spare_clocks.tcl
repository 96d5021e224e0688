# ============================================================================
# spare_clocks.tcl : spare flops joined to the nearest clock leaves
# ============================================================================

# A metal change cannot add a clock buffer, so each spare flop joins a leaf
# net of the built tree that has a free fanout slot. A leaf of a free-running
# tree is taken where one lies within reach, else the nearest gated leaf, so
# that no long clock wire breaks the clock slew limit. A spare on a gated leaf
# runs only while that gate is open.
set ::clock_tree_built 1
source flow/stage.tcl
open_stage 9_cts

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc nearest_leaf {inst leaves} {
    lassign [centre $inst] x y
    set best ""
    set best_distance 0
    foreach net $leaves {
        if {[llength [$net getITerms]] - 1 >= $::max_fanout} continue
        foreach iterm [$net getITerms] {
            lassign [centre [$iterm getInst]] sink_x sink_y
            set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    list $best $best_distance
}

# Leaves of the trees, named by the tree builder after their root nets
set free_leaves {}
set gated_leaves {}
foreach net [$block getNets] {
    if {[regexp {^clknet_leaf_\d+_(clk|hclk)$} [$net getName]]} {
        lappend free_leaves $net
    } elseif {[regexp {^clknet_leaf_\d+_} [$net getName]]} {
        lappend gated_leaves $net
    }
}
if {![llength $free_leaves]} { error "spare_clocks: no leaf net of clk or hclk" }

set reach [expr {$spare_clock_reach_um * $dbu}]
set report {}
set joined [dict create free 0 gated 0]
foreach inst [$block getInsts] {
    if {![string match spare_*_dff [$inst getName]]} continue
    lassign [nearest_leaf $inst $free_leaves] best best_distance
    if {$best eq "" || $best_distance > $reach} {
        lassign [nearest_leaf $inst $gated_leaves] gated gated_distance
        if {$gated ne "" && ($best eq "" || $gated_distance < $best_distance)} {
            set best $gated
            set best_distance $gated_distance
        }
    }
    if {$best eq ""} { error "spare_clocks: no leaf with a free slot for [$inst getName]" }

    set clock_pin [$inst findITerm CLK]
    $inst setDoNotTouch 0
    $clock_pin disconnect
    $clock_pin connect $best
    $inst setDoNotTouch 1
    dict incr joined [expr {$best in $free_leaves ? "free" : "gated"}]
    lappend report [format "%-14s %-26s %7.1f um" [$inst getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}
puts [join $report \n]
puts "spare_clocks: [llength $report] spare flops joined, [dict get $joined free] to free-running leaves, [dict get $joined gated] to gated leaves"

report_stage 9a_spare_clocks
save_stage 9a_spare_clocks
