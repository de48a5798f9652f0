#------------------------------------------------------------------------------
# settings.tcl
# Layout settings of the partition by stage
#------------------------------------------------------------------------------

set block_lefs {}
set block_libs {}

#------------------------------------------------------------------------------
# Floorplan
#------------------------------------------------------------------------------

# Die of 1:1.5 at 53 % utilization, derived in runs/dre_stripe_floorplan.rst
set die_width         1035.36
set die_height        1557.36
set core_margin       {3.78 3.78 4.80 4.80}
set site              CoreSite
set signal_layers     Metal2-TopMetal1
set layer_limit       TopMetal1
set utilization_goal  {50 56}
set aspect_goal       {1.45 1.55}

# Tracks on the cells' grid: 0.48 um across, 0.42 um along the rows
set track_layers      {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch       {0.48 0.42}

#------------------------------------------------------------------------------
# Macros
#------------------------------------------------------------------------------

# Column along the west edge, from south to north: instance pattern,
# orientation and the space below the macro. Each row pair faces one register
# channel, backs meet across a blocked gap, and the histogram faces the logic.
set macro_column {
    *u_bank0_even*  MX  0.00
    *u_bank0_odd*   R0  120.96
    *u_bank1_even*  MX  7.56
    *u_bank1_odd*   R0  120.96
    *u_bins*        MX  7.56
}
set macro_orientations {R0 MX}

# Rows end this far from a macro's side and from its top and bottom edges
set macro_halo        {10.08 3.78}

#------------------------------------------------------------------------------
# Pins
#------------------------------------------------------------------------------

# Every port on the east edge, by interface from south to north: ports,
# edge, and the stretch of the edge in um
set pin_layers        {Metal3 Metal2}
set pin_groups {
    {in_*}                                   right  60    520
    {out_*}                                  right  530   680
    {clk rst_n cfg_*}                        right  740   800
    {hist_*}                                 right  860   1000
    {knot_*}                                 right  1010  1080
    {bist_*}                                 right  1090  1200
    {test_mode scan_en scan_in* scan_out*}   right  1210  1300
}

#------------------------------------------------------------------------------
# Scan
#------------------------------------------------------------------------------

# Flops and their scan twins; SCE joins the enable net, SCD the hold net
set scan_twins {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_enable_net   scan_en
set scan_chain_max    1100
set scan_exclude      {}

# Chains by clock branch: branch, clock source pattern (empty for the one
# clock) and the scan port bits that it takes
set scan_chains {
    clk  {}  {0 1 2 3}
}
set sync_first_stages {*.meta$*}

#------------------------------------------------------------------------------
# Power grid
#------------------------------------------------------------------------------

# TopMetal1 pin straps, symmetric about the vertical centre line: each rail
# has strap_count straps, VDD and VSS interleaved at half the pitch.
set strap_layer       TopMetal1
set strap_width       10.0
set strap_pitch       110.0
set strap_count       9
set rail_width        0.44
set sram_strap_width  4.0
set sram_strap_pitch  30.0

#------------------------------------------------------------------------------
# Placement
#------------------------------------------------------------------------------

set flow_modes        {func shift capture mbist}
set place_density     0.62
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
# tiles with a cluster at the centre of each
set spare_regions {
    799.68    3.78  1030.56   876.96  1 3
      4.80  128.52   799.68   238.14  2 1
      4.80  495.18   799.68   604.80  2 1
      4.80  876.96  1030.56  1553.58  4 3
}

#------------------------------------------------------------------------------
# Clock tree
#------------------------------------------------------------------------------

# The tree is built in functional mode, whose clock is the scan modes' too.
# Leaves drive 8 pins at most, as the library's fanout limit asks of clocks
# too, and skew is bounded so that the builder spends none on timing.
set cts_modes            {func}
set cts_cluster_size     8
set cts_max_skew         0.15

# The SRAMs' clock leads the registers at their pins by about 0.5 ns, for
# the read path and the input hold (the plan's timing section). Delay cells
# ahead of the branch's root set the lead to within the tolerance.
set sram_clock_pins      {A_CLK B_CLK A_BIST_CLK B_BIST_CLK}
set sram_clock_lead      0.50
set sram_clock_tolerance 0.08
set sram_root_cell       sg13g2_buf_8
set sram_leaf_cell       sg13g2_buf_4
set sram_delay_cell      sg13g2_dlygate4sd1_1

# Repair behind the tree, in every mode at the slow and the fast corner. The
# SRAM inputs keep 0.1 ns more hold slack than the rest.
set setup_margin         0.05
set hold_margin          0.0

# Slew and load keep a quarter of their limits in hand behind the tree: the
# extraction here is at the rules' nominal values, sign-off's at maximum RC.
set slew_margin          25
set cap_margin           20
set sram_hold_margin     0.10

#------------------------------------------------------------------------------
# Routing
#------------------------------------------------------------------------------

# Share of each layer's global routing capacity held back. TopMetal1 keeps
# less: over the SRAM column it is the only vertical layer, with three
# tracks to a gcell between the pin straps, and the write data shared by the
# four row buffer macros crosses the column there.
set layer_adjustments {
    Metal2     0.30
    Metal3     0.30
    Metal4     0.30
    Metal5     0.30
    TopMetal1  0.10
}

# Inside release 1.2's obstructions (release 1.4) the keep-outs take most of
# that reserve already
set keep_adjustments {
    Metal2     0.15
    Metal3     0.15
    Metal4     0.15
    Metal5     0.15
    TopMetal1  0.05
}
set antenna_margin    30
set keep_antenna_margin 60
set antenna_blocks    {}
set fill_cells        {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
