# ============================================================================
# macro_outside.tcl : layout with a macro outside the core
# ============================================================================

source flow/stage.tcl
open_stage 7_stitch
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { set macro $inst; break }
}
$macro setPlacementStatus PLACED
$macro setLocation 0 0
check_macros
