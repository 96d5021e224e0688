# ============================================================================
# clock_tree.tcl : clock trees, then setup and hold repair
# ============================================================================

source flow/stage.tcl
open_stage 8_place

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# The Liberty fanout limit of 8 holds on clock nets too, so leaf clusters are
# at most 8 sinks. The skew bound keeps the tree builder from spending skew
# on data paths, which would unbalance the macro clock pins against their
# capture and write registers. No buffer distance is given, because any
# distance allowed (at least 40 rows) doubled the buffers and added 0.9 ns
# of latency to clk.
# The sink slew aim is set at the slow corner so that clock pins stay under
# sign-off's 150 ps at the typical corner. A span of 60 um filled the leaves
# with 3 sinks on average (2,496 buffers on clk); at 200 um they hold 5 to 8,
# and the tree needs 1,309 buffers for the same registers, at the same
# insertion and skew.
# The tree runs on Metal4 and Metal5, whose resistance is a quarter of the
# lower layers'. With the skew bound at 0.10 ns this took the insertion at
# the slow corner from 1.59-1.76 ns to 1.21-1.32 ns by the tree builder's
# estimate, for about 400 more buffers and less clock power.
# The macros' clock pins are taken off for the build and hung on the built
# tree at a planned arrival (below). Balanced by the tree builder, each macro
# clock came 0.2 to 0.3 ns after the flops that capture its read data, which
# cost the read path that much.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} continue
    set clock_net [[$inst findITerm A_CLK] getNet]
    lappend macros $inst $clock_net
    foreach pin {A_CLK A_BIST_CLK} { [$inst findITerm $pin] disconnect }
}

set cell_options [expr {[llength $cts_cells] ? [list -buf_list $cts_cells] : {}}]
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_max_diameter \
    {*}$cell_options {*}$cts_tool_options

# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Macro clock arrival
# ----------------------------------------------------------------------------
# Each macro gets a buffer of its own at its clock pin, fed from the net of
# its clock's tree whose arrival puts both clock pins macro_clock_lead_ns
# ahead of the earliest flop that captures the macro's read data. An earlier
# macro clock costs only setup into the macro, which has over 3 ns to spare,
# and adds to the macro input hold margin.
source flow/clock_nets.tcl

set macro_cells [list [[ord::get_db] findMaster $macro_clock_buffer] [[ord::get_db] findMaster $macro_clock_inverter]]
set reach [expr {$macro_clock_reach_um * $dbu}]
# One macro buffer to a net, so that no net carries the wire to several
# macros.
set index 0
set feeding {}
foreach {macro clock_net} $macros {
    set name [$macro getName]
    set captures [capture_clock_pins $macro]
    if {![llength $captures]} { error "clock_tree: no capture flop behind $name" }
    set earliest [lindex [lsort -real [lmap pin $captures { rise_arrival $pin }]] 0]
    set target [expr {$earliest - $macro_clock_lead_ns}]
    lassign [centre [[$macro findITerm A_CLK] getBBox]] pin_x pin_y

    # The buffer sits in the row clear of the macro's halo nearest its clock pin.
    set box [$macro getBBox]
    set buffer_x [expr {$pin_x - [[lindex $macro_cells 0] getWidth] / 2}]
    if {$pin_y > ([$box yMin] + [$box yMax]) / 2} {
        set buffer_y [expr {[$box yMax] + round(($macro_halo_y + $row_height) * $dbu)}]
    } else {
        set buffer_y [expr {[$box yMin] - round(($macro_halo_y + 2 * $row_height) * $dbu)}]
    }

    # Candidates by the arrival they would give, with a first guess for the
    # cell and its wire; each is then timed, and the first that lands within
    # macro_clock_window_ns of the target is kept, else the nearest that is
    # not late. A net of the inverted phase gets an inverter.
    set candidates {}
    foreach {net driver inverted} [tree_nets $clock_net] {
        if {[llength [$net getITerms]] > $max_fanout || [string match macro_clknet_* [$net getName]]} continue
        if {[$net getName] in $feeding} continue
        lassign [centre [[$driver getInst] getBBox]] x y
        set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
        if {$distance > $reach} continue
        set driver_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]
        set driver_arrival [expr {$inverted ? [get_property [get_pins $driver_pin] arrival_max_fall] : [rise_arrival $driver_pin]}]
        set guess [expr {$driver_arrival + 0.12 + 0.0004 * $distance / $dbu}]
        lappend candidates [list [expr {abs($guess - $target)}] $net $inverted]
    }
    if {![llength $candidates]} { error "clock_tree: no net of [$clock_net getName] within reach of $name" }

    set buffer_net [odb::dbNet_create $block macro_clknet_$index]
    $buffer_net setSigType CLOCK
    foreach pin {A_CLK A_BIST_CLK} { [$macro findITerm $pin] connect $buffer_net }

    set best ""
    set tries 0
    foreach candidate [lrange [lsort -real -index 0 $candidates] 0 $macro_clock_tries-1] {
        lassign $candidate guess net inverted
        set buffer [odb::dbInst_create $block [lindex $macro_cells $inverted] macro_clkbuf_$index]
        $buffer setLocation $buffer_x $buffer_y
        $buffer setPlacementStatus PLACED
        set output [expr {$inverted ? "Y" : "X"}]
        [$buffer findITerm $output] connect $buffer_net
        [$buffer findITerm A] connect $net
        estimate_parasitics -placement
        set arrival [rise_arrival $name/A_CLK]
        incr tries
        puts [format "clock_tree:   %s from %s%s: guessed %.3f ns off, timed %.3f ns" $name [$net getName] \
            [expr {$inverted ? " (inverted)" : ""}] $guess $arrival]
        [$buffer findITerm A] disconnect
        [$buffer findITerm $output] disconnect
        odb::dbInst_destroy $buffer
        if {$arrival > $target + $macro_clock_window_ns || $arrival < $target - $macro_clock_early_ns} continue
        if {$best eq "" || abs($arrival - $target) < abs([lindex $best 1] - $target)} {
            set best [list $net $arrival $inverted]
        }
        if {abs($arrival - $target) <= $macro_clock_window_ns} break
    }
    if {$best eq ""} {
        error "clock_tree: no net of [$clock_net getName] clocks $name within [expr {-$macro_clock_early_ns}] to +$macro_clock_window_ns ns of its target"
    }
    lassign $best net arrival inverted
    set buffer [odb::dbInst_create $block [lindex $macro_cells $inverted] macro_clkbuf_$index]
    $buffer setLocation $buffer_x $buffer_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm [expr {$inverted ? "Y" : "X"}]] connect $buffer_net
    [$buffer findITerm A] connect $net
    lappend feeding [$net getName]
    puts [format "clock_tree: %s from %s, %.3f ns against %.3f ns at %d capture flops (target %.3f, %d tried)" \
        $name [$net getName] $arrival $earliest [llength $captures] $target $tries]
    incr index
}

