#------------------------------------------------------------------------------
# route.tcl
# Fill, detailed route and timing repair of the ECO
#------------------------------------------------------------------------------

source flow/open.tcl
set build $::env(ECO_BUILD)
read_db $build/1_edit.odb

read_scenes
hold_sram_inputs
source $platform/setRC.tcl
set_dont_use $dont_use
set_extraction_rules_file $platform/rcx_patterns.rules
set_routing_layers -signal $signal_layers

# Fill goes back before detailed routing, as in the flow
filler_placement $fill_cells
global_connect

# Existing wires stay; the nets without them are routed
detailed_route -output_drc $build/reports/route_drc.rpt

write_db $build/2_route_unrepaired.odb
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
puts "eco: routed timing before repair"
report_scenes

# The new cells went into the sites that were left, away from their cones'
# neighbours, so their paths keep 0.5 ns in hand rather than the flow's
# margin. Every path of release 1.0 has more than that at sign-off, so only
# paths short of the margins change.
# Cells of release 1.0 neither move nor change size: the repair works with
# buffers and with the ECO's own cells.
set eco_setup_margin 0.50
set block [ord::get_db_block]
set held {}
set channel [open $build/reports/start_cells.txt]
foreach name [split [string trim [read $channel]] \n] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    lappend held $inst [$inst getPlacementStatus] [$inst isDoNotTouch]
    $inst setPlacementStatus LOCKED
    $inst setDoNotTouch 1
}
close $channel
repair_routed_timing -setup_margin $eco_setup_margin -hold_margin $hold_margin \
    -design_args [list -slew_margin $slew_margin -cap_margin $cap_margin] \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
foreach {inst status untouched} $held {
    $inst setDoNotTouch $untouched
    $inst setPlacementStatus $status
}
puts "eco: routed timing after repair"
report_scenes

write_db  $build/2_route.odb
write_def $build/2_route.def
