#------------------------------------------------------------------------------
# mbist.sdc
# Partition constraints in memory BIST mode at the 148.5 MHz speed grade
#------------------------------------------------------------------------------

#------------------------------------------------------------------------------
# Clock
#------------------------------------------------------------------------------

# Pixel clock through the top's clock multiplexer: 148.5 MHz, half the pixel
# rate of CEA-861 1080p120
create_clock -name clk -period 6.734 [get_ports clk]

#------------------------------------------------------------------------------
# Mode
#------------------------------------------------------------------------------

# Scan is off in memory BIST mode: the top holds test_mode and scan_en low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The BIST controller holds the macros' BIST select high for the whole run.
set_case_analysis 1 [get_ports bist_sel]

#------------------------------------------------------------------------------
# Ports
#------------------------------------------------------------------------------

source constraints/dre_stripe/partition.sdc

# scan_en is held low, so its budget is that of the other test inputs.
set_input_delay {*}$outside -max $input_max [get_ports scan_en]
set_input_delay {*}$outside -min $input_min [get_ports scan_en]
