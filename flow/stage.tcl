# ============================================================================
# stage.tcl : opening and saving a layout stage
# ============================================================================

source flow/settings.tcl
source tools/layout.tcl

proc read_timing_views {} {
    define_corners slow fast
    foreach corner {slow fast} {
        foreach lib [dict get $::corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

# A constraint that warns (a name that matches nothing) stops the flow. Read
# again behind the tree, each port's first input delay replaces the one of the
# first reading (STA-9738), and the later -add_delay lines restore the rest.
proc read_constraints {} {
    with_output_to_variable messages { read_sdc $::sdc_file }
    puts -nonewline $messages
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set messages [regsub -all -line {^.*STA-9738.*$} $messages ""]
    }
    # The bound on the macros' A_BIST_EN pins makes them endpoints. The pins
    # have no arc through them, so nothing is cut there.
    set messages [regsub -all -line {^.*STA-3441.*A_BIST_EN.*$} $messages ""]
    if {[regexp -line {^.*WARNING.*$} $messages line]} {
        error "constraints: $line"
    }
}

proc open_stage {name} {
    set_thread_count $::thread_count
    read_db $::flow_dir/$name.odb
    read_timing_views
    read_constraints
    source $::platform_dir/setRC.tcl
    set_dont_use $::dont_use_cells
}

# Resistance of each cut layer, in ohms, from a technology LEF, read line by
# line
proc lef_cut_resistances {lef} {
    set found {}
    set layer ""
    set cut 0
    set file [open $lef]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} { set layer $name; set cut 0; continue }
        if {$layer eq ""} continue
        if {[regexp {^\s*TYPE\s+CUT\s*;} $line]} { set cut 1; continue }
        if {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} { dict set found $layer $ohms; continue }
        if {[regexp "^\\s*END\\s+$layer\\s*\$" $line]} { set layer ""; set cut 0 }
    }
    close $file
    if {[dict size $found] < 2} { error "lef_cut_resistances: found only [dict keys $found] in $lef" }
    return $found
}

# Every endpoint is timed. rst_n alone has no input delay: it is asynchronous
# and bounded by set_max_delay.
proc check_constraints {} {
    with_output_to_variable messages { check_setup -verbose }
    puts -nonewline $messages
    set faults [regsub -all {Warning: There is 1 input port missing set_input_delay.\n  rst_n\n} $messages ""]

    # Spare flops have no clock until they join the tree's leaves.
    set spare_clocks [regsub -all -line {^  spare_\d+_dff/CLK\n} $faults ""]
    set spares [expr {([string length $faults] - [string length $spare_clocks]) > 0}]
    if {$spares && [regexp {Warning: There (?:is|are) (\d+) unclocked register/latch pins?\.\n} $spare_clocks line count]
        && $count == [regexp -all -line {^  spare_\d+_dff/CLK$} $faults]} {
        set faults [string map [list $line ""] $spare_clocks]
    }

    # Until then their scan inputs, and the scan input that each one drives,
    # are not timed either.
    if {$spares && [regexp {Warning: There (?:is|are) (\d+) unconstrained endpoints?\.\n} $faults line count]} {
        set untimed {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {![string match spare_*_dff [$inst getName]]} continue
            foreach pin {D SCD SCE} { lappend untimed "[$inst getName]/$pin" }
            set scan_out [[$inst findITerm Q] getNet]
            if {$scan_out eq "NULL"} continue
            foreach iterm [$scan_out getITerms] {
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    lappend untimed "[[$iterm getInst] getName]/SCD"
                }
            }
        }
        set listed 0
        foreach pin $untimed {
            set before [string length $faults]
            set faults [string map [list "  [string map {\\ {}} $pin]\n" ""] $faults]
            if {[string length $faults] < $before} { incr listed }
        }
        if {$listed == $count} {
            set faults [string map [list $line ""] $faults]
        }
    }
    if {[string trim $faults] ne ""} {
        error "constraints: check_setup is not clean"
    }
}

# Drivers of nets longer than the limit, by the span of their pins
proc long_net_drivers {limit_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set drivers {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set xs {}
        set ys {}
        set driver ""
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] placed x y
            if {$placed} {
                lappend xs $x
                lappend ys $y
            }
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || [llength $xs] < 2 || [[$driver getMaster] isBlock] || [$driver isDoNotTouch]} continue
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$span > $limit_um * $dbu} { lappend drivers $driver }
    }
    return $drivers
}

