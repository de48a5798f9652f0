#------------------------------------------------------------------------------
# finish.tcl
# Finish stage of the ECO'd top
#------------------------------------------------------------------------------

source flow/open.tcl
set build $::env(ECO_BUILD)
read_db $build/2_route.odb

set finish_db $build/3_finish.odb
source flow/finish_steps.tcl