# ----------------------------------------------------------------------------
# Sinks across a macro row
# ----------------------------------------------------------------------------
# The macros block Metal4, so a clock wire from a driver on one side of a
# macro row to a sink on the other side must run round the row's end or
# through the gap between its macros: routed, such a leaf net came out up to
# nine times its estimated length, and its sinks up to 0.4 ns later than the
# tree's estimate. Each such sink moves to the net of the same tree and phase
# on its own side whose driver's arrival is nearest, where that net has room
# under the fanout limit and its driver lies within clock_side_reach_um.

set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set roots {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driven 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in $clock_gate_cells} { set driven 1 }
    }
    if {$driven || [llength [$net getBTerms]]} { lappend roots $net }
}
set side_reach [expr {$clock_side_reach_um * $dbu}]
set moved 0
set stayed 0
foreach root $roots {
    set nets [tree_nets $root]
    set info {}
    foreach {net driver inverted} $nets {
        if {[string match macro_clknet_* [$net getName]]} continue
        lassign [centre [[$driver getInst] getBBox]] x y
        dict set info [$net getName] [list $net $driver $inverted $x $y [llength [$net getITerms]]]
    }
    dict for {name fields} $info {
        lassign $fields net driver inverted x y
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} continue
            lassign [centre [[$iterm getInst] getBBox]] sink_x sink_y
            if {![across_macro $macro_boxes $x $y $sink_x $sink_y]} continue
            set here [driver_arrival $driver $inverted]
            set best ""
            dict for {other other_fields} [dict get $info] {
                lassign $other_fields other_net other_driver other_inverted other_x other_y count
                if {$other eq $name || $other_inverted != $inverted || $count > $max_fanout} continue
                if {abs($other_x - $sink_x) + abs($other_y - $sink_y) > $side_reach} continue
                if {[across_macro $macro_boxes $other_x $other_y $sink_x $sink_y]} continue
                set gap [expr {abs([driver_arrival $other_driver $other_inverted] - $here)}]
                if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $other] }
            }
            set sink_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            if {$best eq ""} {
                puts "clock_tree: $sink_name lies across a macro row from [[$driver getInst] getName] and has no net on its side"
                incr stayed
                continue
            }
            lassign $best gap other
            set other_fields [dict get $info $other]
            $iterm disconnect
            $iterm connect [lindex $other_fields 0]
            dict set info $other [lreplace $other_fields 5 5 [expr {[lindex $other_fields 5] + 1}]]
            puts [format "clock_tree: %s moved from %s to %s across a macro row (driver arrivals %.3f ns apart)" \
                $sink_name $name $other $gap]
            incr moved
        }
    }
}
puts "clock_tree: $moved sinks across a macro row moved to a net on their side, $stayed stayed"
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Long clock nets
# ----------------------------------------------------------------------------
# Clock nets whose pins span more than clock_long_span_um are named. Clock
# gates are copied per region before placement (flow/gate_clones.tcl), so that
# only the upper nets of the clocks' own trees, which reach every region, are
# left this long. They keep the tree's rule (double spacing, single width):
# sign-off's extraction reads a wire of double width with the resistance of a
# single one, so a double width only adds capacitance there.
set long 0
foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]] && ![string match macro_clknet_* [$net getName]]} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [centre [[$iterm getInst] getBBox]] x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set span [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
    if {$span <= $clock_long_span_um} continue
    puts [format "clock_tree: long clock net %s spans %.0f um" [$net getName] $span]
    incr long
}
puts "clock_tree: $long clock nets span more than $clock_long_span_um um"

estimate_parasitics -placement
report_stage 9_cts_tree

# ----------------------------------------------------------------------------
# Repair at both corners
# ----------------------------------------------------------------------------
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin_ns
detailed_placement

# The macro inputs bind hold at the slow corner.
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin_ns {*}$::hold_repair_options
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 9_cts

report_clock_skew > $flow_dir/reports/9_cts_skew.rpt

save_stage 9_cts
