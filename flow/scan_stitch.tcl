# ============================================================================
# scan_stitch.tcl : scan chains stitched by location
# ============================================================================

source flow/stage.tcl
open_stage 6_gplace

set block [ord::get_db_block]

# The clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------
set flops [dict create]
set domain [dict create]
set spare_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    if {[string match spare_*_dff [$inst getName]]} {
        lappend spare_flops $inst
        continue
    }
    set clock [clock_root [$inst findITerm CLK]]
    if {$clock ni $scan_chain_clocks} {
        error "scan_stitch: [$inst getName] is clocked from '$clock'"
    }
    dict lappend flops $clock $inst
    dict set domain $inst $clock
}

# Spare flops join the chains of the clock of their nearest register, which
# the clock stage gives them, with the data input tied until a change uses
# them. They take scan_en as every other flop.
set scan_enable [$block findNet $scan_enable_port]
set registers [dict create {*}$domain]
foreach inst $spare_flops {
    lassign [$inst getLocation] x y
    set nearest ""
    set nearest_distance 0
    dict for {other clock} $registers {
        lassign [$other getLocation] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $other
            set nearest_distance $distance
        }
    }
    set clock [dict get $domain $nearest]
    $inst setDoNotTouch 0
    foreach pin {SCD SCE} { [$inst findITerm $pin] disconnect }
    [$inst findITerm SCE] connect $scan_enable
    $inst setDoNotTouch 1
    dict lappend flops $clock $inst
    dict set domain $inst $clock
}

# A first synchronizer stage is named so, or takes its D from a flop of the
# other clock or from a tie cell (reset synchronizer). No chain may end on
# one, because its output would then also drive a port.
set first_stages {}
dict for {inst clock} $domain {
    if {[string match $first_stage_pattern [$inst getName]]} {
        lappend first_stages $inst
        continue
    }
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} continue
    foreach other [$net getITerms] {
        if {![$other isOutputSignal]} continue
        set source [$other getInst]
        if {[dict exists $domain $source] && [dict get $domain $source] ne $clock} {
            lappend first_stages $inst
        } elseif {[string match sg13g2_tie* [[$source getMaster] getName]]} {
            lappend first_stages $inst
        }
    }
}

# A chain ends on a flop whose reset pin is driven by a reset net, so that
# scan_out is known after reset in functional operation. Flops without a
# reset in the RTL have their reset pin tied high.
proc has_reset {inst} {
    set reset [$inst findITerm RESET_B]
    if {$reset eq "NULL" || [set net [$reset getNet]] eq "NULL"} { return 0 }
    if {[llength [$net getBTerms]]} { return 1 }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            return [expr {![string match sg13g2_tie* [[[$other getInst] getMaster] getName]]}]
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Chains by location
# ----------------------------------------------------------------------------
# Flops of one clock are cut into strips of equal count from west to east,
# and each strip is walked in bands from south to north, alternating direction.
set band_height 20.0
set dbu [$block getDbUnitsPerMicron]

proc snake {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

set strips [dict create]
foreach clock [lsort -unique $scan_chain_clocks] {
    set count [llength [lsearch -all $scan_chain_clocks $clock]]
    set by_x [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} \
        [dict get $flops $clock]]
    set total [llength $by_x]
    for {set strip 0} {$strip < $count} {incr strip} {
        set first [expr {$strip * $total / $count}]
        set last  [expr {($strip + 1) * $total / $count - 1}]
        dict lappend strips $clock [snake [lrange $by_x $first $last] [expr {$band_height * $dbu}]]
    }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
proc output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

set report {}
set index 0
foreach clock $scan_chain_clocks {
    set chain [lindex [dict get $strips $clock] 0]
    dict set strips $clock [lrange [dict get $strips $clock] 1 end]

    # End the chain on the flop nearest its last one that has a reset and is
    # not a first synchronizer stage, so the moved link stays short.
    lassign [[lindex $chain end] getLocation] last_x last_y
    set end -1
    set best_distance 0
    for {set position [expr {[llength $chain] - 1}]} {$position >= 0} {incr position -1} {
        set inst [lindex $chain $position]
        if {$inst in $first_stages || ![has_reset $inst]} continue
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
        if {$end < 0 || $distance < $best_distance} {
            set end $position
            set best_distance $distance
        }
    }
    if {$end < 0} { error "scan_stitch: chain $index has no flop with a reset to end on" }
    set tail [lindex $chain $end]
    set chain [concat [lreplace $chain $end $end] [list $tail]]

    # A chain starts on a register, so that the port buffer of scan_in
    # drives a cell that repair may change. Spare flops are dont-touch.
    set first [lsearch -not -glob [lmap inst $chain { $inst getName }] spare_*_dff]
    if {$first > 0} {
        set chain [concat [list [lindex $chain $first]] [lreplace $chain $first $first]]
    }

    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }
    foreach inst $chain {
        set spare [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        [$inst findITerm SCD] disconnect
        [$inst findITerm SCD] connect $net
        set net [output_net $inst]
        $inst setDoNotTouch $spare
    }

    # scan_out is tied low in the RTL; the tie goes once nothing else reads it.
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
        set readers [lmap iterm [$tie_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {![llength $readers]} {
            foreach iterm [$tie_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
            odb::dbNet_destroy $tie_net
        }
    }

    lappend report [format "chain %d  %-4s  %5d flops  %s .. %s (moved %.1f um)" $index $clock \
        [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName] [expr {double($best_distance) / $dbu}]]
    incr index
}
puts [join $report \n]

save_stage 7_stitch
