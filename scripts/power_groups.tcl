# ============================================================================
# power_groups.tcl : power of a routed database by group, on a workload's
#                    activity, with the clock-gating figures of that workload
# ============================================================================
# Run in OpenROAD from the project's root (the layout tool's timer took over
# half an hour on the per-pin activity without finishing), with
#   POWER_DEF       routed DEF of the flow (13a_func_hold.def)
#   POWER_RUN       a sign-off run folder: its typical extraction
#                   (parasitics/typ_1p20V_25C.spef), the workload's activity
#                   (activity/activity.tcl) and the port loads of its power
#                   check (power/ports.sdc) are read as inputs
#   POWER_OUT       folder for groups.tsv, gates.tsv, ungated.tsv, clock.tsv
#
# Every instance falls into exactly one group:
#   macro           SRAM macros, with a figure for each access type
#   clock_buffer    buffers and inverters on a clock net, with the switching
#                   power of the nets they drive (wires and sink pins)
#   clock_gate      clock gates
#   register        flip-flops, split into the part that their clock pins
#                   draw (all other pins still) and the part that data adds
#   hold            delay cells and buffers that hold repair inserted
#   repair          buffers that placement, tree and ECO repair inserted
#   antenna         antenna diodes
#   logic           the rest
# The script stops if the groups do not add up to the total it reads.

set def_file  $::env(POWER_DEF)
set run_dir   $::env(POWER_RUN)
set out_dir   $::env(POWER_OUT)
file mkdir $out_dir

source flow/settings.tcl
set typ_libs [list \
    $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $sram_dir/lib/${macro_64}_typ_1p20V_25C.lib \
    $sram_dir/lib/${macro_32}_typ_1p20V_25C.lib]
foreach lib $typ_libs { read_liberty $lib }
read_lef $tech_lef
read_lef $cell_lef
foreach macro $macro_masters { read_lef $sram_dir/lef/$macro.lef }
read_def $def_file
set spef $run_dir/parasitics/typ_1p20V_25C.spef
foreach needed [list $spef $run_dir/activity/activity.tcl $run_dir/power/ports.sdc] {
    if {![file exists $needed]} { error "power_groups: missing input $needed" }
}
read_spef $spef
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run_dir/power/ports.sdc

# The activity file gives transitions per second and the share of time high
# for each pin and port.
namespace eval ::so {}
source $run_dir/activity/activity.tcl

set block [ord::get_db_block]
set clock_period_ns 6.667
set clk_rate [expr {1.0e9 / $clock_period_ns}]

# ----------------------------------------------------------------------------
# Clock nets: traced from the clock ports through buffers, inverters and gates
# ----------------------------------------------------------------------------
proc is_register {master} { return [string match sg13g2_*df* $master] }
proc is_gate {master}     { return [string match sg13g2_*lgcp* $master] }
proc is_repeater {master} { return [regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master] }

array set clock_net {}
array set gate_of_net {}
set frontier {}
foreach port {clk hclk} {
    set net [[$block findBTerm $port] getNet]
    set clock_net([$net getName]) $port
    set gate_of_net([$net getName]) ""
    lappend frontier $net
}
array set tree_cell {}
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        set gate $gate_of_net([$net getName])
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set load_gate ""
            if {[is_repeater $master]} {
                set load_gate $gate
                set tree_cell([$inst getName]) $gate
            } elseif {[is_gate $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                set load_gate [$inst getName]
                set tree_cell([$inst getName]) $gate
            } else {
                continue
            }
            foreach out [$inst getITerms] {
                if {![$out isOutputSignal]} continue
                set onet [$out getNet]
                if {$onet eq "NULL" || [info exists clock_net([$onet getName])]} continue
                set clock_net([$onet getName]) $clock_net([$net getName])
                set gate_of_net([$onet getName]) $load_gate
                lappend next $onet
            }
        }
    }
    set frontier $next
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
proc group_of {inst} {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} { return macro }
    if {[is_gate $master]} { return clock_gate }
    if {[info exists ::tree_cell($name)]} { return clock_buffer }
    if {[is_register $master]} { return register }
    if {[string match sg13g2_antenna* $master]} { return antenna }
    if {[string match sg13g2_fill* $master] || [string match sg13g2_decap* $master]} { return fill }
    if {[string match hold* $name] || [string match sg13g2_dlygate* $master]} { return hold }
    if {[regexp {^(load_slew|rebuffer|max_cap|max_length|fanout|input|output|split|wire|gate_clone|clone)[0-9_]} $name]} { return repair }
    return logic
}

