#------------------------------------------------------------------------------
# cts_repair.tcl
# Setup and hold repair behind the clock tree
#------------------------------------------------------------------------------

source flow/open.tcl
read_db $build/8_cts.odb

# The constraints are read again with the tree standing, so that the port
# budgets count from its mean arrival.
read_scenes
source $platform/setRC.tcl
set_dont_use $dont_use
estimate_parasitics -placement

puts "before repair"
report_scenes

# Slew is held with a margin for the extraction's maximum RC at sign-off
ties_to_loads
hold_sram_inputs
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

#------------------------------------------------------------------------------
# Figures
#------------------------------------------------------------------------------

estimate_parasitics -placement
puts "after repair"
report_scenes
foreach scene [list [lindex $flow_modes 0]_slow [lindex $flow_modes 0]_fast] {
    report_clock_latency -scenes $scene -include_internal_latency
    report_clock_skew -scenes $scene -include_internal_latency
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -format end > $build/reports/cts_setup_ends.txt
report_checks -path_delay min -group_path_count 10 -format end > $build/reports/cts_hold_ends.txt
report_checks -path_delay max -group_path_count 3 > $build/reports/cts_setup_paths.txt
report_checks -path_delay min -group_path_count 3 > $build/reports/cts_hold_paths.txt
report_design_area

write_db  $build/9_cts_repair.odb
write_def $build/9_cts_repair.def
