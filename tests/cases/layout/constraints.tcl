# ============================================================================
# constraints.tcl : constraint guards run on a bad SDC
# ============================================================================

source flow/stage.tcl
set sdc_file $::env(GUARD_SDC)
open_stage 7_stitch
check_constraints