set groups {macro clock_buffer clock_gate register hold repair antenna logic fill}
foreach g $groups {
    set sum($g,count) 0
    foreach part {internal switching leakage} { set sum($g,$part) 0.0 }
}
set total 0.0
set scene [sta::cmd_scene]
set registers {}
foreach inst [$block getInsts] {
    set g [group_of $inst]
    set sta_inst [sta::find_instance [$inst getName]]
    if {$sta_inst eq "NULL"} { error "power_groups: [$inst getName] is not in the timing graph" }
    lassign [sta::instance_power $sta_inst $scene] internal switching leakage all
    incr sum($g,count)
    set sum($g,internal)  [expr {$sum($g,internal) + $internal}]
    set sum($g,switching) [expr {$sum($g,switching) + $switching}]
    set sum($g,leakage)   [expr {$sum($g,leakage) + $leakage}]
    set total [expr {$total + $all}]
    if {$g eq "register"} { lappend registers [list $inst $sta_inst $all] }
    if {$g eq "macro"} { set macro_power([$inst getName]) [list $internal $switching $leakage $all] }
}

# Register power with every pin but the clock held still: what the clock
# pins draw. The rest is what data adds.
# The duties are read first: a read after each change would propagate the
# activities anew every time.
set reg_clock 0.0
set still {}
foreach entry $registers {
    lassign $entry inst sta_inst all
    foreach pin [get_pins -of_objects $sta_inst] {
        if {[get_property $pin direction] eq "internal"} continue
        if {[get_property $pin lib_pin_name] eq "CLK"} continue
        lappend still $pin [lindex [get_property $pin activity] 1]
    }
}
foreach {pin duty} $still {
    sta::set_power_pin_activity $pin 0 $duty
}
foreach entry $registers {
    lassign $entry inst sta_inst all
    set reg_clock [expr {$reg_clock + [lindex [sta::instance_power $sta_inst $scene] 3]}]
}
namespace eval ::so {}
source $run_dir/activity/activity.tcl

set out [open $out_dir/groups.tsv w]
puts $out "group\tcount\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\tshare_pct"
set check 0.0
foreach g $groups {
    set g_total [expr {$sum($g,internal) + $sum($g,switching) + $sum($g,leakage)}]
    set check [expr {$check + $g_total}]
    puts $out [format "%s\t%d\t%.3f\t%.3f\t%.4f\t%.3f\t%.1f" $g $sum($g,count) \
        [expr {$sum($g,internal)*1e3}] [expr {$sum($g,switching)*1e3}] [expr {$sum($g,leakage)*1e3}] \
        [expr {$g_total*1e3}] [expr {100.0*$g_total/$total}]]
}
set reg_total [expr {$sum(register,internal) + $sum(register,switching) + $sum(register,leakage)}]
puts $out [format "register_clock_pins\t%d\t\t\t\t%.3f\t%.1f" $sum(register,count) [expr {$reg_clock*1e3}] [expr {100.0*$reg_clock/$total}]]
puts $out [format "register_data\t%d\t\t\t\t%.3f\t%.1f" $sum(register,count) [expr {($reg_total-$reg_clock)*1e3}] [expr {100.0*($reg_total-$reg_clock)/$total}]]
puts $out [format "total\t%d\t\t\t\t%.3f\t100.0" [llength [$block getInsts]] [expr {$total*1e3}]]
close $out
if {abs($check - $total) > 1e-9} { error "power_groups: groups add up to $check W, not $total W" }

# ----------------------------------------------------------------------------
# Macros by access type, from the duty of their enables
# ----------------------------------------------------------------------------
set out [open $out_dir/macros.tsv w]
puts $out "macro\ttotal_mw\tread_share\twrite_share\tenable_duty\tread_duty\twrite_duty"
foreach name [lsort [array names macro_power]] {
    set duty {}
    foreach pin {A_MEN A_REN A_WEN} {
        lappend duty [lindex [get_property [get_pins $name/$pin] activity] 1]
    }
    lassign $duty men ren wen
    puts $out [format "%s\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f" $name [expr {[lindex $macro_power($name) 3]*1e3}] \
        [expr {$men*$ren*(1-$wen)}] [expr {$men*$wen}] $men $ren $wen]
}
close $out

