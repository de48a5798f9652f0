#------------------------------------------------------------------------------
# picture.tcl
# Layout picture of a placed or routed level
#------------------------------------------------------------------------------

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set level    $::env(LEVEL)
set def      $::env(DEF)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
if {[info exists ::env(BLOCK_LEF)]} {
    read_lef $::env(BLOCK_LEF)
}
read_def $def

#------------------------------------------------------------------------------
# Options
#------------------------------------------------------------------------------

# Every option is off for the README's small pictures
set area       [setting AREA]
set margin     [setting MARGIN]
set density    [setting DENSITY]
set pins       [setting PINS 0]
set names      [setting NAMES 0]
set power      [setting POWER 1]
set fill       [setting FILL 1]
set highlight  [setting HIGHLIGHT]
set nets       [setting NETS]
set labels     [setting LABELS]
set label_size [setting LABEL_SIZE 12]
set caption    [setting CAPTION]

set block [ord::get_db_block]
set die   [$block getDieArea]

proc microns {dbu} {
    ord::dbu_to_microns $dbu
}

# Margins around the die make room for the labels beside it
if {$area eq "" && $margin ne ""} {
    lassign $margin left bottom right top
    set area [list [expr {[microns [$die xMin]] - $left}] [expr {[microns [$die yMin]] - $bottom}] \
                   [expr {[microns [$die xMax]] + $right}] [expr {[microns [$die yMax]] + $top}]]
}

#------------------------------------------------------------------------------
# Labels
#------------------------------------------------------------------------------

proc label {x y text {color white} {anchor center}} {
    add_label -position [list $x $y] -anchor $anchor -color $color -size $::label_size $text
}

proc label_blocks {} {
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        label [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
              [microns [expr {([$box yMin] + [$box yMax]) / 2}]] [$inst getName]
    }
}

# Each highlight group is named at the median place of its cells
proc label_groups {} {
    foreach pattern $::highlight {
        set xs {}
        set ys {}
        foreach inst [$::block getInsts] {
            if {[string match $pattern [$inst getName]]} {
                set box [$inst getBBox]
                lappend xs [$box xMin]
                lappend ys [$box yMin]
            }
        }
        if {![llength $xs]} {
            error "no instance matches $pattern"
        }
        set middle [expr {[llength $xs] / 2}]
        label [microns [lindex [lsort -integer $xs] $middle]] \
              [microns [lindex [lsort -integer $ys] $middle]] [string trimright $pattern *.]
    }
}

proc bus_of {name} {
    set bus $name
    set bit ""
    regexp {^(.*)\[(\d+)\]$} $name -> bus bit
    list $bus $bit
}

proc bus_text {bus bits} {
    if {![llength $bits]} {
        return $bus
    }
    set bits [lsort -integer -unique $bits]
    if {[llength $bits] == 1} {
        return "$bus\[$bits\]"
    }
    return "$bus\[[lindex $bits end]:[lindex $bits 0]\]"
}

# Pins on one edge of the die, as position along the edge and name
proc edge_pins {edge} {
    set found {}
    foreach bterm [$::block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach pin [$bterm getBPins] {
            set box [$pin getBBox]
            set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            switch $edge {
                south { set on [expr {[$box yMin] <= [$::die yMin]}]; set along $x }
                north { set on [expr {[$box yMax] >= [$::die yMax]}]; set along $x }
                west  { set on [expr {[$box xMin] <= [$::die xMin]}]; set along $y }
                east  { set on [expr {[$box xMax] >= [$::die xMax]}]; set along $y }
            }
            if {$on} {
                lappend found [list $along [$bterm getName]]
            }
        }
    }
    lsort -real -index 0 $found
}

# South pins of a close view: one label for each pin, or for each run of
# neighbouring bits, on two staggered lines below the pin markers. In runs,
# the single control pins of one interface share a label.
proc label_south_runs {x0 x1 scale each} {
    set runs {}
    foreach entry [edge_pins south] {
        lassign $entry x name
        if {$x < $x0 || $x > $x1} {
            continue
        }
        lassign [bus_of $name] bus bit
        if {$bit eq ""} {
            set head [string range $bus 0 [string last _ $bus]]
            set bit  [string range $bus [string length $head] end]
            set bus  "$head*"
        }
        if {!$each && [llength $runs] && [lindex $runs end 0] eq $bus} {
            lset runs end 1 [concat [lindex $runs end 1] [list $bit]]
            lset runs end 3 $x
        } else {
            lappend runs [list $bus [list $bit] $x $x]
        }
    }
    set top [expr {[microns [$::die yMin]] - 100 * $scale}]
    set line 0
    foreach run $runs {
        lassign $run bus bits start end
        if {[string index $bus end] eq "*"} {
            set text [string range $bus 0 end-1][join $bits /]
        } else {
            set text [bus_text $bus $bits]
        }
        label [expr {($start + $end) / 2.0}] [expr {$top - 1.5 * $::label_size * $scale * $line}] $text white "top center"
        set line [expr {1 - $line}]
    }
}

