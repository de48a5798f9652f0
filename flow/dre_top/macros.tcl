#------------------------------------------------------------------------------
# macros.tcl
# Partitions on either side of the spine
#------------------------------------------------------------------------------

source flow/open.tcl
read_db $build/1_floorplan.odb

set block [ord::get_db_block]

foreach {name orientation x y} $partitions {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "partition $name not found"
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# Halos: rows end short of every partition
lassign $macro_halo halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

write_db  $build/2_macros.odb
write_def $build/2_macros.def
