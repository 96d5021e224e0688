# ============================================================================
# macro_read.tcl : macro read paths by macro, from a routed layout
# ============================================================================

set ::env(SDC_MODE) func
set ::clock_tree_built 1
source flow/settings.tcl

set database   $::env(READ_DB)
set parasitics $::env(READ_SPEF)
foreach file [list $database $parasitics] {
    if {![file exists $file]} { error "macro read: $file is missing" }
}

set_thread_count 4
read_db $database
define_corners slow
foreach lib [dict get $corner_libs slow] { read_liberty -corner slow $lib }
read_sdc $sdc_file
read_spef -corner slow $parasitics

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Clock arrivals at the slow corner, worst read path, and the distance from
# each read data pin to the flop that captures it
puts [format "%-36s %8s %8s %8s %8s %8s %8s %8s" macro clock capt_min capt_mean capt_max worst far_um mean_um]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} continue
    set name [$inst getName]
    set clock [get_property [get_pins $name/A_CLK] arrival_max_rise]
    set arrivals {}
    set slacks {}
    set distances {}
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
        set pin $name/[[$iterm getMTerm] getName]
        set path [find_timing_paths -from [get_pins $name/A_CLK] -through [get_pins $pin] -group_path_count 1]
        if {$path eq ""} { error "macro read: no path through $pin" }
        set endpoint [get_full_name [get_property $path endpoint]]
        regsub {/D$} $endpoint {} flop
        lappend slacks [list [get_property $path slack] $endpoint]
        lappend arrivals [get_property [get_pins $flop/CLK] arrival_max_rise]
        lassign [centre [$iterm getBBox]] pin_x pin_y
        lassign [centre [[$block findInst $flop] getBBox]] flop_x flop_y
        lappend distances [expr {double(abs($flop_x - $pin_x) + abs($flop_y - $pin_y)) / $dbu}]
    }
    set arrivals [lsort -real $arrivals]
    set worst [lindex [lsort -real -index 0 $slacks] 0]
    puts [format "%-36s %8.3f %8.3f %8.3f %8.3f %8.3f %8.1f %8.1f" [string map {\\ {}} $name] $clock \
        [lindex $arrivals 0] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [lindex $arrivals end] \
        [lindex $worst 0] [lindex [lsort -real $distances] end] [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}]]
    puts "    worst to [string map {\\ {}} [lindex $worst 1]]"
}

# Lead of each macro, and the worst setup path into its address, data and
# test inputs
puts ""
puts [format "%-36s %8s %10s %10s %10s" macro lead address data test]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} continue
    set name [$inst getName]
    set earliest ""
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
        set path [find_timing_paths -from [get_pins $name/A_CLK] -through [get_pins $name/[[$iterm getMTerm] getName]] -group_path_count 1]
        regsub {/D$} [get_full_name [get_property $path endpoint]] {} flop
        set arrival [get_property [get_pins $flop/CLK] arrival_max_rise]
        if {$earliest eq "" || $arrival < $earliest} { set earliest $arrival }
    }
    set lead [expr {$earliest - [get_property [get_pins $name/A_CLK] arrival_max_rise]}]
    set worst {}
    foreach {kind pattern} {address {A_ADDR* A_BIST_ADDR*} data {A_DIN* A_BM* A_BIST_DIN* A_BIST_BM*} test {A_BIST_EN A_BIST_MEN A_BIST_WEN A_BIST_REN}} {
        set pins {}
        foreach one $pattern { lappend pins {*}[get_pins -quiet $name/$one] }
        if {![llength $pins]} { error "macro read: no $kind pins on $name" }
        set slack ""
        foreach pin $pins {
            set value [get_property $pin slack_max]
            if {$value eq "INF"} continue
            if {$slack eq "" || $value < $slack} { set slack $value }
        }
        if {$slack eq ""} { error "macro read: no timed $kind pin on $name" }
        lappend worst $slack
    }
    puts [format "%-36s %8.3f %10.3f %10.3f %10.3f" [string map {\\ {}} $name] $lead {*}$worst]
}
