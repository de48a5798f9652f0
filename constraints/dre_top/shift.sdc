#------------------------------------------------------------------------------
# shift.sdc
# Top constraints in scan shift mode
#------------------------------------------------------------------------------

source constraints/dre_top/scan_clocks.sdc

#------------------------------------------------------------------------------
# Interfaces
#------------------------------------------------------------------------------

# The top's own registers, both branches, shift and capture on group 4.
set video_clock scan_clk4
set bus_clock   scan_clk4
source constraints/dre_top/top.sdc

set test [at_mean_arrival test_clk]

# scan_en stays free here, so that the enable network is timed to every
# group. It and the test pins change on test clock edges.
set_input_delay {*}$test -max 3.0 [get_ports {test_mode scan_en pix_rst_n mbist_start}]
set_input_delay {*}$test -min 0.0 [get_ports {test_mode scan_en pix_rst_n mbist_start}]

# Scan data, against each group's clock
foreach group {0 1 2 3 4} {
    if {$group < 4} {
        set bits [lmap bit {0 1 2 3} { expr {4 * $group + $bit} }]
    } else {
        set bits {16 17 18 19}
    }
    set inputs  [get_ports [lmap bit $bits { string cat "scan_in\[$bit\]" }]]
    set outputs [get_ports [lmap bit $bits { string cat "scan_out\[$bit\]" }]]
    set group_clock [at_mean_arrival scan_clk$group]
    set_input_delay  {*}$group_clock -max 5.0 $inputs
    set_input_delay  {*}$group_clock -min 0.0 $inputs
    set_output_delay {*}$group_clock -max 5.0 $outputs
    set_output_delay {*}$group_clock -min 0.0 $outputs
}
