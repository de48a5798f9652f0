#------------------------------------------------------------------------------
# place.tcl
# Global placement at the slow corner and scan stitching
#------------------------------------------------------------------------------

source flow/open.tcl
read_db $build/5_grid.odb

# Every mode at the slow corner, so that the scan enable and the test resets
# are repaired too
foreach mode $flow_modes {
    read_sdc -mode $mode $constraints/$mode.sdc
}
foreach mode $flow_modes {
    define_scene $mode -mode $mode -liberty $slow_libs
}
source $platform/setRC.tcl

set_dont_use $dont_use

# Inside kept obstructions (KEEP_SCRIPT) the registers and clock gates start
# where the kept layout has them, held for global placement, so that the
# wires follow the kept ones, and the placer also follows the global router's
# congestion, which sees the keep-outs. A seed alone (SEED_SCRIPT) holds them
# at an earlier layout's places in the same way.
if {[info exists ::env(KEEP_SCRIPT)]} {
    source $::env(SEED_SCRIPT)
    global_placement -timing_driven -routability_driven -virtual_cts -density $place_density
    foreach {name x y orient} $seed_places {
        set inst [$seed_block findInst $name]
        if {$inst ne "NULL"} {
            $inst setPlacementStatus PLACED
        }
    }
} elseif {[info exists ::env(SEED_SCRIPT)]} {
    source $::env(SEED_SCRIPT)
    global_placement -timing_driven -virtual_cts -density $place_density
    foreach {name x y orient} $seed_places {
        set inst [$seed_block findInst $name]
        if {$inst ne "NULL"} {
            $inst setPlacementStatus PLACED
        }
    }
} else {
    global_placement -timing_driven -virtual_cts -density $place_density
}

# Chains follow the flops' first places
source flow/stitch.tcl

# Spare clusters, after stitching so that no spare joins a chain
if {[info exists ::env(SPARES)]} {
    source flow/spares.tcl
}

# Inside kept obstructions the spare cells take the kept layout's sites,
# held there until the finish stage, so that their tie nets route as the
# kept ones did
if {[info exists ::env(KEEP_SCRIPT)]} {
    foreach {name x y orient} $spare_places {
        set inst [$seed_block findInst $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
    }
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db  $build/6_place.odb
write_def $build/6_place.def
