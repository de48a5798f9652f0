#------------------------------------------------------------------------------
# edit.tcl
# Spare cells rewired for the scene-cut interrupt
#------------------------------------------------------------------------------

source flow/open.tcl
set build $::env(R13_BUILD)
read_db $::env(START_DB)
source $::env(PATCH)

set block [ord::get_db_block]
file mkdir $build/reports
set report [open $build/reports/edit.txt w]

proc note {text} {
    puts "r13: $text"
    puts $::report $text
}

# Nets whose pins change lose their wires before the incremental route
set touched {}
proc touch {net} {
    global touched
    if {$net ne "NULL"} {
        dict set touched [$net getName] 1
    }
}

# Tie nets and the nets of the trees may be dont_touch, which holds for
# every step but this one
proc join_net {iterm net} {
    set old [$iterm getNet]
    touch $old
    if {$old ne "NULL"} {
        set held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held
    }
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
    touch $net
}

proc db_name {name} {
    regsub -all {\\?([][])} $name {\\\1}
}

proc find_inst {name} {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "r13: no cell $name"
    }
    return $inst
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "r13: [$inst getName] has no pin $pin"
    }
    return $iterm
}

#------------------------------------------------------------------------------
# Nets and their buffer trees
#------------------------------------------------------------------------------

proc is_buffer {inst} {
    regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
    regexp {^sg13g2_inv_[0-9]+$} [[$inst getMaster] getName]
}

proc is_diode {iterm} {
    string match sg13g2_antennanp [[[$iterm getInst] getMaster] getName]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_diode $iterm]} {
            incr count
        }
    }
    return $count
}

proc tree_root {net} {
    set parity 0
    while 1 {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return [list $net $parity]
        }
        set inst [$driver getInst]
        if {![is_buffer $inst] && ![is_inverter $inst]} {
            return [list $net $parity]
        }
        if {[is_inverter $inst]} {
            set parity [expr {1 - $parity}]
        }
        set net [[$inst findITerm A] getNet]
    }
}

proc tree_nets {root} {
    set nets [list [list $root 0]]
    for {set i 0} {$i < [llength $nets]} {incr i} {
        lassign [lindex $nets $i] net parity
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal]} continue
            if {[is_buffer $inst]} {
                set output [$inst findITerm X]
                set flip 0
            } elseif {[is_inverter $inst]} {
                set output [$inst findITerm Y]
                set flip 1
            } else {
                continue
            }
            if {[$output getNet] ne "NULL"} {
                lappend nets [list [$output getNet] [expr {$parity ^ $flip}]]
            }
        }
    }
    return $nets
}

proc place_of {net} {
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
        return [[$driver getInst] getLocation]
    }
    set box [[lindex [$net getBTerms] 0] getBBox]
    return [list [$box xMin] [$box yMin]]
}

proc reaches_block {net} {
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            return 1
        }
    }
    return 0
}

