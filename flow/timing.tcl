#------------------------------------------------------------------------------
# timing.tcl
# Placed timing of one mode at the slow corner
#------------------------------------------------------------------------------

source flow/open.tcl
set mode $::env(MODE)

read_db $build/7_repair.odb
read_sdc $constraints/$mode.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

puts "timing $level $mode wns [format %.3f [worst_slack -max]] tns [format %.3f [total_negative_slack -max]] hold [format %.3f [worst_slack -min]]"
report_checks -path_delay max -group_path_count 3 -format end > $build/reports/${mode}_ends.txt
report_checks -path_delay max -group_path_count 1 > $build/reports/${mode}_paths.txt
report_checks -path_delay min -group_path_count 3 -format end > $build/reports/${mode}_hold_ends.txt
