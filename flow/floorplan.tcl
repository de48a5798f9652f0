#------------------------------------------------------------------------------
# floorplan.tcl
# Die, rows, tracks and routing layers
#------------------------------------------------------------------------------

source flow/open.tcl

read_verilog $build/synth/$level.v
link_design $level
read_sdc $constraints/func.sdc

# Die and core
lassign $core_margin bottom top left right
initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $left $bottom [expr {$die_width - $right}] [expr {$die_height - $top}]]

# Tracks
lassign $track_pitch across along
foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $across -y_offset 0 -y_pitch $along
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

set_routing_layers -signal $signal_layers

write_db  $build/1_floorplan.odb
write_def $build/1_floorplan.def