# Side pins of a whole level: the buses of each cluster of pins, stacked
# beside the edge and pushed apart where clusters lie close
proc label_side_pins {pitch} {
    foreach edge {west east} {
        set clusters {}
        set last ""
        foreach entry [edge_pins $edge] {
            lassign $entry y name
            if {$last eq "" || $y - $last > 20.0} {
                lappend clusters [list $y $y {}]
            }
            lset clusters end 1 $y
            lset clusters end 2 [concat [lindex $clusters end 2] [list $name]]
            set last $y
        }
        set lines {}
        foreach cluster $clusters {
            lassign $cluster start end names
            set buses {}
            foreach name $names {
                lassign [bus_of $name] bus bit
                dict lappend buses $bus {*}$bit
            }
            set y [expr {($start + $end) / 2.0 - $pitch * ([dict size $buses] - 1) / 2.0}]
            dict for {bus bits} $buses {
                lappend lines [list $y [bus_text $bus $bits]]
                set y [expr {$y + $pitch}]
            }
        }
        if {$edge eq "west"} {
            set x [expr {[microns [$::die xMin]] - 30.0}]
            set anchor "right center"
        } else {
            set x [expr {[microns [$::die xMax]] + 30.0}]
            set anchor "left center"
        }
        set floor ""
        foreach line [lsort -real -index 0 $lines] {
            lassign $line y text
            if {$floor ne "" && $y < $floor} {
                set y $floor
            }
            label $x $y $text white $anchor
            set floor [expr {$y + $pitch}]
        }
    }
}

#------------------------------------------------------------------------------
# View
#------------------------------------------------------------------------------

# The picture is taken inside a GUI session, started hidden, that runs this
# view and closes again. Signal wires, and at the partition the lower metals,
# are hidden, since they would hide the cells.
set view {
    # With pins, only the wires are hidden
    if {$pins} {
        gui::set_display_controls "Shape Types/Routing/*" visible false
    } else {
        gui::set_display_controls "Nets/Signal" visible false
        gui::set_display_controls "Nets/Clock" visible false
    }
    gui::set_display_controls "Misc/Instances/names" visible [expr {$names ? "true" : "false"}]
    foreach layer $::env(HIDDEN) {
        gui::set_display_controls "Layers/$layer" visible false
    }

    # Close view
    if {$names} {
        gui::set_display_controls "Misc/Detailed view" visible true
    }
    if {!$fill} {
        gui::set_display_controls "Instances/Physical/Fill cell" visible false
    }
    if {!$power} {
        gui::set_display_controls "Nets/Power" visible false
        gui::set_display_controls "Nets/Ground" visible false
    }

    # Cell density
    if {$density ne ""} {
        gui::set_display_controls "Instances/StdCells/*" visible false
        gui::set_display_controls "Instances/Physical/*" visible false
        gui::set_display_controls "Heat Maps/Placement Density" visible true
        gui::set_heatmap Placement GridX $density
        gui::set_heatmap Placement GridY $density
        gui::set_heatmap Placement ShowLegend 1
        gui::set_heatmap Placement rebuild
    }

    # Highlight groups
    set group 0
    foreach pattern $highlight {
        if {![select -type Inst -name $pattern -highlight $group]} {
            error "no instance matches $pattern"
        }
        incr group
    }

    # Nets in one further group. The database keeps brackets in a name
    # escaped, so each matches as any character and the bracket itself.
    foreach name $nets {
        set pattern [string map {[ {?\[} ] {?\]}} $name]
        if {![select -type Net -name $pattern -highlight $group]} {
            error "no net matches $name"
        }
    }

    # Labels
    set shown $area
    if {$shown eq ""} {
        set shown [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
    }
    lassign $shown x0 y0 x1 y1
    if {"blocks" in $labels} {
        label_blocks
    }
    if {"groups" in $labels} {
        label_groups
    }
    if {"pins" in $labels} {
        label_side_pins [expr {1.4 * $label_size * double($x1 - $x0) / $::env(WIDTH)}]
    }
    if {"south" in $labels || "south_pins" in $labels} {
        label_south_runs $x0 $x1 [expr {double($x1 - $x0) / $::env(WIDTH)}] [expr {"south_pins" in $labels}]
    }
    if {$caption ne ""} {
        label [expr {$x0 + 0.01 * ($x1 - $x0)}] [expr {$y1 - 0.01 * ($y1 - $y0)}] $caption white "top left"
    }

    if {$area ne ""} {
        save_image -area $area -width $::env(WIDTH) $::env(IMAGE)
    } else {
        save_image -width $::env(WIDTH) $::env(IMAGE)
    }
}
gui::show $view false
