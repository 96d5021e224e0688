# ============================================================================
# handoff.tcl : abstract, netlist, timing views and SDC of the block
# ============================================================================

set view $::env(HANDOFF_VIEW)
set ::env(SDC_MODE) [expr {$view eq "shift" ? "shift" : "func"}]
set ::clock_tree_built 1
source flow/settings.tcl

set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
set work_dir    $handoff_dir/work
set database    $flow_dir/13_shift.odb
set parasitics  $flow_dir/13_shift.spef
file mkdir $work_dir

foreach file [list $database $parasitics] {
    if {![file exists $file]} { error "handoff: $file is missing" }
}

dict set corner_libs typ [list \
    $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $sram_dir/lib/${macro_64}_typ_1p20V_25C.lib \
    $sram_dir/lib/${macro_32}_typ_1p20V_25C.lib]

set_thread_count 4
read_db $database

# ----------------------------------------------------------------------------
# Constraints by mode, abstract and netlist
# ----------------------------------------------------------------------------
if {$view in {func shift}} {
    define_corners slow
    foreach lib [dict get $corner_libs slow] { read_liberty -corner slow $lib }
    read_sdc $sdc_file
    write_sdc -no_timestamp $handoff_dir/$design.$view.sdc
    if {$view eq "func"} {
        write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
        write_verilog $handoff_dir/$design.v
    }

# ----------------------------------------------------------------------------
# Timing view of one corner
# ----------------------------------------------------------------------------
# The model would count the SDC's input driver into every arc, and that driver
# resolves to the slow library in every session, so its lines are dropped. One
# corner is loaded at a time, because with several the views take the slow
# corner's clock to output.
} elseif {[dict exists $corner_libs $view]} {
    set source [open $sdc_file]
    set lines [split [read $source] \n]
    close $source
    set views_sdc $work_dir/views.$view.sdc
    set target [open $views_sdc w]
    puts $target [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
    close $target

    define_corners $view
    foreach lib [dict get $corner_libs $view] { read_liberty -corner $view $lib }
    read_sdc $views_sdc
    read_spef -corner $view $parasitics

    with_output_to_variable annotation { report_parasitic_annotation }
    if {![regexp {Found 0 unannotated drivers} $annotation]} {
        error "handoff: parasitics incomplete for the $view view: $annotation"
    }
    write_timing_model -corner $view -library_name ${design}_$view $handoff_dir/${design}_$view.lib

} else {
    error "handoff: unknown view $view"
}
