#------------------------------------------------------------------------------
# finish_steps.tcl
# Final checks, hand-off files and routed timing
#------------------------------------------------------------------------------

set final $build/final
file mkdir $final
global_connect

#------------------------------------------------------------------------------
# Checks
#------------------------------------------------------------------------------

check_placement
set antennas [check_antennas -report_file $build/reports/antenna.txt]
set opens [check_wiring]
drt::check_drc -output_file $build/reports/drc.rpt
set markers 0
set channel [open $build/reports/drc.rpt]
foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
        incr markers
    }
}
close $channel
puts "finish: $antennas antenna violations, $opens wiring faults, $markers router markers"

#------------------------------------------------------------------------------
# Hand-off files
#------------------------------------------------------------------------------

# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
write_db  $finish_db
write_def $final/$level.def
write_verilog $final/$level.v
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $final/${level}_power.v

# One extraction at the rules' nominal values serves both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/$level.spef

#------------------------------------------------------------------------------
# Routed timing
#------------------------------------------------------------------------------

read_scenes
read_spef $final/$level.spef

puts "routed timing"
report_scenes
foreach scene [list [lindex $flow_modes 0]_slow [lindex $flow_modes 0]_fast] {
    report_clock_latency -scenes $scene -include_internal_latency
    report_clock_skew -scenes $scene -include_internal_latency
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -format end > $build/reports/final_setup_ends.txt
report_checks -path_delay min -group_path_count 10 -format end > $build/reports/final_hold_ends.txt
report_checks -path_delay max -group_path_count 3 > $build/reports/final_setup_paths.txt
report_checks -path_delay min -group_path_count 3 > $build/reports/final_hold_paths.txt

# Hold at the SRAM inputs, which the plan wants 0.1 ns clear
set pins [get_pins -quiet *u_macro/*]
if {[llength $pins]} {
    set sram_hold {}
    foreach mode $flow_modes {
        set worst 1e9
        foreach path [find_timing_paths -path_delay min -to $pins -scene ${mode}_fast -group_path_count 1] {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
        lappend sram_hold [format "%s %.3f" $mode $worst]
    }
    puts "finish: SRAM input hold at the fast corner: [join $sram_hold {, }]"
}

# Cell area and the share of hold and delay cells
set area 0.0
set delay_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill* [$master getName]]} continue
    set cell [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set area [expr {$area + $cell}]
    if {[string match sg13g2_dly* [$master getName]] || [string match hold* [$inst getName]]} {
        set delay_area [expr {$delay_area + $cell}]
    }
}
puts [format "finish: cell area %.0f um2, hold and delay cells %.0f um2 (%.2f %%)" $area $delay_area [expr {100.0 * $delay_area / $area}]]
report_design_area
