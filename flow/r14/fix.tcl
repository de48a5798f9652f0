#------------------------------------------------------------------------------
# fix.tcl
# Markers left inside the keep-outs, mended on the routed design
#------------------------------------------------------------------------------

source flow/open.tcl
read_db $build/10_eco.odb

read_scenes
source $platform/setRC.tcl
set_dont_use $dont_use

# The detailed router gives up on a few markers where the keep-outs leave
# little room. They are mended here with the wires around them kept.
set left [finish_route -verbose]
puts "fix: $left markers left"
check_antennas -report_file $build/reports/fix_antenna.txt

write_db  $build/10_fix.odb
write_def $build/10_fix.def
