# ============================================================================
# synth.tcl : gatesyn synthesis at the slow corner
# ============================================================================
# gatesyn tools/synth.tcl OUT_DIR WAYS RTL_FILES.. [NAME=VALUE defines..]
# The top is the level in DESIGN, balkhash_tmu by default.

lassign $argv out_dir ways
set rtl_files {}
set define_options {}
foreach word [lrange $argv 2 end] {
    if {[string match *=* $word]} {
        lappend define_options -define $word
    } else {
        lappend rtl_files $word
    }
}
set top [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "balkhash_tmu"}]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros   {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# Libraries, standard cells first for the units
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}

read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef -library $sram/lef/$macro.lef
}

# Scan flops and clock gates come from the layout steps and the RTL only.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_*}

# Design
read_rtl -top $top -parameter WAYS=$ways {*}$define_options {*}$rtl_files

# Register names and clones survive for the checks that pair registers.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff constraints/balkhash_tmu.sdc

synthesize -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 5 > $out_dir/timing.rpt
write_netlist $out_dir/synth.v
