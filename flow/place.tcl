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

global_placement -timing_driven -virtual_cts -density $place_density

# Chains follow the flops' first places
source flow/stitch.tcl

# Spare clusters, after stitching so that no spare joins a chain
if {[info exists ::env(SPARES)]} {
    source flow/spares.tcl
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db  $build/6_place.odb
write_def $build/6_place.def
