# ============================================================================
# handoff.tcl : abstract, netlist, timing views and SDC of the block
# ============================================================================

set view $::env(HANDOFF_VIEW)
set ::env(SDC_MODE) [expr {$view eq "shift" ? "shift" : "func"}]
set ::clock_tree_built 1
source flow/settings.tcl

set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
set work_dir    $handoff_dir/work
set source_dir  $handoff_dir/provenance
set database    [expr {[info exists ::env(HANDOFF_DB)] ? $::env(HANDOFF_DB) : "$flow_dir/13a_func_hold.odb"}]
file mkdir $work_dir $source_dir

# Each timing view is built from the hand-off copy of one of sign-off's
# extractions: maximum RC at the slow corner, nominal at the typical one and
# minimum RC at the fast one.
set view_spef [dict create \
    slow $handoff_dir/${design}_max.spef \
    typ  $handoff_dir/${design}_nom.spef \
    fast $handoff_dir/${design}_min.spef]

if {![file exists $database]} { error "handoff: $database is missing" }

# A record of the content that a view was built from, for the hand-off check
proc write_source {name lines} {
    set target [open $::source_dir/$name.source w]
    puts $target [join $lines \n]
    close $target
}
proc content {file} { return [lindex [exec sha256sum $file] 0] }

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
    write_source $design.$view.sdc [list "database [content $database] $database"]
    # The abstract gets its antenna figures from scripts/lef_antenna.py.
    if {$view eq "func"} {
        write_abstract_lef -bloat_occupied_layers $work_dir/abstract.lef
        write_verilog $handoff_dir/$design.v
        write_source $design.lef [list "database [content $database] $database"]
        write_source $design.v [list "database [content $database] $database"]
    }

# ----------------------------------------------------------------------------
# Timing view of one corner
# ----------------------------------------------------------------------------
# The model would count the SDC's input driver into every arc, and that driver
# resolves to the slow library in every session, so its lines are dropped. One
# corner is loaded at a time, because with several the views take the slow
# corner's clock to output.
} elseif {[dict exists $view_spef $view]} {
    set parasitics [dict get $view_spef $view]
    if {![file exists $parasitics]} { error "handoff: $parasitics is missing" }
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

    # Every driver must be annotated. Unread input ports and open outputs,
    # such as those of spare cells, drive no load, and sign-off writes no
    # parasitics for them.
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
        error "handoff: parasitic annotation report not understood: $annotation"
    }
    set unannotated {}
    foreach line [split $annotation "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} { continue }
        set port [get_ports -quiet $name]
        if {[llength $port] == 1 &&
            [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] == 0} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 1} {
            set net [get_nets -quiet -of_objects $pin]
            if {[llength $net] == 0 || [llength [get_pins -quiet -of_objects $net]] <= 1} { continue }
        }
        lappend unannotated $name
    }
    if {[llength $unannotated] > 0 || ![regexp {Found 0 partially unannotated drivers} $annotation]} {
        error "handoff: parasitics incomplete for the $view view: [lrange $unannotated 0 9]"
    }
    write_timing_model -corner $view -library_name ${design}_$view $handoff_dir/${design}_$view.lib
    write_source ${design}_$view.lib [list \
        "database [content $database] $database" \
        "parasitics [content $parasitics] [file tail $parasitics]"]

} else {
    error "handoff: unknown view $view"
}
