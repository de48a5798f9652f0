#------------------------------------------------------------------------------
# macros.tcl
# SRAM column along the partition's west edge
#------------------------------------------------------------------------------

source flow/open.tcl
read_db $build/1_floorplan.odb

set block [ord::get_db_block]
set core  [$block getCoreArea]
set x     [ord::dbu_to_microns [$core xMin]]
set y     [ord::dbu_to_microns [$core yMin]]

# Column, south to north
foreach {pattern orientation space} $macro_column {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro pattern $pattern matches [llength $found] instances"
    }
    set inst [lindex $found 0]
    set y [expr {$y + $space}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set y [ord::dbu_to_microns [[$inst getBBox] yMax]]
}

# Back-to-back gaps: no cells between two macros' backs
set bottoms {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend bottoms [list [ord::dbu_to_microns [[$inst getBBox] yMin]] [ord::dbu_to_microns [[$inst getBBox] yMax]] \
            [ord::dbu_to_microns [[$inst getBBox] xMax]] [$inst getOrient]]
    }
}
set bottoms [lsort -real -index 0 $bottoms]
foreach lower [lrange $bottoms 0 end-1] upper [lrange $bottoms 1 end] {
    lassign $lower -  lower_top lower_right lower_orient
    lassign $upper upper_bottom - upper_right upper_orient
    if {$lower_orient eq "R0" && $upper_orient eq "MX"} {
        set right [expr {max($lower_right, $upper_right) + [lindex $macro_halo 0]}]
        create_blockage -region [list $x $lower_top $right $upper_bottom]
    }
}

# Halos: rows end short of every macro
lassign $macro_halo halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

write_db  $build/2_macros.odb
write_def $build/2_macros.def
