# ============================================================================
# correlation.tcl : one mode and corner of a routed layout on given parasitics
# ============================================================================
# Times CORR_DB in mode CORR_MODE (func, shift) at corner CORR_CORNER (slow,
# fast) on the parasitics of CORR_SPEF, and writes to CORR_OUT, one fact a
# line, tab-separated:
#   worst   setup|hold  SLACK  ENDPOINT
#   hold    RANK  SLACK  ENDPOINT  CAPTURE_CLOCK_PIN      (worst 20 endpoints)
#   macro   PIN  EARLY  LATE        (clock arrival at each macro clock pin)
#   reg     PIN  EARLY  LATE        (clock arrival at each register clock pin)
#   end     done
# scripts/correlation.py compares two such sets, the flow's and sign-off's.
# Every fact is read from the timer; a missing one stops the script.

foreach name {CORR_DB CORR_SPEF CORR_CORNER CORR_MODE CORR_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "correlation: $name is not set" }
}
set ::env(SDC_MODE) $::env(CORR_MODE)
set ::clock_tree_built 1
source flow/settings.tcl

set database   $::env(CORR_DB)
set parasitics $::env(CORR_SPEF)
set corner     $::env(CORR_CORNER)
set mode       $::env(CORR_MODE)
if {$corner ni {slow fast}} { error "correlation: corner $corner is neither slow nor fast" }
if {$mode ni {func shift}} { error "correlation: mode $mode is neither func nor shift" }
foreach file [list $database $parasitics] {
    if {![file exists $file]} { error "correlation: $file is missing" }
}

set_thread_count 2
read_db $database
define_corners $corner
foreach lib [dict get $corner_libs $corner] { read_liberty -corner $corner $lib }
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef -corner $corner $parasitics

# Every driver with a load is annotated, or the figures would mix estimated
# wires into an extraction.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    error "correlation: parasitic annotation report not understood: $annotation"
}
set unannotated {}
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set port [get_ports -quiet $name]
    if {[llength $port] == 1 && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] == 0} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] == 0 || [llength [get_pins -quiet -of_objects $net]] <= 1} continue
    }
    lappend unannotated $name
}
if {[llength $unannotated]} {
    error "correlation: [llength $unannotated] drivers without parasitics from $parasitics, such as [lrange $unannotated 0 4]"
}

set out [open $::env(CORR_OUT).part w]
proc emit {args} { puts $::out [join $args \t] }
proc number {value} {
    if {![string is double -strict $value]} { error "correlation: not a number: '$value'" }
    format %.4f $value
}

# ----------------------------------------------------------------------------
# Worst slacks
# ----------------------------------------------------------------------------
foreach {check side} {setup max hold min} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { error "correlation: no $check path" }
    set path [lindex $paths 0]
    foreach other $paths {
        if {[get_property $other slack] < [get_property $path slack]} { set path $other }
    }
    emit worst $check [number [get_property $path slack]] [get_full_name [get_property $path endpoint]]
}

# ----------------------------------------------------------------------------
# Worst hold endpoints and their capture clock pins
# ----------------------------------------------------------------------------
set ranked {}
foreach path [find_timing_paths -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    lappend ranked [list [get_property $path slack] $path]
}
set rank 0
foreach pair [lrange [lsort -real -index 0 $ranked] 0 19] {
    set path [lindex $pair 1]
    set endpoint [get_property $path endpoint]
    set capture ""
    foreach pin [get_pins -quiet -of_objects [get_cells -of_objects $endpoint] -filter "direction == input"] {
        if {[get_property $pin is_register_clock]} { set capture $pin }
    }
    set capture_name [expr {$capture eq "" ? "-" : [get_full_name $capture]}]
    emit hold [incr rank] [number [get_property $path slack]] [get_full_name $endpoint] $capture_name
}
if {$rank == 0} { error "correlation: no hold paths" }

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} continue
    foreach terminal {A_CLK A_BIST_CLK} {
        set pin [get_pins [$inst getName]/$terminal]
        if {![llength [get_property $pin clocks]]} continue
        emit macro [get_full_name $pin] [number [get_property $pin arrival_min_rise]] [number [get_property $pin arrival_max_rise]]
        incr macros
    }
}
if {$macros == 0} { error "correlation: no clocked macro pin" }

set registers 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    if {![llength [get_property $pin clocks]]} continue
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {$early eq "INF" || $late eq "-INF" || $early eq ""} continue
    emit reg [get_full_name $pin] [number $early] [number $late]
    incr registers
}
if {$registers == 0} { error "correlation: no register clock pin" }

emit end done
close $out
file rename -force $::env(CORR_OUT).part $::env(CORR_OUT)
puts "correlation: $mode $corner on $parasitics: $macros macro clock pins, $registers register clock pins"
