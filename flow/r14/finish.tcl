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

# Spare cells free again, as in other layouts
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
    }
}

set finish_db $build/11_finish.odb
source flow/finish_steps.tcl
