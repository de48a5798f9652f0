#------------------------------------------------------------------------------
# settings.tcl
# Layout settings of the top by stage
#------------------------------------------------------------------------------

set block_lefs [list $::env(BLOCK_LEF)]
set block_libs [list $::env(BLOCK_LIB)]

#------------------------------------------------------------------------------
# Floorplan
#------------------------------------------------------------------------------

# South to north: 120 um video strip, partition, 40 um channel, partition,
# north power strip; west to east: partition, spine, mirrored partition. The
# core ends at the northern partitions, since the north strip holds only the
# trunks, and at the die's sides, since the partitions stand flush with them.
set video_strip       120.0
set channel           40.0
set die_width         2340.0
set die_height        3325.06
set core_margin       {3.78 47.80 0.0 0.0}
set site              CoreSite
set signal_layers     Metal2-TopMetal1
set layer_limit       TopMetal1
set utilization_goal  {20 70}
set utilization_basis free
set aspect_goal       {1.35 1.48}

set track_layers      {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch       {0.48 0.42}

#------------------------------------------------------------------------------
# Macros
#------------------------------------------------------------------------------

# Partitions by instance, orientation and lower left corner; the eastern
# pair is mirrored so that every port edge faces the spine.
set partitions {
    u_stripe0  R0  0.0      120.0
    u_stripe1  R0  0.0      1717.36
    u_stripe2  MY  1304.64  120.0
    u_stripe3  MY  1304.64  1717.36
}
set macro_orientations {R0 MY}
set macro_halo        {4.80 3.78}
set channel_limit     40.0

#------------------------------------------------------------------------------
# Pins
#------------------------------------------------------------------------------

# Horizontal layers on the west edge, vertical ones on the south edge
set pin_layers        {{Metal3 Metal5} Metal2}
set video_layer       Metal2

# South edge, west to east: byte j of vin_l, vin_r and vout0 to vout3, then
# byte j + 1. The stripe outputs end at byte 2 and the inputs at byte 7, and
# each stream's sideband follows its last byte.
set video_order {}
for {set byte 0} {$byte < 8} {incr byte} {
    foreach stream {vin_l vin_r vout0 vout1 vout2 vout3} {
        set last [expr {[string match vin_* $stream] ? 7 : 2}]
        if {$byte > $last} continue
        for {set bit [expr {8 * $byte}]} {$bit < 8 * $byte + 8} {incr bit} {
            lappend video_order "${stream}_tdata\[$bit\]"
        }
        if {$byte == $last} {
            lappend video_order ${stream}_tvalid ${stream}_tuser ${stream}_tlast
        }
    }
}

# Ports, edge and stretch of the edge in um. Video lies evenly over 1,452 um
# centred on the spine, 6 um a pin. AHB and the functional clocks sit at the
# west channel's mouth, the test pins at the south end of the west edge.
set pin_groups {
    {vin_* vout*}                                            bottom  444    1896
    {ahb_* irq pix_clk hclk hresetn}                         left    1677.4 1717.3
    {test_clk pix_rst_n test_mode scan_en scan_in* scan_out* mbist_*} left  5  115
}

# Each video port's register stands in the south strip above its pin, on the
# strip's first four rows in turn
set register_rows     4
set register_reach    20.0

#------------------------------------------------------------------------------
# Scan
#------------------------------------------------------------------------------

set scan_twins {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
# The gated scan enable has no name of its own in the netlist, so it is found
# as the net on a partition's scan_en pin.
set scan_enable_pin   {u_stripe0 scan_en}
set scan_chain_max    1100

# The test clock ring and its gates make the scan clocks, so they stay out
# of scan.
set scan_exclude      {u_testclk.*}

# Chains by clock branch, each branch found behind its clock multiplexer. Both
# branches form group 4 and run on its scan clock in the scan modes, so their
# flops are cut into four equal chains, and the last passes from the pixel
# branch to the AHB branch.
set scan_chains {
    pix   u_testclk.u_mux_pix.u_cell   {16 17 18 19}
    hclk  u_testclk.u_mux_hclk.u_cell  {16 17 18 19}
}
set sync_first_stages {*.meta$*}

# Outside the scan modes every scan output is held at 0 by an AND gate with
# this port, since the chains end on flops that no reset clears
set scan_out_gate     {test_mode sg13g2_and2_1}

#------------------------------------------------------------------------------
# Power grid
#------------------------------------------------------------------------------

# TopMetal2 straps sit on the partitions' TopMetal1 pin straps: VDD at 77.68
# + 110 k um from the west edge, VSS half a pitch later, mirrored in the east.
# The spine has straps of its own. Trunks fill the north strip. The TopMetal2
# straps are wider than TopMetal1's, since the southern partitions' current
# runs their whole length, and stay within the 30 um that needs no slit.
set strap_width       10.0
set tm2_strap_width   28.0
set strap_pitch       110.0
set strap_count       9
set strap_first       77.68
set spine_vdd         {1115.0 1225.0}
set spine_vss         {1060.0 1170.0 1280.0}
set rail_width        0.44
set vdd_trunk         {3289.5 3304.5}
set vss_trunk         {3308.5 3325.06}
set tap_width         20.0
set vdd_taps          {300.0 800.0 1540.0 2040.0}
set vss_taps          {550.0 1050.0 1290.0 1790.0}
set side_tap_width    20.0

#------------------------------------------------------------------------------
# Placement
#------------------------------------------------------------------------------

set flow_modes        {func shift capture mbist}
set place_density     0.60

# Test inputs that every mode holds, which buffer_ports leaves out
set held_port_buffers {test_mode scan_en}
set dont_use {
    sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_sighold
    sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_*
}

# Spare clusters of release 1.2: each cluster's cells by kind and count
set spare_cells {
    dff    sg13g2_sdfrbpq_1      2
    icg    sg13g2_slgcp_1        1
    nand2  sg13g2_nand2_1        2
    nor2   sg13g2_nor2_1         2
    inv    sg13g2_inv_1          2
    and2   sg13g2_and2_1         1
    or2    sg13g2_or2_1          1
    mux2   sg13g2_mux2_1         1
    xor2   sg13g2_xor2_1         1
    aoi21  sg13g2_a21oi_1        1
    oai21  sg13g2_o21ai_1        1
    buf    sg13g2_buf_1          1
    buf    sg13g2_buf_4          1
    dly    sg13g2_dlygate4sd3_1  2
}
set spare_tie_loads   8
set spare_row_width   26.0

# Regions of rows in um (x0 y0 x1 y1), each cut into columns by rows of equal
# tiles with a cluster at the centre of each: spine, south strip, west and
# east channels
set spare_regions {
    1040.16  113.40  1299.84  3277.26  1 12
       0.00    3.78  2340.00   113.40  6 1
       0.00 1682.10  1040.16  1712.34  3 1
    1299.84 1682.10  2340.00  1712.34  3 1
}

#------------------------------------------------------------------------------
# Clock tree
#------------------------------------------------------------------------------

# The trees are built in functional and shift mode at once: the pixel clock
# with the partitions' latency from their views, and the test clock, whose
# group 4 clock reaches both of the top's branches and balances them.
set cts_modes            {func shift}
set cts_cluster_size     8
set cts_max_skew         0.15
set sram_clock_pins      {}

# Hold keeps 100 ps in hand. The flow extracts at the rules' nominal values,
# and sign-off, at 0.88 times the capacitance at the fast corner, read the
# scan inputs into the partitions 25 to 40 ps worse than the flow.
set setup_margin         0.05
set hold_margin          0.10

# Slew and load keep a quarter of their limits in hand behind the tree: the
# extraction here is at the rules' nominal values, sign-off's at maximum RC.
set slew_margin          25
set cap_margin           20

#------------------------------------------------------------------------------
# Routing
#------------------------------------------------------------------------------

# Test pins that every mode holds, whose trees the ECO stage gives drivers
# of at least this strength, to leave room for sign-off's maximum RC
set eco_free_pins     {test_mode scan_en}
set eco_strength      4

# Share of each layer's global routing capacity held back
set layer_adjustments {
    Metal2     0.30
    Metal3     0.30
    Metal4     0.30
    Metal5     0.30
    TopMetal1  0.30
}
set antenna_margin    30
set antenna_blocks    {dre_stripe}
set fill_cells        {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
