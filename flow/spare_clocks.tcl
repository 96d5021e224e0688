# ============================================================================
# spare_clocks.tcl : spare flops joined to the nearest clock leaves
# ============================================================================

# A metal change cannot add a clock buffer, so each spare flop joins a leaf
# net of the built tree that has a free fanout slot. It takes the clock of the
# nearest register, so that a change finds flops of each domain where that
# domain's logic lies. A leaf of the free-running tree is taken where one lies
# within reach, else the nearest gated leaf of that clock, so that no long
# clock wire breaks the clock slew limit. A spare on a gated leaf runs only
# while that gate is open. Each leaf takes one spare at most, and a spare flop
# with no leaf within the limit is removed: no register lies near it, so no
# change would take it, and its long clock branch would slow the leaf.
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

# The clock port behind a net, through tree buffers and clock gates
proc root_of {net} {
    set start $net
    if {[dict exists $::roots [$start getName]]} { return [dict get $::roots [$start getName]] }
    set root ""
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            set root [[lindex [$net getBTerms] 0] getName]
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    dict set ::roots [$start getName] $root
    return $root
}
set roots [dict create]

# Leaves of the trees, named by the tree builder after their root nets. A
# leaf that clocks a macro is left alone, since its edge binds the macro's
# clock slew and read path.
proc clocks_macro {net} {
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { return 1 }
    }
    return 0
}

set free_leaves {}
set gated_leaves {}
foreach net [$block getNets] {
    if {![regexp {^clknet_leaf_\d+_} [$net getName]] || [clocks_macro $net]} continue
    if {[regexp {^clknet_leaf_\d+_(clk|hclk)$} [$net getName]]} {
        lappend free_leaves $net
    } elseif {[regexp {^clknet_leaf_\d+_} [$net getName]]} {
        lappend gated_leaves $net
    }
}
if {![llength $free_leaves]} { error "spare_clocks: no leaf net of clk or hclk" }

set reach [expr {$spare_clock_reach_um * $dbu}]
set limit [expr {$spare_clock_limit_um * $dbu}]
set taken {}
set removed {}
set report {}
set joined [dict create free 0 gated 0 clk 0 hclk 0]
foreach inst [$block getInsts] {
    if {![string match spare_*_dff [$inst getName]]} continue
    lassign [nearest_leaf $inst [concat $free_leaves $gated_leaves]] nearest
    if {$nearest eq ""} { error "spare_clocks: no leaf with a free slot for [$inst getName]" }
    set clock [root_of $nearest]
    if {$clock ni {clk hclk}} { error "spare_clocks: [$nearest getName] is not on clk or hclk" }
    set own_free  [lmap net $free_leaves { expr {[root_of $net] eq $clock && $net ni $taken ? $net : [continue]} }]
    set own_gated [lmap net $gated_leaves { expr {[root_of $net] eq $clock && $net ni $taken ? $net : [continue]} }]

    lassign [nearest_leaf $inst $own_free] best best_distance
    if {$best eq "" || $best_distance > $reach} {
        lassign [nearest_leaf $inst $own_gated] gated gated_distance
        if {$gated ne "" && ($best eq "" || $gated_distance < $best_distance)} {
            set best $gated
            set best_distance $gated_distance
        }
    }
    if {$best eq "" || $best_distance > $limit} {
        lappend removed [$inst getName]
        lappend report [format "%-14s %-4s removed, no leaf within %g um" [$inst getName] $clock $spare_clock_limit_um]
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        continue
    }
    lappend taken $best

    set clock_pin [$inst findITerm CLK]
    $inst setDoNotTouch 0
    $clock_pin disconnect
    $clock_pin connect $best
    $inst setDoNotTouch 1
    dict incr joined [expr {$best in $free_leaves ? "free" : "gated"}]
    dict incr joined $clock
    lappend report [format "%-14s %-4s %-26s %7.1f um" [$inst getName] $clock [$best getName] [expr {$best_distance / double($dbu)}]]
}
puts [join $report \n]
puts "spare_clocks: [expr {[llength $report] - [llength $removed]}] spare flops joined, [llength $removed] removed, [dict get $joined clk] on clk and [dict get $joined hclk] on hclk, [dict get $joined free] to free-running leaves and [dict get $joined gated] to gated ones"

report_stage 9a_spare_clocks
save_stage 9a_spare_clocks
