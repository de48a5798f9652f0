#------------------------------------------------------------------------------
# pins.tcl
# Pins where the kept abstract has them
#------------------------------------------------------------------------------

source flow/open.tcl
read_db $build/2_macros.odb

source $::env(PIN_SCRIPT)

write_db  $build/3_pins.odb
write_def $build/3_pins.def
