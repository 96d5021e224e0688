# ============================================================================
# power_grid.tcl : supply nets, core grid and macro grids
# ============================================================================

source flow/stage.tcl
open_stage 4_pins

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name Core -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Rails go straight up to TopMetal1. With core-wide Metal5 straps in between,
# rails away from a strap got no via, so Metal5 straps lie over the macros only.
define_pdn_grid -name core -voltage_domains Core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch -offset $strap_tm1_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------
# Metal5 straps cross the Metal4 supply pins (VDD!, VDDARRAY!, VSS!) of each macro.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains Core \
    -halo $macro_grid_halo -grid_over_boundary
add_pdn_stripe -grid macros -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_supply_pins

foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage 5_grid
