#------------------------------------------------------------------------------
# scan_clocks.sdc
# Test clock and the five staggered group clocks
#------------------------------------------------------------------------------

create_clock -name test_clk -period 10.0 [get_ports test_clk]

# Group k's gate passes the test clock pulse at its rising edges 1 + k, 6 + k
# and so on, so each group clock has a 50 ns period and a 5 ns pulse.
foreach group {0 1 2 3 4} {
    set gate [get_pins "u_testclk.g_group\\\[$group\\\].u_gate.u_cell/GCLK"]
    create_generated_clock -name scan_clk$group -source [get_ports test_clk] \
        -edges [list [expr {2 * $group + 1}] [expr {2 * $group + 2}] [expr {2 * $group + 11}]] $gate
}

#------------------------------------------------------------------------------
# Mode
#------------------------------------------------------------------------------

# The functional clocks are stopped low in the scan modes, and the clock
# multiplexers select the group clocks.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports pix_clk]
set_case_analysis 0 [get_ports hclk]
