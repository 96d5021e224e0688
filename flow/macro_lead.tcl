# ============================================================================
# macro_lead.tcl : macro clock leads planned again on the routed layout
# ============================================================================
# Sourced by eco.tcl on the routed layout's extraction, which is sign-off's,
# inside the incremental global route. The tree's plan put each macro's clock
# macro_clock_lead_ns ahead of the earliest flop that captures its read data
# by placement estimates, and the routed tree moves both ends. A macro whose
# routed lead lies outside macro_lead_low_ns to macro_lead_high_ns moves its
# clock buffer's input to the net of the same tree and phase that, by the
# routed arrival of that net's driver, best restores the planned lead, among
# nets whose driver lies within macro_lead_reach_um of the buffer, where it
# lags, and gets delay cells in front of the buffer where it leads by too
# much. The
# buffer and its wire to the macro stay; the new input wire is priced as the
# present one, plus macro_lead_ns_per_um for each micron that the new driver
# lies farther from the buffer than the present one.

source flow/clock_nets.tcl

proc macro_lead_rows {} {
    set block [ord::get_db_block]
    set rows {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $::macro_masters} continue
        set name [$inst getName]
        set captures [capture_clock_pins $inst]
        if {![llength $captures]} { error "macro_lead: no capture flop behind $name" }
        set earliest [lindex [lsort -real [lmap pin $captures { rise_arrival $pin }]] 0]
        set clock [rise_arrival $name/A_CLK]
        lappend rows [list $inst $earliest $clock]
    }
    return $rows
}

proc plan_macro_leads {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set reach [expr {$::macro_lead_reach_um * $dbu}]
    set macro_boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    # Nets that already feed a macro buffer
    set feeding {}
    foreach inst [$block getInsts] {
        if {[string match macro_clkbuf_* [$inst getName]]} { lappend feeding [[[$inst findITerm A] getNet] getName] }
    }

    set moved 0
    foreach row [macro_lead_rows] {
        lassign $row macro earliest clock
        set name [$macro getName]
        set lead [expr {$earliest - $clock}]
        if {$lead >= $::macro_lead_low_ns && $lead <= $::macro_lead_high_ns} {
            puts [format "macro_lead: %s leads by %.3f ns, kept" $name $lead]
            continue
        }
        if {$lead > $::macro_lead_high_ns} {
            delay_macro_clock $macro $earliest
            continue
        }
        set macro_net [[$macro findITerm A_CLK] getNet]
        set buffer ""
        foreach iterm [$macro_net getITerms] {
            if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
        }
        if {$buffer eq "" || ![string match macro_clkbuf_* [$buffer getName]]} {
            error "macro_lead: $name has no macro clock buffer"
        }
        set input [$buffer findITerm A]
        set present [$input getNet]
        lassign [centre [$buffer getBBox]] buffer_x buffer_y

        # The tree of the macro's clock, from its root
        set root $present
        while {1} {
            set driver ""
            foreach iterm [$root getITerms] {
                if {[$iterm isOutputSignal]} { set driver $iterm }
            }
            if {$driver eq ""} break
            set master [[[$driver getInst] getMaster] getName]
            if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} break
            set root [[[$driver getInst] findITerm A] getNet]
        }
        set nets [tree_nets $root]
        set present_fields ""
        foreach {net driver inverted} $nets {
            if {[$net getName] eq [$present getName]} { set present_fields [list $driver $inverted] }
        }
        if {$present_fields eq ""} { error "macro_lead: [$present getName] is not in the tree of [$root getName]" }
        lassign $present_fields present_driver phase
        lassign [centre [[$present_driver getInst] getBBox]] x y
        set present_distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
        set wire [expr {$clock - [driver_arrival $present_driver $phase]}]
        set target [expr {$earliest - $::macro_clock_lead_ns}]

        set best ""
        foreach {net driver inverted} $nets {
            if {$inverted != $phase || [string match macro_clknet_* [$net getName]]} continue
            if {[$net getName] in $feeding || [llength [$net getITerms]] > $::max_fanout} continue
            lassign [centre [[$driver getInst] getBBox]] x y
            set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
            if {$distance > $reach || [across_macro $macro_boxes $x $y $buffer_x $buffer_y]} continue
            set guess [expr {[driver_arrival $driver $inverted] + $wire + $::macro_lead_ns_per_um * ($distance - $present_distance) / $dbu}]
            if {$best eq "" || abs($guess - $target) < abs([lindex $best 0] - $target)} {
                set best [list $guess $net]
            }
        }
        if {$best eq "" || abs([lindex $best 0] - $target) >= abs($clock - $target)} {
            puts [format "macro_lead: %s leads by %.3f ns, and no net of its tree brings it nearer %.3f" \
                $name $lead $::macro_clock_lead_ns]
            continue
        }
        lassign $best guess net
        $input disconnect
        $input connect $net
        set feeding [lsearch -all -inline -not -exact $feeding [$present getName]]
        lappend feeding [$net getName]
        incr moved
        puts [format "macro_lead: %s led by %.3f ns from %s; now from %s, %.3f ns by the estimate" \
            $name $lead [$present getName] [$net getName] [expr {$earliest - $guess}]]
    }
    puts "macro_lead: $moved macro clock buffers fed from another net"
    return $moved
}

