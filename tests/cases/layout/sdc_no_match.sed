# ============================================================================
# sdc_no_match.sed : constraints naming a port that does not exist
# ============================================================================

s/^set_load 0.020 \$ahb_outputs$/set_load 0.020 [get_ports {hrdata_bus[*]}]/