# ----------------------------------------------------------------------------
# Clock gating of the workload
# ----------------------------------------------------------------------------
# A register's gate is the last gate on its clock path; the share of cycles in
# which that gate passes the clock is the toggle rate of its output over
# that of its clock.
foreach entry $registers {
    lassign $entry inst sta_inst all
    set clk_net [[$inst findITerm CLK] getNet]
    set gate $gate_of_net([$clk_net getName])
    set domain $clock_net([$clk_net getName])
    lappend covered($domain,$gate) [list [$inst getName] $all]
}
set out [open $out_dir/gates.tsv w]
puts $out "domain\tgate\tregisters\tenabled_share\tregister_mw"
set ungated [open $out_dir/ungated.tsv w]
puts $ungated "domain\tgroup\tregisters\tregister_mw"
foreach key [lsort [array names covered]] {
    lassign [split $key ,] domain gate
    set regs $covered($key)
    set power 0.0
    foreach r $regs { set power [expr {$power + [lindex $r 1]}] }
    if {$gate ne ""} {
        set src [lindex [get_property [get_pins $gate/CLK] activity] 0]
        set gclk [lindex [get_property [get_pins $gate/GCLK] activity] 0]
        puts $out [format "%s\t%s\t%d\t%.3f\t%.3f" $domain $gate [llength $regs] [expr {$gclk/$src}] [expr {$power*1e3}]]
    } else {
        # Ungated registers are summed by the module path of their names.
        array unset by_module
        foreach r $regs {
            set path [lindex $r 0]
            regsub {\.[^.]*$} $path {} module
            if {$module eq $path} { set module "(top)" }
            regsub -all {\[[0-9]+\]} $module {[*]} module
            lappend by_module($module) [lindex $r 1]
        }
        foreach module [lsort [array names by_module]] {
            set p 0.0
            foreach v $by_module($module) { set p [expr {$p + $v}] }
            puts $ungated [format "%s\t%s\t%d\t%.3f" $domain $module [llength $by_module($module)] [expr {$p*1e3}]]
        }
    }
}
close $out
close $ungated

# ----------------------------------------------------------------------------
# Clock trees: buffers by level and size, sinks per net
# ----------------------------------------------------------------------------
set out [open $out_dir/clock.tsv w]
puts $out "domain\tnet\tdriver\tsinks\tregister_sinks\tgate\tswitching_mw\ttoggle_rate_mhz"
foreach name [lsort [array names clock_net]] {
    set net [$block findNet $name]
    set driver ""
    set sinks 0
    set reg_sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [[[$iterm getInst] getMaster] getName]; continue }
        incr sinks
        if {[is_register [[[$iterm getInst] getMaster] getName]]} { incr reg_sinks }
    }
    if {$driver eq ""} { set driver port }
    set sw 0.0
    set rate 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set sw [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 1]
        set rate [lindex [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] activity] 0]
    }
    set g $gate_of_net($name)
    if {$g eq ""} { set g "-" }
    puts $out [format "%s\t%s\t%s\t%d\t%d\t%s\t%.4f\t%.1f" $clock_net($name) $name $driver $sinks $reg_sinks $g \
        [expr {$sw*1e3}] [expr {$rate/1e6}]]
}
close $out
# ----------------------------------------------------------------------------
# Hold cells by what they pad, and scan hops
# ----------------------------------------------------------------------------
# Each hold cell is followed through further hold cells to the first other
# load: a macro pin, a register pin, or anything else.
proc is_hold {inst} { return [expr {[group_of $inst] eq "hold"}] }
set out [open $out_dir/hold.tsv w]
puts $out "pads\tcells\ttotal_mw"
array set hold_sum {}
foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    set kind other
    set seen 0
    set frontier [list $inst]
    while {[llength $frontier] && $seen < 64} {
        set next {}
        foreach h $frontier {
            incr seen
            foreach out_term [$h getITerms] {
                if {![$out_term isOutputSignal] || [$out_term getNet] eq "NULL"} continue
                foreach load [[$out_term getNet] getITerms] {
                    if {[$load isOutputSignal]} continue
                    set load_inst [$load getInst]
                    if {[is_hold $load_inst]} { lappend next $load_inst; continue }
                    if {[[$load_inst getMaster] isBlock]} {
                        set kind macro
                    } elseif {$kind ne "macro" && [is_register [[$load_inst getMaster] getName]]} {
                        set kind register
                    }
                }
            }
        }
        set frontier $next
    }
    set p [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 3]
    if {![info exists hold_sum($kind)]} { set hold_sum($kind) [list 0 0.0] }
    lassign $hold_sum($kind) n w
    set hold_sum($kind) [list [incr n] [expr {$w + $p}]]
}
foreach kind [lsort [array names hold_sum]] {
    lassign $hold_sum($kind) n w
    puts $out [format "%s\t%d\t%.3f" $kind $n [expr {$w*1e3}]]
}
close $out

# Scan hops: the straight distance from each flop that feeds a scan input to
# that input, and the switching power of the nets that carry them.
set hops 0
set hop_um 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set scd [$inst findITerm SCD]
    if {$scd eq "NULL" || [$scd getNet] eq "NULL"} continue
    set net [$scd getNet]
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} continue
        lassign [$term getAvgXY] ok x0 y0
        lassign [$scd getAvgXY] ok x1 y1
        set hop_um [expr {$hop_um + (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
        incr hops
    }
}
set out [open $out_dir/scan.tsv w]
puts $out "hops\ttotal_um\tmean_um"
puts $out [format "%d\t%.0f\t%.1f" $hops $hop_um [expr {$hops ? $hop_um / $hops : 0}]]
close $out

puts [format "power_groups: total %.3f mW over %d instances" [expr {$total*1e3}] [llength [$block getInsts]]]
