#------------------------------------------------------------------------------
# capture.sdc
# Partition constraints in scan capture mode
#------------------------------------------------------------------------------

#------------------------------------------------------------------------------
# Clock
#------------------------------------------------------------------------------

# The group's scan clock: one 5 ns pulse on every fifth test clock edge
create_clock -name clk -period 50.0 -waveform {0 5} [get_ports clk]

#------------------------------------------------------------------------------
# Mode
#------------------------------------------------------------------------------

# Capture runs the functional paths on the scan clock: test_mode high and
# scan_en low.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

#------------------------------------------------------------------------------
# Ports
#------------------------------------------------------------------------------

source constraints/dre_stripe/partition.sdc

# scan_en is held low, so its budget is that of the other test inputs.
set_input_delay {*}$outside -max $input_max [get_ports scan_en]
set_input_delay {*}$outside -min $input_min [get_ports scan_en]
