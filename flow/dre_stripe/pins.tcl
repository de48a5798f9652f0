#------------------------------------------------------------------------------
# pins.tcl
# Every partition port on the east edge, grouped by interface
#------------------------------------------------------------------------------

source flow/open.tcl
read_db $build/2_macros.odb
read_sdc constraints/$level/func.sdc

# Interface groups, south to north
foreach {patterns edge low high} $pin_groups {
    set_io_pin_constraint -pin_names [get_ports $patterns] -region $edge:$low-$high
}

lassign $pin_layers horizontal vertical
place_pins -hor_layers $horizontal -ver_layers $vertical \
    -exclude top:* -exclude bottom:* -exclude left:* -min_distance 2 -min_distance_in_tracks

write_db  $build/3_pins.odb
write_def $build/3_pins.def
