#------------------------------------------------------------------------------
# spares.tcl
# Spare-cell clusters tied off over the rows
#------------------------------------------------------------------------------

# Sourced by the placement stage after stitching. Each cluster's cells are
# laid out in short rows about its tile's centre, and the repair stage's
# legalization settles them among the placed cells.
set block [ord::get_db_block]
set db    [ord::get_db]
set tie   [$db findMaster sg13g2_tielo]
set row_height 3.78

set cluster 0
set spares 0
foreach {x0 y0 x1 y1 columns rows} $spare_regions {
    set width  [expr {($x1 - $x0) / $columns}]
    set height [expr {($y1 - $y0) / $rows}]
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set prefix [format spare_%02d $cluster]
            set x_centre [expr {$x0 + ($column + 0.5) * $width}]
            set y_centre [expr {$y0 + ($row + 0.5) * $height}]

            # Cells of the cluster
            set cells {}
            set count [dict create]
            foreach {kind master number} $spare_cells {
                for {set k 0} {$k < $number} {incr k} {
                    set index [expr {[dict exists $count $kind] ? [dict get $count $kind] : 0}]
                    dict set count $kind [expr {$index + 1}]
                    lappend cells [odb::dbInst_create $block [$db findMaster $master] ${prefix}_${kind}_$index]
                }
            }

            # Inputs on tie cells, a few loads to each
            set inputs {}
            foreach cell $cells {
                foreach iterm [$cell getITerms] {
                    if {[$iterm isInputSignal]} {
                        lappend inputs $iterm
                    }
                }
            }
            set ties {}
            for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_loads} {
                set index [llength $ties]
                set cell [odb::dbInst_create $block $tie ${prefix}_tie_$index]
                set net [odb::dbNet_create $block ${prefix}_low_$index]
                [$cell findITerm L_LO] connect $net
                foreach iterm [lrange $inputs $first [expr {$first + $spare_tie_loads - 1}]] {
                    $iterm connect $net
                }
                lappend ties $cell
                set_dont_touch [get_nets ${prefix}_low_$index]
            }

            # A tie-high cell, its output open, gives a fix a constant 1
            lappend ties [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${prefix}_tiehi_0]

            # Short rows about the centre, ties among the cells they serve
            set members [concat $cells $ties]
            set total 0.0
            foreach cell $members {
                set total [expr {$total + [ord::dbu_to_microns [[$cell getMaster] getWidth]]}]
            }
            set lines [expr {int(ceil($total / $spare_row_width))}]
            set x [expr {$x_centre - $spare_row_width / 2.0}]
            set y [expr {$y_centre - $lines * $row_height / 2.0}]
            foreach cell $members {
                set cell_width [ord::dbu_to_microns [[$cell getMaster] getWidth]]
                if {$x + $cell_width > $x_centre + $spare_row_width / 2.0 + 0.01} {
                    set x [expr {$x_centre - $spare_row_width / 2.0}]
                    set y [expr {$y + $row_height}]
                }
                $cell setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
                $cell setPlacementStatus PLACED
                set x [expr {$x + $cell_width}]
            }

            # Flops stay free until the clock tree stands, since the tree
            # builder stops on a flop held by dont_touch
            foreach cell $members {
                if {![[$cell getMaster] isSequential] || [string match *_icg_* [$cell getName]]} {
                    $cell setDoNotTouch 1
                }
            }
            incr spares [llength $members]
            incr cluster
        }
    }
}
global_connect
puts "spares: $cluster clusters, $spares cells"