# Hold repair on routed stages. It sized the buffer of a 1 mm net from buf_4
# down to buf_1 for delay, within Liberty's 300 fF in the flow but 325 fF at
# sign-off's maximum RC, so the drivers of long nets keep their size and the
# repair pads with delay cells there.
proc repair_hold {margin} {
    set held [long_net_drivers $::hold_held_net_um]
    foreach inst $held { $inst setDoNotTouch 1 }
    repair_timing -hold -hold_margin $margin {*}$::hold_repair_options
    foreach inst $held { $inst setDoNotTouch 0 }
    puts "repair_hold: [llength $held] drivers of nets over $::hold_held_net_um um kept their size"
}

# Macros lie inside the core, on the manufacturing grid, apart from each other.
proc check_macros {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set grid  [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set name [$inst getName]
        if {![$inst isPlaced]} { error "macro $name is not placed" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} { error "macro $name is off the manufacturing grid" }
        foreach {other x0 y0 x1 y1} $boxes {
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                error "macros $name and $other overlap"
            }
        }
        lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

proc save_stage {name} {
    write_db  $::flow_dir/$name.odb
    write_def $::flow_dir/$name.def
}

# Every supply pin of every cell and macro is on a supply net.
proc check_supply_pins {} {
    set loose {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $loose]} {
        error "supply: [llength $loose] supply pins unconnected, such as [lrange $loose 0 4]"
    }
}

# Timing, electrical and area figures of a stage, in the flow's reports folder
proc report_stage {name} {
    set reports $::flow_dir/reports
    file mkdir $reports
    report_checks -corner slow -path_delay max -group_path_count 10 -sort_by_slack -format end > $reports/${name}_setup_ends.rpt
    report_checks -corner slow -path_delay max -group_path_count 3 -sort_by_slack -fields {slew cap fanout} > $reports/${name}_setup.rpt
    foreach corner {slow fast} {
        report_checks -corner $corner -path_delay min -group_path_count 10 -sort_by_slack -format end > $reports/${name}_hold_ends_$corner.rpt
        report_checks -corner $corner -path_delay min -group_path_count 3 -sort_by_slack -fields {slew cap fanout} > $reports/${name}_hold_$corner.rpt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${name}_electrical.rpt

    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set core [$block getCoreArea]
    set fields [list \
        worst_setup_slow_ns [format %.3f [worst_slack -corner slow -max]] \
        worst_setup_fast_ns [format %.3f [worst_slack -corner fast -max]] \
        tns_slow_ns         [format %.3f [total_negative_slack -corner slow -max]] \
        worst_hold_slow_ns  [format %.3f [worst_slack -corner slow -min]] \
        worst_hold_fast_ns  [format %.3f [worst_slack -corner fast -min]] \
        cell_area_um2       [format %.0f $cell_area] \
        core_area_um2       [format %.0f [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]]]
    set summary [open $reports/${name}_summary.txt w]
    foreach {key value} $fields { puts $summary [format "%-20s %s" $key $value] }
    close $summary
    puts "$name: $fields"
}

# Extracted parasitics for timing, as sign-off extracts them. The stage's
# routes go out as DEF, and OpenROAD (openroad, the program of sign-off's
# extraction) extracts them with the kit's pattern rules and the technology
# LEF's cut resistances (scripts/extract_spef.tcl). Each corner reads that
# extraction with its capacitance scaled as sign-off scales it.
#
# The layout tool's own extraction read the same routes differently: its cut
# resistances came from a parse of the LEF that found only Cont, so the via
# layers kept the platform RC script's thousandth of an ohm, and its
# capacitance ran 5.7% above sign-off's over all nets and up to a quarter
# above on short ones. The extraction record in runs/ gives the comparison.
proc extract_for_timing {name} {
    set def $::flow_dir/$name.extract.def
    set spef $::flow_dir/$name.spef
    write_def $def
    set log $::flow_dir/$name.extract.log
    if {[catch {exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef $::extract_program -no_splash -exit scripts/extract_spef.tcl > $log 2>@1} failure]} {
        error "extract: $name failed ($failure); see $log"
    }
    if {![file exists $spef]} { error "extract: no $spef; see $log" }
    file delete $def
    foreach corner {slow fast} {
        set scaled $::flow_dir/${name}_$corner.spef
        exec python3 scripts/spef_scale.py $spef $scaled [dict get $::corner_cap_scale $corner]
        read_spef -corner $corner $scaled
    }
}
