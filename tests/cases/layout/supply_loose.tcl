# ============================================================================
# supply_loose.tcl : layout with a macro supply pin unconnected
# ============================================================================

source flow/stage.tcl
open_stage 5_grid
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { [$inst findITerm VDDARRAY!] disconnect; break }
}
check_supply_pins
