# ============================================================================
# stage_slack.tcl : setup slack by pipeline stage and clone group
# ============================================================================

set ::env(SDC_MODE) func
set ::clock_tree_built 1
source flow/settings.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set database    [setting SLACK_DB $flow_dir/13a_func_hold.odb]
set parasitics  [setting SLACK_SPEF [file rootname $database].spef]
set groups_file [setting SLACK_GROUPS scripts/stage_groups.tcl]
set output      [setting SLACK_OUT runs/stage_slack.rst]
set commit      [setting SLACK_COMMIT unknown]
set corner      slow

# ----------------------------------------------------------------------------
# Design, slow corner, extracted parasitics
# ----------------------------------------------------------------------------
foreach file [list $database $groups_file] {
    if {![file exists $file]} { error "stage slack: $file is missing" }
}
if {![file exists $parasitics]} {
    error "stage slack: parasitics missing, no $parasitics beside the database"
}
if {[file mtime $parasitics] < [file mtime $database]} {
    error "stage slack: parasitics $parasitics are older than $database"
}

set_thread_count 4
read_db $database
define_corners $corner
foreach lib [dict get $corner_libs $corner] {
    read_liberty -corner $corner $lib
}
read_sdc $sdc_file
read_spef -corner $corner $parasitics

# An unannotated driver is timed on estimated wires, which this table must not
# show as routed.
# Unread input ports and open outputs, such as those of spare cells, drive no
# load, and sign-off writes no parasitics for them.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "stage slack: parasitic annotation report not understood: $annotation"
}
set unannotated 0
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set port [get_ports -quiet $name]
    if {[llength $port] == 1 && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] == 0} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] == 0 || [llength [get_pins -quiet -of_objects $net]] <= 1} { continue }
    }
    incr unannotated
}
if {$unannotated > 0 || [llength [get_nets *]] == 0} {
    error "stage slack: parasitics missing on $unannotated drivers after reading $parasitics"
}

source $groups_file

# ----------------------------------------------------------------------------
# Endpoints and launch points by name
# ----------------------------------------------------------------------------
# Patterns use * alone, so brackets in generate names stay literal.
proc pattern_regexp {patterns} {
    set parts {}
    foreach pattern $patterns {
        set escaped [regsub -all {[][\\.^$+?(){}|]} $pattern {\\&}]
        lappend parts [string map {* .*} $escaped]
    }
    return "^([join $parts |])$"
}

proc display_name {name} {
    return [regsub {\$[^/]*} $name ""]
}

# Scan inputs only shift, so SCD and SCE are left out, and so are pins with no
# timed path (the macros' tied BIST and mask inputs).
proc endpoint_pins {clock} {
    set pins {}
    set registers [expr {$clock eq "" ? [all_registers -data_pins] : [all_registers -clock $clock -data_pins]}]
    foreach pin $registers {
        if {[get_property $pin lib_pin_name] in {SCD SCE}} continue
        if {[get_property $pin slack_max] in {"" INF}} continue
        lappend pins $pin
    }
    if {$clock eq ""} {
        foreach pin [get_pins -hierarchical */GATE] { lappend pins $pin }
    }
    return $pins
}

set all_endpoints {}
set endpoints_by_cell {}
foreach pin [endpoint_pins ""] {
    set name [get_full_name $pin]
    dict set all_endpoints $name $pin
    dict lappend endpoints_by_cell [file dirname $name] $pin
}
set clock_pins {}
set clock_pins_by_cell {}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    dict set clock_pins $name $pin
    dict lappend clock_pins_by_cell [file dirname $name] $pin
}

proc names_matching {names pattern} {
    return [lsort -dictionary [lsearch -all -inline -regexp $names [pattern_regexp [list $pattern]]]]
}

proc match_pins {pin_dict patterns} {
    set expression [pattern_regexp $patterns]
    set matched {}
    dict for {name pin} $pin_dict {
        if {[regexp $expression $name]} { lappend matched $pin }
    }
    return $matched
}

# Worst path to the pins, optionally from the given clock pins
proc worst_path {to {from {}}} {
    set options [list -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {[llength $to]} { lappend options -to $to }
    if {[llength $from]} { lappend options -from $from }
    set worst ""
    foreach end [find_timing_paths {*}$options] {
        if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} { set worst $end }
    }
    return $worst
}

proc failing_count {pins} {
    set count 0
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < 0} { incr count }
    }
    return $count
}

proc format_slack {end} {
    if {$end eq ""} { return "no path" }
    return [format %.3f [get_property $end slack]]
}

proc rst_table {header rows} {
    set widths {}
    foreach cell $header { lappend widths [string length $cell] }
    foreach row $rows {
        set index 0
        foreach cell $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
            incr index
        }
    }
    set rule [join [lmap width $widths { string repeat = $width }] "  "]
    set lines [list $rule]
    foreach row [concat [list $header] [list __rule__] $rows] {
        if {$row eq "__rule__"} { lappend lines $rule; continue }
        set cells {}
        foreach cell $row width $widths { lappend cells [format "%-*s" $width $cell] }
        lappend lines [string trimright [join $cells "  "]]
    }
    lappend lines $rule
    return [join $lines \n]
}

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
set claimed {}
set stage_rows {}
set unmatched {}

