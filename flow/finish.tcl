#------------------------------------------------------------------------------
# finish.tcl
# Finish stage of the partition and the top
#------------------------------------------------------------------------------

source flow/open.tcl
read_db $build/10_eco.odb

set finish_db $build/11_finish.odb
source flow/finish_steps.tcl
