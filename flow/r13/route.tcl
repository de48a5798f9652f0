#------------------------------------------------------------------------------
# route.tcl
# Detailed route of the changed nets, metal only
#------------------------------------------------------------------------------

source flow/open.tcl
set build $::env(R13_BUILD)
read_db $build/1_edit.odb

read_scenes
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]
proc cell_list {} {
    set cells {}
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $cells
}
set start_cells [cell_list]

# Existing wires stay; the nets without them are routed. Antennas are cured
# by bridges alone, since no diode may be added.
detailed_route -bridge_antennas -output_drc $build/reports/route_drc.rpt

if {[cell_list] ne $start_cells} {
    error "r13: routing changed the cells"
}
check_antennas -report_file $build/reports/antenna_route.txt

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
puts "r13: routed timing"
report_scenes

write_db  $build/2_route.odb
write_def $build/2_route.def
