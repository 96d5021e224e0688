# ============================================================================
# write_netlist.tcl : netlists of the placed design
# ============================================================================

source flow/stage.tcl
open_stage 8_place

write_verilog $flow_dir/8_place.v

# The equivalence copy has no scan outputs, which the RTL ties low.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $flow_dir/8_place_functional.v
