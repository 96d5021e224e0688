# ============================================================================
# gate_clones.tcl : a clock gate for each region of its registers
# ============================================================================
# Sourced by place.tcl after the incremental global placement. A clock gate
# whose registers spread over more than gate_clone_span_um (the width plus the
# height of the box round their clock pins) is copied: its registers are cut
# in two at the median of the longer side of their box until each part spans
# at most that much and holds at least gate_clone_min_sinks, and each part
# gets a gate of its own at its median point, fed from the same clock, enable
# and scan enable nets. The tree builder then builds a short tree below each
# copy, where one gate had built a tree over the whole spread, whose top nets
# ran over 700 um. A copy switches exactly as its original, so the logic is
# unchanged.

proc clone_centre {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Span in database units of the clock pins of a list of {x y iterm}
proc clone_span {sinks} {
    set xs [lsort -integer [lmap sink $sinks { lindex $sink 0 }]]
    set ys [lsort -integer [lmap sink $sinks { lindex $sink 1 }]]
    expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}
}

# Parts of a list of {x y iterm}, cut at the median of the longer side
proc clone_parts {sinks limit min_sinks} {
    if {[clone_span $sinks] <= $limit || [llength $sinks] < 2 * $min_sinks} { return [list $sinks] }
    set xs [lsort -integer [lmap sink $sinks { lindex $sink 0 }]]
    set ys [lsort -integer [lmap sink $sinks { lindex $sink 1 }]]
    set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set sorted [lsort -integer -index $index [lsort -dictionary -index 2 $sinks]]
    set half [expr {[llength $sorted] / 2}]
    concat [clone_parts [lrange $sorted 0 $half-1] $limit $min_sinks] \
           [clone_parts [lrange $sorted $half end] $limit $min_sinks]
}

proc clone_median {sinks} {
    set xs [lsort -integer [lmap sink $sinks { lindex $sink 0 }]]
    set ys [lsort -integer [lmap sink $sinks { lindex $sink 1 }]]
    set middle [expr {[llength $sinks] / 2}]
    list [lindex $xs $middle] [lindex $ys $middle]
}

proc clone_clock_gates {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set limit [expr {round($::gate_clone_span_um * $dbu)}]
    set gates 0
    set copies 0
    foreach gate [$block getInsts] {
        set master [$gate getMaster]
        if {[$master getName] ni $::clock_gate_cells} continue
        set output [$gate findITerm GCLK]
        set net [$output getNet]
        if {$net eq "NULL"} continue

        # Only registers and macros hang on a gate before the tree is built.
        set sinks {}
        set plain 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [[$iterm getInst] getMaster]
            if {[string match sg13g2_buf_* [$load getName]] || [string match sg13g2_inv_* [$load getName]]} { set plain 0 }
            lappend sinks [concat [clone_centre $iterm] [list $iterm]]
        }
        if {!$plain} { error "gate_clones: [$gate getName] drives a buffer before the clock tree" }
        if {[llength $sinks] == 0} continue
        set span [clone_span $sinks]
        set parts [clone_parts $sinks $limit $::gate_clone_min_sinks]
        if {[llength $parts] == 1} continue

        incr gates
        set inputs {}
        foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [[$iterm getMTerm] getName] [$iterm getNet] }
        }
        set index 0
        foreach part $parts {
            lassign [clone_median $part] x y
            if {$index == 0} {
                set copy $gate
                set copy_net $net
            } else {
                set copy [odb::dbInst_create $block $master [$gate getName]_r$index]
                set copy_net [odb::dbNet_create $block [$net getName]_r$index]
                $copy_net setSigType CLOCK
                foreach {pin input} $inputs { [$copy findITerm $pin] connect $input }
                [$copy findITerm GCLK] connect $copy_net
                foreach sink $part {
                    set iterm [lindex $sink 2]
                    $iterm disconnect
                    $iterm connect $copy_net
                }
                incr copies
            }
            $copy setLocation [expr {$x - [$master getWidth] / 2}] $y
            $copy setPlacementStatus PLACED
            puts [format "gate_clones: %s%s clocks %d registers over %.0f um" [$gate getName] \
                [expr {$index ? "_r$index" : ""}] [llength $part] [expr {double([clone_span $part]) / $dbu}]]
            incr index
        }
        puts [format "gate_clones: %s spanned %.0f um, now %d gates" [$gate getName] [expr {double($span) / $dbu}] $index]
    }
    global_connect
    puts "gate_clones: $gates clock gates spanned over $::gate_clone_span_um um; $copies copies added"
}