foreach group $stage_groups {
    lassign $group name edge work patterns clock launch
    if {$clock eq ""} {
        set pool [dict filter $all_endpoints script {key value} { expr {![dict exists $claimed $key]} }]
    } else {
        set pool {}
        foreach pin [endpoint_pins $clock] {
            set key [get_full_name $pin]
            if {![dict exists $claimed $key]} { dict set pool $key $pin }
        }
    }
    if {[llength $launch]} {
        set pool $all_endpoints
    }
    set pins [match_pins $pool $patterns]
    if {[llength $pins] == 0} {
        lappend unmatched "$name ($work)"
        continue
    }
    set from {}
    if {[llength $launch]} {
        set from [match_pins $clock_pins $launch]
        if {[llength $from] == 0} {
            lappend unmatched "$name ($work), launch"
            continue
        }
    }
    foreach pin $pins { dict set claimed [get_full_name $pin] 1 }

    set end [worst_path $pins $from]
    if {$end eq ""} {
        error "stage slack: $name ($work) has [llength $pins] endpoints and no timed path"
    }
    set failing [expr {[llength $from] ? "-" : [failing_count $pins]}]
    lappend stage_rows [list $name $edge $work [llength $pins] [format_slack $end] $failing \
        "``[display_name [get_full_name [get_property $end endpoint]]]``" \
        "``[display_name [get_full_name [get_property $end startpoint]]]``"]
}

if {[llength $unmatched]} {
    error "stage slack: no endpoint matches [join $unmatched {, }]"
}

set unclaimed [dict filter $all_endpoints script {key value} { expr {![dict exists $claimed $key]} }]
set overall [worst_path [dict values $all_endpoints]]
if {[dict size $unclaimed]} {
    set bases [lsort -unique [lmap name [dict keys $unclaimed] { regsub {\[\d+\]$} [file dirname [display_name $name]] "" }]]
    puts "stage slack: [dict size $unclaimed] endpoints in no stage, such as [lrange $bases 0 9]"
    set end [worst_path [dict values $unclaimed]]
    lappend stage_rows [list Other - "In no stage above" [dict size $unclaimed] [format_slack $end] \
        [failing_count [dict values $unclaimed]] "``[display_name [get_full_name [get_property $end endpoint]]]``" \
        "``[display_name [get_full_name [get_property $end startpoint]]]``"]
}
lappend stage_rows [list All - "Every endpoint" [dict size $all_endpoints] [format_slack $overall] \
    [failing_count [dict values $all_endpoints]] "``[display_name [get_full_name [get_property $overall endpoint]]]``" \
    "``[display_name [get_full_name [get_property $overall startpoint]]]``"]

# ----------------------------------------------------------------------------
# Clones and per-destination copies
# ----------------------------------------------------------------------------
# Registers by their RTL name, with the loads on each bit's outputs
set block [ord::get_db_block]
set registers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match {sg13g2_*df*} $master]} continue
    # The database escapes brackets in names, and the timer does not.
    set cell [string map {\\ ""} [$inst getName]]
    set base [regsub {\[\d+\]$} [display_name $cell] ""]
    set loads 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
    dict lappend registers $base [list $cell $loads]
}

proc register_bits {base} {
    if {![dict exists $::registers $base]} { error "stage slack: register $base is not in the database" }
    return [dict get $::registers $base]
}

proc fanout_range {base {slice ""}} {
    set loads {}
    foreach bit [register_bits $base] {
        lassign $bit cell count
        if {$slice ne ""} {
            lassign [split $slice :] high low
            regexp {\[(\d+)\]$} [display_name $cell] -> index
            if {$index > $high || $index < $low} continue
        }
        lappend loads $count
    }
    set low [tcl::mathfunc::min {*}$loads]
    set high [tcl::mathfunc::max {*}$loads]
    return [expr {$low == $high ? $low : "$low-$high"}]
}

proc register_pins {base pins_by_cell} {
    set pins {}
    foreach bit [register_bits $base] {
        set cell [lindex $bit 0]
        if {[dict exists $pins_by_cell $cell]} { lappend pins {*}[dict get $pins_by_cell $cell] }
    }
    return $pins
}

# Original, its slice of bits, and the clone in each lane
set clone_sets {
    {u_flush.pending_config 15:0  cut_curv_lane}
    {u_flush.pending_config 31:16 cut_slope_lane}
}

