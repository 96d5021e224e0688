# ============================================================================
# extract_spef.tcl : routed parasitics as sign-off extracts them
# ============================================================================
# Run by OpenROAD (openroad), the program that sign-off's extraction runs:
#   EXTRACT_DEF=routed.def EXTRACT_SPEF=out.spef openroad -exit scripts/extract_spef.tcl
# Reads the routed DEF over the technology, cell and macro LEF views, gives
# each cut layer the technology LEF's resistance, extracts with the kit's
# pattern rules, and writes one SPEF at nominal capacitance. The flow scales
# it for its corners as sign-off does.

source flow/stage.tcl
foreach name {EXTRACT_DEF EXTRACT_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "extract: $name is not set" }
}
if {![file exists $::env(EXTRACT_DEF)]} { error "extract: $::env(EXTRACT_DEF) is missing" }

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters { read_lef $sram_dir/lef/$master.lef }
read_def $::env(EXTRACT_DEF)

set cuts [lef_cut_resistances $tech_lef]
set tech [ord::get_db_tech]
set cut_layers 0
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "CUT"} continue
    incr cut_layers
    if {![dict exists $cuts [$layer getName]]} { error "extract: no resistance for cut layer [$layer getName] in $tech_lef" }
}
dict for {name ohms} $cuts { [$tech findLayer $name] setResistance $ohms }
puts "extract: cut resistances $cuts"

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF).part
file rename -force $::env(EXTRACT_SPEF).part $::env(EXTRACT_SPEF)
