# ============================================================================
# scan_swap.tcl : flops replaced by their scan twins
# ============================================================================

source flow/stage.tcl
open_stage 2_floorplan

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block $scan_enable_port]
    [$block findBTerm $scan_enable_port] connect $scan_enable
}

# The twins have two more pins, so each flop is rebuilt under its own name.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master]} continue
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    incr swapped
}

# Every flop of both domains must now be a scan flop.
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm D] ne "NULL" && [$master findMTerm CLK] ne "NULL" && [$master findMTerm SCE] eq "NULL"} {
        lappend plain [$inst getName]
    }
}
if {[llength $plain]} {
    error "scan_swap: flops without scan: [lrange $plain 0 9]"
}
puts "scan_swap: $swapped flops replaced"

save_stage 3_scan_swap
