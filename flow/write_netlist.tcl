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
write_verilog $flow_dir/${stage}_functional.v
