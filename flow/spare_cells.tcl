# ============================================================================
# spare_cells.tcl : spare cell groups, fixed before placement
# ============================================================================

source flow/stage.tcl
source $spare_sites_file
open_stage 5_grid

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set site  [expr {round($site_width * $dbu)}]
set row_pitch [expr {round($row_height * $dbu)}]

# Group rows, south row first
set spare_rows {
    {dff sg13g2_sdfrbpq_1 buf sg13g2_buf_2 delay sg13g2_dlygate4sd3_1 antenna sg13g2_antennanp
     tielo sg13g2_tielo tiehi sg13g2_tiehi}
    {nand2 sg13g2_nand2_1 nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 nor2 sg13g2_nor2_1
     inv sg13g2_inv_1 inv sg13g2_inv_1 aoi21 sg13g2_a21oi_1 oai21 sg13g2_o21ai_1
     mux2 sg13g2_mux2_1 xor2 sg13g2_xor2_1}
}

proc row_at {y} {
    foreach row [[ord::get_db_block] getRows] {
        lassign [$row getOrigin] x0 y0
        if {$y0 == $y} { return $row }
    }
    error "spare_cells: no row at y [expr {double($y) / $::dbu}] um"
}

set cells 0
set area 0.0
set group 0
foreach spot $spare_sites {
    lassign $spot x_um y_um
    set x [expr {[$core xMin] + round(($x_um * $dbu - [$core xMin]) / double($site)) * $site}]
    set y [expr {[$core yMin] + round(($y_um * $dbu - [$core yMin]) / double($row_pitch)) * $row_pitch}]
    set low  [odb::dbNet_create $block "spare_${group}_low"]
    set high [odb::dbNet_create $block "spare_${group}_high"]

    set row_y $y
    foreach row_cells $spare_rows {
        set orient [[row_at $row_y] getOrient]
        set cursor $x
        set counts [dict create]
        foreach {kind master_name} $row_cells {
            set index [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
            dict set counts $kind [expr {$index + 1}]
            set name "spare_${group}_${kind}"
            if {$kind ni {dff buf delay antenna tielo tiehi}} { append name "_$index" }
            set master [[ord::get_db] findMaster $master_name]
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient $orient
            $inst setLocation $cursor $row_y
            $inst setPlacementStatus FIRM
            set cursor [expr {$cursor + [$master getWidth]}]
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
            incr cells

            switch $kind {
                tielo { [$inst findITerm L_LO] connect $low }
                tiehi { [$inst findITerm L_HI] connect $high }
                dff {
                    foreach pin {CLK D SCD SCE} { [$inst findITerm $pin] connect $low }
                    [$inst findITerm RESET_B] connect $high
                }
                default {
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isInputSignal]} { $iterm connect $low }
                    }
                }
            }
            $inst setDoNotTouch 1
        }
        set row_y [expr {$row_y + $row_pitch}]
    }
    incr group
}

# Spare cells on another cell or a macro's halo stop the flow here
set overlaps 0
set placed [lmap inst [$block getInsts] { expr {[$inst isPlaced] ? $inst : [continue]} }]
set spares [lmap inst $placed { expr {[string match spare_* [$inst getName]] ? $inst : [continue]} }]
foreach inst $spares {
    set box [$inst getBBox]
    foreach other $placed {
        if {$other eq $inst} continue
        set keep [$other getBBox]
        set halo_x 0
        set halo_y 0
        if {[[$other getMaster] isBlock]} {
            set halo_x [expr {round($macro_halo_x * $dbu)}]
            set halo_y [expr {round($macro_halo_y * $dbu)}]
        }
        if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x
            && [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
            puts "spare_cells: [$inst getName] overlaps [$other getName]"
            incr overlaps
        }
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        puts "spare_cells: [$inst getName] lies outside the core"
        incr overlaps
    }
}
if {$overlaps} { error "spare_cells: $overlaps spare cells misplaced" }

global_connect
check_supply_pins

puts [format "spare_cells: %d groups, %d cells, %.1f um2, reach %g um" $group $cells $area $spare_reach_um]

save_stage 5a_spares