# An input joins the nearest net of its value's buffer tree that has room
# under the fanout limit, never a port's own net or one that enters a
# partition. No cell may be added, so a full tree stops the stage.
proc attach {iterm start x y {limit 8}} {
    lassign [tree_root $start] root polarity
    set best ""
    set best_distance 1e30
    foreach item [tree_nets $root] {
        lassign $item net parity
        if {$parity != $polarity || [llength [$net getBTerms]] || [reaches_block $net] || [load_count $net] >= $limit} continue
        lassign [place_of $net] nx ny
        set distance [expr {abs($nx - $x) + abs($ny - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "r13: no net of [$start getName]'s tree has room for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    join_net $iterm $best
    return [list $best [expr {$best_distance / 1000.0}]]
}

# A clock pin joins the nearest leaf of the tree, one that drives only
# sinks, of the same polarity, with room under the fanout limit
proc is_leaf {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ([is_buffer [$iterm getInst]] || [is_inverter [$iterm getInst]])} {
            return 0
        }
    }
    return 1
}

proc attach_leaf {iterm start x y {limit 8}} {
    lassign [tree_root $start] root polarity
    set best ""
    set best_distance 1e30
    foreach item [tree_nets $root] {
        lassign $item net parity
        if {$parity != $polarity || ![is_leaf $net] || [driver_of $net] eq "NULL" || [load_count $net] >= $limit} continue
        lassign [place_of $net] nx ny
        set distance [expr {abs($nx - $x) + abs($ny - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "r13: no leaf of [$start getName]'s tree has room for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    join_net $iterm $best
    return [list $best [expr {$best_distance / 1000.0}]]
}

#------------------------------------------------------------------------------
# Start
#------------------------------------------------------------------------------

# Every cell with its master, place and orientation, to show at the end that
# none was added, removed, moved or resized
proc cell_list {} {
    set cells {}
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $cells
}
set start_cells [cell_list]

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

#------------------------------------------------------------------------------
# Spares
#------------------------------------------------------------------------------

proc new_net {name} {
    set net [$::block findNet [db_name $name]]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [db_name $name]]
    }
    return $net
}

# Tie nets keep serving the spares that stay unused
set spare_flops {}
foreach use $spare_uses {
    lassign $use name master function pins
    set inst [find_inst $name]
    if {[[$inst getMaster] getName] ne $master} {
        error "r13: $name is [[$inst getMaster] getName], not $master"
    }
    # Spares are kept from the repairs by dont_touch, which the rewiring
    # lifts for a moment
    $inst setDoNotTouch 0
    lassign [$inst getLocation] x y
    foreach {pin reference} $pins {
        lassign $reference kind value
        set iterm [find_iterm $inst $pin]
        switch $kind {
            new {
                join_net $iterm [new_net $value]
            }
            routed {
                set net [$block findNet [db_name $value]]
                if {$net eq "NULL"} {
                    set net [$block findNet $value]
                }
                if {$net eq "NULL" && [$block findBTerm $value] ne "NULL"} {
                    set net [[$block findBTerm $value] getNet]
                }
                if {$net eq "NULL"} {
                    error "r13: routed net $value not found"
                }
                lassign [attach $iterm $net $x $y] net distance
                note [format "%s/%s joins %s, %.1f um away" $name $pin [$net getName] $distance]
            }
            net {
                set net [$block findNet [db_name $value]]
                if {$net eq "NULL"} {
                    error "r13: net $value not found"
                }
                join_net $iterm $net
                note "$name/$pin joins [$net getName]"
            }
            clock_of {
                # The sibling register's own leaf, so that the latency is its
                # neighbours'
                set net [[find_iterm [find_inst $value] CLK] getNet]
                if {[load_count $net] >= 8} {
                    error "r13: clock leaf [$net getName] of $value has no room"
                }
                join_net $iterm $net
                note "$name/$pin joins clock leaf [$net getName] of $value"
            }
            free_clock_of {
                # The nearest leaf with room of the ungated tree ahead of the
                # bank's clock gate, so that the bank's own leaf keeps its
                # load and the new register a short clock wire
                set net [[find_iterm [find_inst $value] CLK] getNet]
                lassign [attach_leaf $iterm $net $x $y] net distance
                note [format "%s/%s joins clock leaf %s ahead of %s, %.1f um away" $name $pin [$net getName] $value $distance]
            }
            reset_of {
                set net [[find_iterm [find_inst $value] RESET_B] getNet]
                lassign [attach $iterm $net $x $y] net distance
                note [format "%s/%s joins reset net %s, %.1f um away" $name $pin [$net getName] $distance]
            }
            scan_enable {
                set net [[find_iterm [find_inst $value] SCE] getNet]
                lassign [attach $iterm $net $x $y] net distance
                note [format "%s/%s joins scan-enable net %s, %.1f um away" $name $pin [$net getName] $distance]
            }
            scan {
                lappend spare_flops $inst
            }
            default {
                error "r13: $name/$pin has an unknown source $kind"
            }
        }
    }
    note "$name ($master) becomes $function"
}

# Endpoints move to their new sources
foreach item $spare_endpoints {
    lassign $item name pin net
    set iterm [find_iterm [find_inst $name] $pin]
    set old [$iterm getNet]
    join_net $iterm [new_net $net]
    note "$name/$pin moves from [$old getName] to $net"
}

#------------------------------------------------------------------------------
# Scan
#------------------------------------------------------------------------------

# A register goes between two neighbouring flops of a chain: it takes the
# scan data net of the flop after it, whose scan input then takes its Q
proc scan_source {net} {
    while 1 {
        if {[llength [$net getBTerms]]} {
            return [list port [[lindex [$net getBTerms] 0] getName]]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return [list none ""]
        }
        set inst [$driver getInst]
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            return [list flop [$inst getName]]
        }
        set input [lindex [lmap i [$inst getITerms] { expr {[$i isInputSignal] ? $i : [continue]} }] 0]
        set net [$input getNet]
    }
}

foreach item $spare_scan {
    lassign $item name chain after before
    set inst [find_inst $name]
    set next [find_inst $before]
    set link [[find_iterm $next SCD] getNet]
    lassign [scan_source $link] kind source
    if {$kind ne "flop" || $source ne [[find_inst $after] getName]} {
        error "r13: $before's scan input comes from $kind $source, not from $after"
    }
    join_net [find_iterm $inst SCD] $link
    join_net [find_iterm $next SCD] [[find_iterm $inst Q] getNet]
    if {[lindex [scan_source [[find_iterm $next SCD] getNet]] 1] ne $name} {
        error "r13: $name did not go in ahead of $before"
    }
    note "$name joins chain $chain between $after and $before"
}

foreach use $spare_uses {
    [find_inst [lindex $use 0]] setDoNotTouch 1
}

#------------------------------------------------------------------------------
# Checks
#------------------------------------------------------------------------------

# Every output of a used spare drives something, and every input is off the
# tie nets
foreach use $spare_uses {
    set inst [find_inst [lindex $use 0]]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "r13: [$inst getName]/[[$iterm getMTerm] getName] is open"
        }
        if {[$iterm isInputSignal]} {
            set driver [driver_of $net]
            if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
                error "r13: [$inst getName]/[[$iterm getMTerm] getName] is still tied"
            }
        } elseif {[load_count $net] == 0} {
            error "r13: [$inst getName]/[[$iterm getMTerm] getName] drives nothing"
        }
    }
}

set end_cells [cell_list]
if {$end_cells ne $start_cells} {
    error "r13: the cells changed"
}
note "[dict size $start_cells] cells, none added, removed, moved or resized"

#------------------------------------------------------------------------------
# Incremental global route
#------------------------------------------------------------------------------

set destroyed 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
note "[dict size $touched] nets touched, $destroyed of them lost their wires"
global_route -end_incremental -congestion_report_file $build/reports/congestion_r13.rpt
set channel [open $build/reports/touched_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel
close $report
write_db  $build/1_edit.odb
write_def $build/1_edit.def
