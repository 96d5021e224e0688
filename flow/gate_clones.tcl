# ============================================================================
# gate_clones.tcl : a clock gate for each region of its registers
# ============================================================================
# Sourced by place.tcl after the incremental global placement. A clock gate
# whose registers lie on both sides of a macro row gets a copy for each band
# between rows that holds at least gate_clone_min_sinks of its registers. Each
# copy sits at the median point of its band's registers and takes the gate's
# clock, enable and scan enable nets, so its tree stays on one side of every
# row. A copy switches exactly as its original, so the logic is unchanged.
# Every copy costs clock power, because the free-running tree must reach it:
# on the three-way block, copies per 500 um of spread (160) cost about 2.3 mW,
# and copies for every band, also beside the macro stack and for bands of a
# few registers (24), 0.55 mW.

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

# Sinks by the band between macro rows that they lie in. The macros block
# Metal4, so a gate's tree that reaches both sides of a row runs round it.
# Registers beside the macro stack have no row between them, so a gate whose
# registers all lie beside it keeps one band, and a band of fewer than
# gate_clone_min_sinks registers joins the band nearest it.
proc clone_bands {sinks rows stack} {
    lassign $stack left right
    set beside 1
    foreach sink $sinks {
        if {[lindex $sink 0] >= $left && [lindex $sink 0] <= $right} { set beside 0 }
    }
    if {$beside} { return [dict create 0 $sinks] }
    set bands {}
    foreach sink $sinks {
        set band 0
        foreach row $rows {
            if {[lindex $sink 1] > [lindex $row 1]} { incr band }
        }
        dict lappend bands $band $sink
    }
    foreach band [dict keys $bands] {
        if {[dict size $bands] == 1 || [llength [dict get $bands $band]] >= $::gate_clone_min_sinks} continue
        set nearest ""
        foreach other [dict keys $bands] {
            if {$other == $band} continue
            if {$nearest eq "" || abs($other - $band) < abs($nearest - $band)} { set nearest $other }
        }
        dict lappend bands $nearest {*}[dict get $bands $band]
        dict unset bands $band
    }
    return $bands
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
    set gates 0
    set copies 0

    # Macro rows, as the span of heights that their macros cover
    set rows {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend rows [list [$box yMin] [$box yMax]]
    }
    set rows [lsort -unique $rows]
    set lefts {}
    set rights {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lappend lefts [[$inst getBBox] xMin]
        lappend rights [[$inst getBBox] xMax]
    }
    set stack [list [tcl::mathfunc::min {*}$lefts] [tcl::mathfunc::max {*}$rights]]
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
        set parts [dict values [clone_bands $sinks $rows $stack]]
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
    puts "gate_clones: $gates clock gates reached across a macro row; $copies copies added"
}
