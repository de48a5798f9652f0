#------------------------------------------------------------------------------
# route.tcl
# Global route, repair on its wires, antennas and detailed route
#------------------------------------------------------------------------------

source flow/open.tcl
read_db $build/9_cts_repair.odb

read_scenes
hold_sram_inputs

# Inside kept obstructions, nets that join the same pins at the same places
# as in the kept layout (WIRE_SCRIPT) are drawn as they were there, so that
# they stay inside the obstructions that they made
if {[info exists ::env(WIRE_SCRIPT)]} {
    source $::env(WIRE_SCRIPT)
}
source $platform/setRC.tcl
set_dont_use $dont_use
set_extraction_rules_file $platform/rcx_patterns.rules

#------------------------------------------------------------------------------
# Antenna diodes at hardened blocks
#------------------------------------------------------------------------------

# A block's abstract has no antenna values, so the router can't see that a
# net across its edge charges a gate inside it, nor that a gate here hangs on
# a wire that the block's driver reaches only on a higher metal. One diode
# goes beside each input pin of a block and beside each gate that a block
# output drives.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $antenna_blocks} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$iterm isInputSignal]} {
            set targets [list $iterm]
        } else {
            set targets [lmap other [$net getITerms] { expr {[$other isInputSignal] && $other ne $iterm ? $other : [continue]} }]
        }
        foreach target $targets {
            set box [$target getBBox]
            set cell [odb::dbInst_create $block $diode "antenna_[incr diodes]"]
            [$cell findITerm A] connect $net
            $cell setLocation [$box xMin] [$box yMin]
            $cell setPlacementStatus PLACED
        }
    }
}
if {$diodes} {
    global_connect
    detailed_placement
    puts "route: $diodes antenna diodes at block pins and the gates they drive"
}

#------------------------------------------------------------------------------
# Global route
#------------------------------------------------------------------------------

# Capacity held back per layer: the cells' pins crowd the lower metals, and
# the power straps take their share of the upper ones.
# Inside kept obstructions (KEEP_SCRIPT) the keep-outs already take a
# quarter to a half of each layer, and the level's keep_adjustments apply.
# The global router counts a track that a keep-out cuts short in a gcell as
# lost, so it may end with a few edges over, which the detailed router
# resolves on the free track segments.
set_routing_layers -signal $signal_layers
set congestion_args {}
if {[info exists ::env(KEEP_SCRIPT)]} {
    set layer_adjustments $keep_adjustments
    set congestion_args -allow_congestion
}
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose {*}$congestion_args -congestion_report_file $build/reports/congestion.rpt

# Repair on the global routes' wires, then route again in full: an
# incremental route leaves a few hundred edges in the layers' reserve.
estimate_parasitics -global_routing
puts "after global route"
report_scenes
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -verbose -congestion_iterations 100 {*}$congestion_args -congestion_report_file $build/reports/congestion_repaired.rpt
estimate_parasitics -global_routing
puts "after repair on global routes"
report_scenes

#------------------------------------------------------------------------------
# Antennas
#------------------------------------------------------------------------------

# Inside kept obstructions the detailed router's detours run longer than the
# global routes, so diodes go in with the level's wider keep_antenna_margin
if {[info exists ::env(KEEP_SCRIPT)]} {
    set antenna_margin $keep_antenna_margin
}
repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
check_antennas -report_file $build/reports/antenna_global.txt

#------------------------------------------------------------------------------
# Detailed route
#------------------------------------------------------------------------------

# Fill cells go in first, so that the router sees the rows as they will be
# taped out. They are plain fill: decap cells break the Metal1 spacing rule.
filler_placement $fill_cells
global_connect

detailed_route -output_drc $build/reports/route_drc.rpt

# Repair on extracted wires, which routes and extracts again
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -design_args [list -slew_margin $slew_margin -cap_margin $cap_margin] \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules]

write_db  $build/10_route.odb
write_def $build/10_route.def
