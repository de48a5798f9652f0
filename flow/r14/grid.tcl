#------------------------------------------------------------------------------
# grid.tcl
# Partition grid, then keep-outs of the kept abstract
#------------------------------------------------------------------------------

# The top is routed on the kept abstract, so the router must stay inside its
# obstructions. The keep-outs go in once the grid is built, which would stop
# at them, and the finish stage takes them off again.
source flow/dre_stripe/grid.tcl
source $::env(KEEP_SCRIPT)

write_db  $build/5_grid.odb
write_def $build/5_grid.def
