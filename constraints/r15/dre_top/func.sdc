#------------------------------------------------------------------------------
# func.sdc
# Top constraints in functional mode at the 148.5 MHz speed grade
#------------------------------------------------------------------------------

#------------------------------------------------------------------------------
# Clocks
#------------------------------------------------------------------------------

# The pixel clock of the 148.5 MHz grade, half the pixel rate of CEA-861
# 1080p120. hclk is unchanged.
create_clock -name pix_clk -period 6.734 [get_ports pix_clk]
create_clock -name hclk    -period 10.0  [get_ports hclk]

#------------------------------------------------------------------------------
# Mode
#------------------------------------------------------------------------------

# Scan is off: test_mode and scan_en are held low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The test clock is stopped low outside the scan modes.
set_case_analysis 0 [get_ports test_clk]

#------------------------------------------------------------------------------
# Interfaces
#------------------------------------------------------------------------------

set video_clock pix_clk
set bus_clock   hclk
source constraints/dre_top/top.sdc

# Test inputs, held in this mode. Chain 19 passes from the pixel branch to
# the top's hclk flops, so its output is timed against hclk.
set pixel_outputs {}
for {set bit 0} {$bit < 19} {incr bit} {
    lappend pixel_outputs "scan_out\[$bit\]"
}
set scan_inputs  [get_ports scan_in*]
set scan_outputs [get_ports $pixel_outputs]
set_input_delay  {*}$video -max 3.0 [get_ports {test_mode scan_en}]
set_input_delay  {*}$video -min 0.0 [get_ports {test_mode scan_en}]
set_input_delay  {*}$video -max 3.0 $scan_inputs
set_input_delay  {*}$video -min 0.0 $scan_inputs
set_output_delay {*}$video -max 3.0 $scan_outputs
set_output_delay {*}$video -min 0.0 $scan_outputs
set_output_delay {*}$bus   -max 5.0 [get_ports {scan_out[19]}]
set_output_delay {*}$bus   -min 0.0 [get_ports {scan_out[19]}]

#------------------------------------------------------------------------------
# Crossings
#------------------------------------------------------------------------------

# pix_rst_n asserts asynchronously and is released through dre_sync, and the
# BIST start pin is synchronized too. Both keep a bound of one pixel period.
set_input_delay {*}$video 0.0 [get_ports {pix_rst_n mbist_start}]
set_max_delay 6.734 -ignore_clock_latency -from [get_ports {pix_rst_n mbist_start}]
set_false_path -hold -from [get_ports {pix_rst_n mbist_start}]

# pix_clk and hclk are asynchronous. Every crossing goes through dre_sync or a
# handshake that holds its data still, so paths keep a bound of one pixel
# period and no hold check.
set_max_delay 6.734 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks hclk]
set_max_delay 6.734 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks pix_clk]
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks pix_clk]

# hresetn is an hclk input that the pixel side takes only through its
# synchronizer. Its bound is one hclk period from the launching edge, so it
# holds the 5.0 ns input budget and the wire from the west pins to the spine.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports hresetn] -to [get_pins u_cfg_sync.u_hresetn_sync.meta*/D]
