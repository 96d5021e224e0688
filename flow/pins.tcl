# ============================================================================
# pins.tcl : port pins on the north and west edges
# ============================================================================

source flow/stage.tcl
open_stage 3_scan_swap

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Pins of one group, evenly spaced from start to end on the layer's tracks.
proc place_group {pins layer edge start end pitch} {
    set step [expr {floor(($end - $start) / max(1, [llength $pins] - 1) / $pitch) * $pitch}]
    set position [expr {round($start / $pitch) * $pitch}]
    foreach pin $pins {
        if {$edge eq "north"} {
            place_pin -pin_name $pin -layer $layer -location [list $position $::die_height] -force_to_die_boundary
        } else {
            place_pin -pin_name $pin -layer $layer -location [list 0 $position] -force_to_die_boundary
        }
        set position [expr {$position + $step}]
    }
}

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set die        [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set edge_clearance 20.0

# ----------------------------------------------------------------------------
# North edge, west to east in the segment finder's order
# ----------------------------------------------------------------------------
set stream_in  [concat s_axis_tvalid s_axis_tready s_axis_tlast [bus s_axis_tdata 128]]
set stream_out [concat [bus m_axis_tdata 128] m_axis_tlast m_axis_tvalid]

place_group $stream_in  $north_pin_layer north $edge_clearance [expr {$die_width / 2 - $edge_clearance / 2}] 0.48
place_group $stream_out $north_pin_layer north [expr {$die_width / 2 + $edge_clearance / 2}] [expr {$die_width - $edge_clearance}] 0.48

# ----------------------------------------------------------------------------
# West edge, south to north
# ----------------------------------------------------------------------------
set test_and_clocks [concat [bus scan_in 8] [bus scan_out 8] scan_en test_mode rst_n clk hclk hresetn]
set ahb [concat hsel [bus htrans 2] hwrite [bus hsize 3] hready [bus haddr 12] [bus hwdata 32] \
    hreadyout hresp [bus hrdata 32]]

place_group $test_and_clocks $west_pin_layer west $edge_clearance [expr {0.45 * $die_height}] 0.42
place_group $ahb             $west_pin_layer west [expr {0.5 * $die_height}] [expr {$die_height - $edge_clearance}] 0.42

set placed [llength [concat $stream_in $stream_out $test_and_clocks $ahb]]
if {$placed != [llength [$block getBTerms]]} {
    error "pins: placed $placed of [llength [$block getBTerms]] ports"
}

save_stage 4_pins