set clone_rows {}
set group_rows {}
foreach clone_set $clone_sets {
    lassign $clone_set original slice clone
    set original_label [expr {$slice eq "" ? $original : "$original\[$slice\]"}]
    set group_ends {}
    set group_starts {}
    foreach lane_name [names_matching [dict keys $registers] "lane\[*\].u_lane.$clone"] {
        set to   [register_pins $lane_name $endpoints_by_cell]
        set from [register_pins $lane_name $clock_pins_by_cell]
        lappend group_ends {*}$to
        lappend group_starts {*}$from
        set into [worst_path $to]
        set out  [worst_path {} $from]
        lappend clone_rows [list "``$lane_name``" [llength [register_bits $lane_name]] [fanout_range $lane_name] \
            "``$original_label``" [format_slack $into] [format_slack $out]]
    }
    if {[llength $group_ends] == 0} { error "stage slack: no clone $clone in any lane" }
    lappend group_rows [list "``lane[*].u_lane.$clone``" [fanout_range $original $slice] \
        [format_slack [worst_path $group_ends]] [format_slack [worst_path {} $group_starts]]]
}

# Registers kept once for each destination, checked against the RTL
set copy_rows {}
foreach {pattern kind note} {
    way[*].u_way.macro_read_64   Copy      "Equal in every way, one for each 256x64 macro"
    way[*].u_way.macro_read_32   Copy      "Equal in every way and to macro_read_64, one for each 256x32 macro"
    way[*].u_way.read_pending    Copy      "Equal in every way, one for each capture gate"
    way[*].u_way.macro_address   "Not a clone"  "Read address shared, write address of its own way"
    way[*].u_way.macro_enable_64 "Not a clone"  "Write enable of its own way at odd edges"
    way[*].u_way.command_data_64 "Not a clone"  "Same decision word, loaded only in the chosen way"
    way[*].u_way.command_bucket  "Not a clone"  "Loaded only in the chosen way or by the drain"
    u_inflight.log8_word_64      "Not a clone"  "Loaded on every write, against the way command on its own way"
    u_select.f0_new_k            "Not a clone"  "One register for the ways, the write log and the refit"
    u_refit.u_recip_*.f1_m       "Not a clone"  "Curvature and slope variance sums, two datapaths"
} {
    set names [names_matching [dict keys $registers] $pattern]
    if {[llength $names] == 0} { error "stage slack: no register matches $pattern" }
    set fanouts [lmap name $names { fanout_range $name }]
    lappend copy_rows [list "``$pattern``" [llength $names] [join $fanouts ", "] $kind $note]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set banner [string repeat = 75]

# Sign-off extracts the slow corner with its maximum RC, the flow at nominal
if {[string match "*signoff*" $parasitics]} {
    set parasitics_text "the parasitics that sign-off extracted at maximum RC, so the slacks are sign-off's"
} else {
    set parasitics_text "the flow's parasitics at nominal RC. Sign-off times the slow corner with about 12% more wire capacitance, so its slacks are lower"
}

# Content of the inputs, so that a copy of the table can be held to them
set database_sha   [lindex [exec sha256sum $database] 0]
set parasitics_sha [lindex [exec sha256sum $parasitics] 0]

set file [open $output w]
puts $file ".. $banner
.. stage_slack.rst : setup slack by pipeline stage
.. Generated by scripts/stage_slack.tcl (make stage-slack). Do not edit.
.. Database $database, parasitics $parasitics,
.. commit $commit, corner $corner, mode func.
.. database sha256 $database_sha
.. parasitics sha256 $parasitics_sha
.. $banner

==================================
Balkhash-TMU setup slack by stage
==================================

1 Stages
========

The routed database was timed at the slow corner in mode ``func``, with
propagated clocks and $parasitics_text.
The row of a stage holds the registers that its edge loads, named in the RTL
for the stage that reads them, and the clock gates that load them. The macro
input registers load a read at even edges and a write at odd edges, so their
two rows count only the paths from the I2 registers and the sequencer, and
from the write command, and give no failing count. Slacks are in ns, and
failing counts endpoints below 0 ns. The worst setup slack of each stage is
given in the following table.

[rst_table {Stage Edge Work Endpoints Slack Failing {Worst endpoint} From} $stage_rows]

2 Clones
========

Each lane keeps its own copy of the active cuts, so that the limit products
are driven locally, and reads the new segment's fields from the in-flight
carrier's registers, which no lane copies. The cut registers are loaded
from the pending configuration when it becomes active, and no other register
holds the active cuts. Fanout counts the loads on the outputs of each bit in
the routed database, the next flop of its scan chain included. The clones are
given in the following table, each beside its original.

[rst_table {Clone Bits Fanout Original {Slack into} {Slack from}} $clone_rows]

The worst slack of each clone group, over its lanes, is given in the
following table with the fanout of the original.

[rst_table {Group {Original fanout} {Slack into} {Slack from}} $group_rows]

3 Other copies
==============

The registers in the following table are the ones in the ways, the write log,
the select stage and the refit that exist more than once or feed several
destinations. Only the first three hold equal values and act as clones.
Fanouts are listed for each copy.

[rst_table {Registers Copies Fanout Kind Note} $copy_rows]"
close $file
puts "stage slack: wrote $output, worst [format_slack $overall] ns over [dict size $all_endpoints] endpoints"
