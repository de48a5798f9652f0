#------------------------------------------------------------------------------
# synth.tcl
# gatesyn synthesis of one level at the slow corner
#------------------------------------------------------------------------------

# Arguments: level, SDC, netlist, report folder, then the sources and any
# Liberty views of hardened blocks (*.lib), which the level keeps as boxes.
lassign $argv level sdc netlist reports
set files [lrange $argv 4 end]
set sources [lsearch -all -inline -not -glob $files *.lib]
set views   [lsearch -all -inline -glob $files *.lib]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros   {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

set_thread_count 4

#------------------------------------------------------------------------------
# Libraries
#------------------------------------------------------------------------------

# The cells' Liberty comes first, since it sets the time unit.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
foreach view $views {
    read_liberty $view
}

read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef -library $sram/lef/$macro.lef
}

# Fill, decap, antenna and probe cells have no logic function, and the scan
# flops come only from the layout's swap.
set_dont_use {
    sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_sighold
    sg13g2_sdf* sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_*
}

#------------------------------------------------------------------------------
# Design
#------------------------------------------------------------------------------

# Registers stay one for one with the RTL, in their own polarity, so that
# sign-off's register pairing and the equivalence check can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# A hardened block is read as its Liberty view, named <block>_slow.lib.
foreach view $views {
    read_rtl -blackbox [regsub {_slow\.lib$} [file tail $view] {}]
}
read_rtl -top $level {*}$sources
link_design $level

read_sdc -read_dir constraints -read_dir /opt/signoff $sdc

# Registers that load under a shared enable go behind clock gates of the kit.
# It gates only registers whose clock comes straight from a clock port, so
# the top's banks, which are clocked behind the kit's clock multiplexers,
# take their gates from the RTL.
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 2

#------------------------------------------------------------------------------
# Build
#------------------------------------------------------------------------------

synthesize

file mkdir $reports
write_netlist $netlist

report_results
report_cell_usage > $reports/cells.txt
report_checks -path_count 20 -format end > $reports/endpoints.txt
report_checks -path_count 5 > $reports/paths.txt
