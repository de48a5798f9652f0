#------------------------------------------------------------------------------
# finish.tcl
# Finish stage of the release 1.3 top
#------------------------------------------------------------------------------

source flow/open.tcl
set build $::env(R13_BUILD)
read_db $build/2_route.odb

set finish_db $build/3_finish.odb
source flow/finish_steps.tcl
