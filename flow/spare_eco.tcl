# ============================================================================
# spare_eco.tcl : metal-only change through spare cells
# ============================================================================

set ::clock_tree_built 1
source flow/stage.tcl
open_stage 13a_func_hold

set_routing_layers -signal $signal_layers -clock $signal_layers
set reports $flow_dir/reports
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# The change
# ----------------------------------------------------------------------------
# Each cell: name, spare kind, then pin and source pairs. A source is
# INSTANCE/PIN (the net on that pin in the base), or the name of another cell
# of the change (its output). A flop's CLK names the clock whose tree leaves it
# must already sit on. Cells are chosen in this order, each nearest to the
# pins that it joins.
set change {
    flag      dff   {CLK clk D flag_next RESET_B {u_output.m_axis_tlast$_DFF_PP0_/RESET_B}}
    flag_hold nor2  {A {u_output.m_axis_tdata[116]$_DFF_PP0_/D} B flag}
    flag_next nor2  {A flag_hold B {u_output.m_axis_tlast$_DFF_PP0_/D}}
    bit_65    mux2  {A0 {u_output.m_axis_tdata[65]$_DFF_PP0_/D} A1 flag S _35594_/B2}
    ident_n   nand2 {A _34157_/Y B _34149_/Y}
    ident_rd  nor2  {A ident_n B _34141_/X}
    data_8    nor2  {A _34423_/Y B ident_rd}
    data_9_n  nor2  {A {u_ahb_regs.hrdata[9]$_DFFE_PN0P_/D} B ident_rd}
    data_9    inv   {A data_9_n}
}

# Register inputs that move to a cell of the change
set rewire {
    {u_output.m_axis_tdata[65]$_DFF_PP0_/D} bit_65
    {u_ahb_regs.hrdata[8]$_DFFE_PN0P_/D}    data_8
    {u_ahb_regs.hrdata[9]$_DFFE_PN0P_/D}    data_9
}

# Cells of the base's synthesis that the change names, with their functions
# (repair may have resized them)
set anchors {
    _35594_ sg13g2_a22oi
    _34157_ sg13g2_inv
    _34149_ sg13g2_nor4
    _34141_ sg13g2_or2
    _34423_ sg13g2_o21ai
}

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------
proc pin_of {spec} {
    set slash [string last / $spec]
    set inst [[ord::get_db_block] findInst [string range $spec 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { error "spare_eco: no instance in $spec" }
    set iterm [$inst findITerm [string range $spec [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} { error "spare_eco: no pin $spec" }
    return $iterm
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "spare_eco: [$inst getName] has no output"
}

# A spare is free while its inputs are all on its group's tie-low net.
proc is_free {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SCD SCE}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match spare_*_low [$net getName]]} {
            if {[[$iterm getMTerm] getName] ne "RESET_B" || ![string match spare_*_high [$net getName]]} { return 0 }
        }
    }
    return 1
}

# A base from another synthesis must stop the change, not be wired blindly.
foreach {name function} $anchors {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [regsub {_\d+$} [[$inst getMaster] getName] ""] ne $function} {
        error "spare_eco: $name is not the $function of the base"
    }
}
set protocol [[pin_of {u_flush.event_protocol$_DFFE_PP0P_/Q}] getNet]
if {[[pin_of _35594_/B1] getNet] ne $protocol} {
    error "spare_eco: _35594_ is not the select of the end-of-event record's bit 64"
}

# ----------------------------------------------------------------------------
# Spares by query
# ----------------------------------------------------------------------------
set spares [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_\d+_([a-z0-9]+)} [$inst getName] -> kind] && [is_free $inst]} {
        dict lappend spares $kind $inst
    }
}
puts "spare_eco: free spares [dict map {kind insts} $spares { llength $insts }]"

set chosen [dict create]
set touched [dict create]
set report {}
foreach {name kind pins} $change {
    # Pins in the base that the cell joins, and cells of the change already chosen
    set points {}
    foreach {pin source} $pins {
        if {$pin eq "CLK"} {
            continue
        } elseif {[string first / $source] >= 0} {
            lappend points [centre [[pin_of $source] getInst]]
        } elseif {[dict exists $chosen $source]} {
            lappend points [centre [dict get $chosen $source]]
        }
    }
    foreach {target source} $rewire {
        if {$source eq $name} { lappend points [centre [[pin_of $target] getInst]] }
    }
    if {![llength $points]} { error "spare_eco: $name joins nothing placed" }
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0] / double([llength $points])}]
        set y [expr {$y + [lindex $point 1] / double([llength $points])}]
    }

    set best ""
    set best_distance 0
    foreach inst [dict get $spares $kind] {
        if {[dict exists $pins CLK]
            && ![regexp "^clknet_leaf_\\d+_[dict get $pins CLK]\$" [[[$inst findITerm CLK] getNet] getName]]} continue
        lassign [centre $inst] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "spare_eco: no free $kind left for $name" }
    dict set spares $kind [lsearch -all -inline -not -exact [dict get $spares $kind] $best]
    dict set chosen $name $best
    $best setDoNotTouch 0
    lappend report [format "  %-10s %-6s %-22s %7.1f um from its pins" $name $kind [$best getName] [expr {$best_distance / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
global_route -start_incremental

# Net of each source, read before any pin moves
# A base net at the fanout limit hands the new load to the input of its
# buffer, which carries the same signal.
proc source_net {source} {
    if {[string first / $source] >= 0} {
        set net [[pin_of $source] getNet]
        while {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1 >= $::max_fanout} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
                error "spare_eco: [$net getName] of $source is at the fanout limit"
            }
            set net [[$driver findITerm A] getNet]
        }
        return $net
    }
    set inst [dict get $::chosen $source]
    set output [output_of $inst]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "eco_$source"]
        $output connect $net
    }
    return $net
}

set plan {}
foreach {name kind pins} $change {
    set inst [dict get $chosen $name]
    foreach {pin source} $pins {
        if {$pin ne "CLK"} { lappend plan $inst $pin [source_net $source] }
    }
}
foreach {target source} $rewire {
    lappend plan [[pin_of $target] getInst] [[[pin_of $target] getMTerm] getName] [source_net $source]
}

foreach {inst pin net} $plan {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] $old
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched [$net getName] $net
}

# Only the touched nets lose their wires and are routed again
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $reports/14_spare_eco_drc.rpt \
    -bottom_routing_layer $bottom_signal_layer -top_routing_layer $top_signal_layer \
    -or_seed $route_seed -verbose 1

puts "spare_eco: [dict size $chosen] spares used, [dict size $touched] nets rerouted"
puts [join $report \n]
puts "spare_eco: rerouted [lsort [dict keys $touched]]"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_supply_pins
check_placement -verbose
check_antennas -report_file $reports/14_spare_eco_antennas.rpt

# The database and DEF are written before extraction, which drops the router's patches.
save_stage 14_spare_eco
write_verilog $flow_dir/14_spare_eco.v

extract_for_timing 14_spare_eco
report_stage 14_spare_eco
