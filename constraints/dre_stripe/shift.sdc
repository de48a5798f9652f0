#------------------------------------------------------------------------------
# shift.sdc
# Partition constraints in scan shift mode
#------------------------------------------------------------------------------

#------------------------------------------------------------------------------
# Clock
#------------------------------------------------------------------------------

# The group's scan clock: one 5 ns pulse on every fifth test clock edge
create_clock -name clk -period 50.0 -waveform {0 5} [get_ports clk]

#------------------------------------------------------------------------------
# Mode
#------------------------------------------------------------------------------

# The top holds test_mode high in both scan modes. scan_en stays free, so that
# its network is timed to every scan flop.
set_case_analysis 1 [get_ports test_mode]

#------------------------------------------------------------------------------
# Ports
#------------------------------------------------------------------------------

source constraints/dre_stripe/partition.sdc

# scan_en is launched by the 10 ns test clock, whose edge can come 10 ns ahead
# of this group's edge, so 40 ns of the group's 50 ns period are gone before
# the top's own 3.0 ns.
set_input_delay {*}$outside -max [expr {40.0 + $input_max}] [get_ports scan_en]
set_input_delay {*}$outside -min $input_min [get_ports scan_en]
