#------------------------------------------------------------------------------
# pins.tcl
# Video, bus and test pins of the top
#------------------------------------------------------------------------------

source flow/open.tcl
read_db $build/2_macros.odb
read_sdc constraints/$level/func.sdc

set block [ord::get_db_block]

# Video pins, west to east in the pipe's order, each fixed on its place
lassign [lrange $pin_groups 1 3] - low high
set pitch [expr {($high - $low) / ([llength $video_order] - 1)}]
set x $low
foreach port $video_order {
    place_pin -pin_name $port -layer $video_layer -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $pitch}]
}

# The other ports by interface
foreach {patterns edge low high} [lrange $pin_groups 4 end] {
    set_io_pin_constraint -pin_names [get_ports $patterns] -region $edge:$low-$high
}
lassign $pin_layers horizontal vertical
place_pins -hor_layers $horizontal -ver_layers $vertical \
    -exclude top:* -exclude right:* -exclude bottom:* -min_distance 1 -min_distance_in_tracks

# Each video port's register above its pin, on the strip's first rows in
# turn, held there through placement and repair
set rows [lsort -real -index 0 [lmap row [$block getRows] {
    list [ord::dbu_to_microns [[$row getBBox] yMin]] [$row getOrient]
}]]
set count 0
foreach port $video_order {
    set term [$block findBTerm $port]
    set pin_x [expr {([[$term getBBox] xMin] + [[$term getBBox] xMax]) / 2}]
    foreach iterm [[$term getNet] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} break
    }
    lassign [lindex $rows [expr {$count % $register_rows}]] row_y orient
    set site [ord::microns_to_dbu 0.48]
    set x [expr {(($pin_x - [[$inst getMaster] getWidth] / 2) / $site) * $site}]
    $inst setOrient $orient
    $inst setLocation $x [ord::microns_to_dbu $row_y]
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    incr count
}
puts "pins: $count video registers placed above their pins"

write_db  $build/3_pins.odb
write_def $build/3_pins.def
