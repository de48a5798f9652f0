#------------------------------------------------------------------------------
# repair.tcl
# Electrical and setup repair, then legal placement
#------------------------------------------------------------------------------

source flow/open.tcl
read_db $build/6_place.odb

# Every mode at the slow corner, so that the scan enable and the test resets
# are repaired too
foreach mode $flow_modes {
    read_sdc -mode $mode $constraints/$mode.sdc
}
foreach mode $flow_modes {
    define_scene $mode -mode $mode -liberty $slow_libs
}
source $platform/setRC.tcl

set_dont_use $dont_use
estimate_parasitics -placement

# A buffer at every port, which sign-off asks of each port that switches.
# Port registers held beside their pins are freed for it and held again.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch] && ![[$inst getMaster] isBlock]} {
        lappend held $inst
        $inst setDoNotTouch 0
    }
}
buffer_ports
foreach inst $held {
    $inst setDoNotTouch 1
}

# buffer_ports skips an input under case analysis. The settings name those
# that need a buffer all the same, which is held, since timing repair would
# otherwise fold it into a tree of its own and leave the port on logic.
if {[info exists held_port_buffers]} {
    foreach name $held_port_buffers {
        set net [get_nets -of_objects [get_ports $name]]
        insert_buffer -net $net -buffer_cell sg13g2_buf_8 -buffer_name input_$name -net_name ${name}_port
        foreach inst [[ord::get_db_block] getInsts] {
            if {[string match input_$name* [$inst getName]]} {
                $inst setDoNotTouch 1
            }
        }
        puts "repair: held buffer at $name"
    }
}

# Slew, capacitance and fanout
repair_design

# Setup. Hold is repaired once the clock tree stands, since the SRAMs' early
# clock moves their input hold; the setup repair still pads a few ends.
repair_timing -setup

detailed_placement
check_placement

# Figures
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -format end > $build/reports/setup_ends.txt
report_checks -path_delay max -group_path_count 5 > $build/reports/setup_paths.txt
report_failing_paths -slack_max 0 -max_count 50 -format tsv -file $build/reports/failing.tsv
report_design_area

write_db      $build/7_repair.odb
write_def     $build/7_repair.def
write_verilog $build/7_repair.v
