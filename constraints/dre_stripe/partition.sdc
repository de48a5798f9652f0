#------------------------------------------------------------------------------
# partition.sdc
# Margins, drive and port budgets of the partition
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

# Every port faces a buffer or a register of the top across the spine.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

#------------------------------------------------------------------------------
# Budgets
#------------------------------------------------------------------------------

# The top spends up to 3.0 ns of each port path: its register's clock to
# output, up to 400 um of spine wire with repeaters, and the skew between its
# tree and the partition's. The partition keeps the rest for its own port
# register. Hold assumes 0.2 ns from the top's register at the fast corner.
set input_max   3.000
set input_min   0.200
set output_max  3.000
set output_min  0.000

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Reset, released by the top on clk
set_input_delay {*}$outside -max $input_max [get_ports rst_n]
set_input_delay {*}$outside -min $input_min [get_ports rst_n]

# Stripe and eye select, tied at the top
set_input_delay {*}$outside -max $input_max [get_ports {cfg_eye cfg_stripe}]
set_input_delay {*}$outside -min $input_min [get_ports {cfg_eye cfg_stripe}]

# Stripe input
set_input_delay {*}$outside -max $input_max [get_ports in_*]
set_input_delay {*}$outside -min $input_min [get_ports in_*]

# Stripe output
set_output_delay {*}$outside -max $output_max [get_ports out_*]
set_output_delay {*}$outside -min $output_min [get_ports out_*]

# Histogram read-out
set_input_delay  {*}$outside -max $input_max  [get_ports {hist_rd hist_clr hist_addr[*]}]
set_input_delay  {*}$outside -min $input_min  [get_ports {hist_rd hist_clr hist_addr[*]}]
set_output_delay {*}$outside -max $output_max [get_ports {hist_done hist_data[*] hist_valid}]
set_output_delay {*}$outside -min $output_min [get_ports {hist_done hist_data[*] hist_valid}]

# Knot broadcast
set_input_delay {*}$outside -max $input_max [get_ports knot_*]
set_input_delay {*}$outside -min $input_min [get_ports knot_*]

# Memory BIST
set_input_delay  {*}$outside -max $input_max  [get_ports {bist_sel bist_we bist_re bist_addr[*] bist_bg bist_inv bist_cmp bist_clear}]
set_input_delay  {*}$outside -min $input_min  [get_ports {bist_sel bist_we bist_re bist_addr[*] bist_bg bist_inv bist_cmp bist_clear}]
set_output_delay {*}$outside -max $output_max [get_ports bist_fail*]
set_output_delay {*}$outside -min $output_min [get_ports bist_fail*]

# Test mode and scan data
set_input_delay  {*}$outside -max $input_max  [get_ports {test_mode scan_in*}]
set_input_delay  {*}$outside -min $input_min  [get_ports {test_mode scan_in*}]
set_output_delay {*}$outside -max $output_max [get_ports scan_out*]
set_output_delay {*}$outside -min $output_min [get_ports scan_out*]