# A macro clocked too early gets delay cells in front of its clock buffer,
# timed one by one until it leads by at most macro_lead_high_ns. Each step
# takes the largest cell that leaves it leading by macro_lead_delay_to_ns or
# more, else the one that lands nearest that within the window. Each
# picosecond of delay is paid again in hold padding at the macro's inputs, so
# the aim lies near the top of the window rather than at its middle.
proc add_delay_cell {buffer cell} {
    set index [llength [[ord::get_db_block] getInsts]]
    insert_buffer -buffer_cell $cell -load_pins [get_pins [$buffer getName]/A] \
        -buffer_name macro_delay_$index -net_name macro_delay_$index
}

proc remove_delay_cell {buffer feed} {
    set input [$buffer findITerm A]
    set between [$input getNet]
    set inserted ""
    foreach iterm [$between getITerms] {
        if {[$iterm isOutputSignal]} { set inserted [$iterm getInst] }
    }
    $input disconnect
    odb::dbInst_destroy $inserted
    odb::dbNet_destroy $between
    $input connect $feed
}

proc delay_macro_clock {macro earliest} {
    set name [$macro getName]
    set buffer ""
    foreach iterm [[[$macro findITerm A_CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
    }
    set before [rise_arrival $name/A_CLK]
    set added {}
    while {$earliest - [rise_arrival $name/A_CLK] > $::macro_lead_high_ns} {
        set clock [rise_arrival $name/A_CLK]
        set feed [[$buffer findITerm A] getNet]
        set best ""
        foreach cell $::macro_delay_cells {
            add_delay_cell $buffer $cell
            set lead [expr {$earliest - [rise_arrival $name/A_CLK]}]
            remove_delay_cell $buffer $feed
            if {$lead >= $::macro_lead_delay_to_ns} {
                set score [expr {-1000.0 + $lead}]
            } elseif {$lead >= $::macro_lead_low_ns} {
                set score [expr {$::macro_lead_delay_to_ns - $lead}]
            } else {
                continue
            }
            if {$best eq "" || $score < [lindex $best 0]} { set best [list $score $cell] }
        }
        if {$best eq ""} break
        add_delay_cell $buffer [lindex $best 1]
        lappend added [format "%s +%.3f" [lindex $best 1] [expr {[rise_arrival $name/A_CLK] - $clock}]]
    }
    puts [format "macro_lead: %s led by %.3f ns; delay cells %s; now %.3f ns" $name [expr {$earliest - $before}] \
        [expr {[llength $added] ? [join $added {, }] : "none"}] [expr {$earliest - [rise_arrival $name/A_CLK]}]]
}
