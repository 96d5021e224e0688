# ============================================================================
# spare_clocks.tcl : spare flops joined to the nearest clock leaves
# ============================================================================

# A metal change cannot add a clock buffer, so each spare flop joins a leaf
# net of the built tree that has a free fanout slot. It takes the clock of its
# scan chain, which is that of the register nearest to it, so that a change
# finds flops of each domain where that domain's logic lies. A leaf of the
# free-running tree is taken where one lies within reach, else the nearest
# gated leaf of that clock, so that no long clock wire breaks the clock slew
# limit. A spare on a gated leaf runs only while that gate is open. Each leaf takes one spare at most, and a spare flop
# with no leaf within the limit is removed and its chain closed over it: no
# register lies near it, so no change would take it, and its long clock
# branch would slow the leaf.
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

# The clock of a spare flop's scan chain, from the first register or scan
# input behind it, through hold buffers and other spare flops
proc chain_clock {inst} {
    set net [[$inst findITerm SCD] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
                return [lindex $::scan_chain_clocks $index]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        if {[[$driver getMaster] findMTerm SCD] ne "NULL" && ![string match spare_*_dff [$driver getName]]} {
            return [root_of [[$driver findITerm CLK] getNet]]
        }
        set input [$driver findITerm SCD]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# A removed spare flop leaves its chain closed over it.
proc bypass {inst} {
    set scan_in [[$inst findITerm SCD] getNet]
    set scan_out [[$inst findITerm Q] getNet]
    if {[llength [$scan_out getBTerms]]} { error "spare_clocks: [$inst getName] ends a scan chain" }
    set loads [lmap iterm [$scan_out getITerms] { expr {[$iterm getInst] ne $inst ? $iterm : [continue]} }]
    foreach iterm $loads {
        set load [$iterm getInst]
        set keep [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $scan_in
        $load setDoNotTouch $keep
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $scan_out
}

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
set leaf_of [dict create]
set tried [dict create]
set removed [dict create]

# The leaf for a spare flop: free-running within reach, else the nearer of
# that and the nearest gated one, within the limit
proc choose_leaf {inst clock} {
    set skip [concat $::taken [expr {[dict exists $::tried $inst] ? [dict get $::tried $inst] : {}}]]
    set own_free  [lmap net $::free_leaves { expr {[root_of $net] eq $clock && $net ni $skip ? $net : [continue]} }]
    set own_gated [lmap net $::gated_leaves { expr {[root_of $net] eq $clock && $net ni $skip ? $net : [continue]} }]
    lassign [nearest_leaf $inst $own_free] best best_distance
    if {$best eq "" || $best_distance > $::reach} {
        lassign [nearest_leaf $inst $own_gated] gated gated_distance
        if {$gated ne "" && ($best eq "" || $gated_distance < $best_distance)} {
            set best $gated
            set best_distance $gated_distance
        }
    }
    if {$best eq "" || $best_distance > $::limit} { return {} }
    return [list $best $best_distance]
}

proc join_leaf {inst leaf} {
    set clock_pin [$inst findITerm CLK]
    $inst setDoNotTouch 0
    $clock_pin disconnect
    if {$leaf ne ""} { $clock_pin connect $leaf }
    $inst setDoNotTouch 1
}

set spares [lmap inst [$block getInsts] { expr {[string match spare_*_dff [$inst getName]] ? $inst : [continue]} }]
set clock_of [dict create]
foreach inst $spares {
    set clock [chain_clock $inst]
    if {$clock ni {clk hclk}} { error "spare_clocks: the scan chain of [$inst getName] is not on clk or hclk" }
    dict set clock_of $inst $clock
}

# A spare whose clock pin reads a slew above the aim at the slow corner
# tries its next leaf. The long free-running leaves that feed the clock gates
# took one spare to 161 ps at the typical corner in sign-off, over the limit
# of 150 ps, although it lay 32 um from the leaf.
set pending $spares
for {set round 0} {$round < 4 && [llength $pending]} {incr round} {
    foreach inst $pending {
        set choice [choose_leaf $inst [dict get $clock_of $inst]]
        if {![llength $choice]} {
            dict set removed $inst [format "no leaf within %g um" $spare_clock_limit_um]
            continue
        }
        lassign $choice leaf distance
        lappend taken $leaf
        dict lappend tried $inst $leaf
        dict set leaf_of $inst [list $leaf $distance]
        join_leaf $inst $leaf
    }
    estimate_parasitics -placement
    set pending {}
    dict for {inst entry} $leaf_of {
        set pin [get_pins "[$inst getName]/CLK"]
        if {[get_property $pin slew_max] > $spare_clock_slew_ns} {
            lappend pending $inst
            set taken [lsearch -all -inline -not -exact $taken [lindex $entry 0]]
            dict unset leaf_of $inst
            join_leaf $inst [$block findNet "spare_[regsub {^spare_(\d+)_dff$} [$inst getName] {\1}]_low"]
        }
    }
}
foreach inst $pending {
    dict set removed $inst [format "clock slew over %g ns on every leaf tried" $spare_clock_slew_ns]
}

set report {}
set joined [dict create free 0 gated 0 clk 0 hclk 0]
foreach inst $spares {
    set clock [dict get $clock_of $inst]
    if {[dict exists $removed $inst]} {
        lappend report [format "%-14s %-4s removed, %s" [$inst getName] $clock [dict get $removed $inst]]
        bypass $inst
        continue
    }
    lassign [dict get $leaf_of $inst] leaf distance
    dict incr joined [expr {$leaf in $free_leaves ? "free" : "gated"}]
    dict incr joined $clock
    lappend report [format "%-14s %-4s %-26s %7.1f um" [$inst getName] $clock [$leaf getName] [expr {$distance / double($dbu)}]]
}
puts [join $report \n]
puts "spare_clocks: [expr {[llength $spares] - [dict size $removed]}] spare flops joined, [dict size $removed] removed, [dict get $joined clk] on clk and [dict get $joined hclk] on hclk, [dict get $joined free] to free-running leaves and [dict get $joined gated] to gated ones"

report_stage 9a_spare_clocks
save_stage 9a_spare_clocks
