#------------------------------------------------------------------------------
# finish.tcl
# Finish stage of a partition routed inside kept obstructions
#------------------------------------------------------------------------------

source flow/open.tcl
read_db $build/10_eco.odb

# Keep-outs off ahead of the hand-off files
set removed 0
foreach obstruction [[ord::get_db_block] getObstructions] {
    odb::dbObstruction_destroy $obstruction
    incr removed
}
puts "keep: $removed keep-outs removed"

# The placement blockages of the kept abstract off, and their rows filled:
# a lone fill cell or a row end between them leaves wells and implants too
# small or too near for the kit's rules (NW.b, pSD.b, pSD.k), where release
# 1.2's rows run filled from end to end. Fill cells bring no wire but the
# rails that the grid already has there.
set freed 0
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[odb::dbBoolProperty_find $blockage keep] ne "NULL"} {
        odb::dbBlockage_destroy $blockage
        incr freed
    }
}
filler_placement $fill_cells
global_connect
puts "keep: $freed placement blockages removed and their rows filled"

# Spare cells free again, as in other layouts
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
    }
}

set finish_db $build/11_finish.odb
source flow/finish_steps.tcl
