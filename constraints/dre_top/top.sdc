#------------------------------------------------------------------------------
# top.sdc
# Margins, drive and interface budgets of the top
#------------------------------------------------------------------------------

#------------------------------------------------------------------------------
# Margins
#------------------------------------------------------------------------------

set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

#------------------------------------------------------------------------------
# Electrical limits
#------------------------------------------------------------------------------

set_max_fanout     8   [current_design]
set_max_transition 1.0 [current_design]

#------------------------------------------------------------------------------
# Drive and load
#------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

#------------------------------------------------------------------------------
# Budgets
#------------------------------------------------------------------------------

# The mode file names the clocks of the video and bus interfaces: the
# functional clocks, or the top's scan clock in the scan modes.
source /opt/signoff/sdc.tcl
set video [at_mean_arrival $video_clock]
set bus   [at_mean_arrival $bus_clock]

# Video input, left and right eye
set_input_delay {*}$video -max 2.8 [get_ports {vin_l_* vin_r_*}]
set_input_delay {*}$video -min 0.0 [get_ports {vin_l_* vin_r_*}]

# Stripe outputs
set_output_delay {*}$video -max 3.2 [get_ports vout*]
set_output_delay {*}$video -min 0.0 [get_ports vout*]

# Memory BIST status
set_output_delay {*}$video -max 3.2 [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$video -min 0.0 [get_ports {mbist_done mbist_fail}]

# AHB-Lite slave, interrupt and the AHB reset, whose release is synchronous
# to hclk on an AHB system
set_input_delay  {*}$bus -max 5.0 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hresetn}]
set_input_delay  {*}$bus -min 0.0 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hresetn}]
set_output_delay {*}$bus -max 5.0 [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp irq}]
set_output_delay {*}$bus -min 0.0 [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp irq}]
