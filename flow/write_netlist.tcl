# ============================================================================
# write_netlist.tcl : netlists of a layout stage
# ============================================================================

source flow/stage.tcl
set stage [expr {[info exists ::env(NETLIST_STAGE)] ? $::env(NETLIST_STAGE) : "8_place"}]
open_stage $stage

write_verilog $flow_dir/$stage.v

# The equivalence copy has no scan outputs, which the RTL ties low.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}

# The RTL has one clock gate where the layout has a copy per macro row band.
# The equivalence copy takes each copy back into its original, once its
# enable, test enable and clock are found to come from the same nets through
# buffers, delay cells and inverters of the same parity.
proc buffered_root {net} {
    set inverted 0
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} break
        set master [[[$driver getInst] getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    list [$net getName] $inverted
}

set merged 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock_gate_cells} continue
    if {![regexp {^(.*)_r[0-9]+$} [$inst getName] -> original_name]} continue
    set original [$block findInst $original_name]
    if {$original eq "NULL"} { error "write_netlist: [$inst getName] has no original $original_name" }
    foreach pin {GATE SCE CLK} {
        if {[buffered_root [[$inst findITerm $pin] getNet]] ne [buffered_root [[$original findITerm $pin] getNet]]} {
            error "write_netlist: [$inst getName] takes its $pin from another net than $original_name"
        }
    }
    set copy_net [[$inst findITerm GCLK] getNet]
    set net [[$original findITerm GCLK] getNet]
    foreach iterm [$copy_net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $copy_net
    incr merged
}
puts "write_netlist: $merged clock gate copies taken back into their originals for the equivalence copy"
write_verilog $flow_dir/${stage}_functional.v
