# ============================================================================
# global_place.tcl : first global placement, before scan stitching
# ============================================================================

source flow/stage.tcl
open_stage 5a_spares

set_routing_layers -signal $signal_layers

global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density -random_seed $place_seed

save_stage 6_gplace
