#------------------------------------------------------------------------------
# shift.sdc
# Release 1.2 partition constraints in scan shift mode
#------------------------------------------------------------------------------

source constraints/dre_stripe/shift.sdc

# The top's scan-enable tree (up to 1.8 ns to a partition pin) and its launch
# reference (0.27 ns after this partition's mean clock) come out of the
# partition's share too, so 2.5 ns more of the period are gone.
set_input_delay {*}$outside -max [expr {40.0 + $input_max + 2.5}] [get_ports scan_en]
