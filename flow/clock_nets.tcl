# ============================================================================
# clock_nets.tcl : clock tree nets, their sinks and arrivals
# ============================================================================
# Shared by clock_tree.tcl and macro_lead.tcl.

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Capture flops behind each read data pin, through buffers and inverters
proc capture_clock_pins {macro} {
    set pins {}
    foreach iterm [$macro getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set nets [list [$iterm getNet]]
        for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
            set next {}
            foreach net $nets {
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} continue
                    set inst [$load getInst]
                    set pin [[$load getMTerm] getName]
                    if {$pin eq "D" && [$inst findITerm CLK] ne "NULL"} {
                        lappend pins "[$inst getName]/CLK"
                    } elseif {$pin eq "A" && [[$inst getMaster] getMTermCount] <= 4} {
                        foreach output [$inst getITerms] {
                            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                        }
                    }
                }
            }
            set nets $next
        }
    }
    return [lsort -unique $pins]
}

# Nets of a clock's tree below its root, with their drivers and phase
proc tree_nets {clock_net} {
    set nets {}
    set front [list $clock_net 0]
    while {[llength $front]} {
        set next {}
        foreach {net inverted} $front {
            if {[$net getName] ne [$clock_net getName]} {
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} { lappend nets $net $iterm $inverted }
                }
            }
            foreach load [$net getITerms] {
                if {![$load isInputSignal] || [[$load getMTerm] getName] ne "A"} continue
                set inst [$load getInst]
                set master [[$inst getMaster] getName]
                if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} continue
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet] [expr {[string match sg13g2_inv_* $master] ? !$inverted : $inverted}]
                    }
                }
            }
        }
        set front $next
    }
    return $nets
}

proc rise_arrival {pin} {
    get_property [get_pins $pin] arrival_max_rise
}

# A straight wire between two points crosses a macro row, whose macros block
# Metal4, when both lie within one macro's width on either side of it.
proc across_macro {macro_boxes x0 y0 x1 y1} {
    foreach box $macro_boxes {
        lassign $box left bottom right top
        if {$x0 < $left || $x0 > $right || $x1 < $left || $x1 > $right} continue
        if {($y0 < $bottom && $y1 > $top) || ($y1 < $bottom && $y0 > $top)} { return 1 }
    }
    return 0
}

proc driver_arrival {driver inverted} {
    set pin [[$driver getInst] getName]/[[$driver getMTerm] getName]
    expr {$inverted ? [get_property [get_pins $pin] arrival_max_fall] : [rise_arrival $pin]}
}
