#------------------------------------------------------------------------------
# stitch.tcl
# Scan chains stitched by location
#------------------------------------------------------------------------------

# Sourced by the placement stage once the cells have their first places. Each
# scan group's chains are cut from serpentines through its clock branches'
# flops, so that no chain crosses a group.
set block [ord::get_db_block]
set db    [ord::get_db]

proc excluded {name} {
    foreach pattern $::scan_exclude {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Clock branch of a flop: the clock multiplexer or port found behind its
# clock pin through buffers, inverters and clock gates
proc clock_branch {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        foreach {branch pattern bits} $::scan_chains {
            if {$pattern eq ""} {
                return $branch
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set source [$driver getInst]
        foreach {branch pattern bits} $::scan_chains {
            if {[string match $pattern [$source getName]]} {
                return $branch
            }
        }
        set input [expr {[string match sg13g2_*lgcp* [[$source getMaster] getName]] ? "CLK" : "A"}]
        set iterm [$source findITerm $input]
        if {$iterm eq "NULL"} {
            return ""
        }
        set net [$iterm getNet]
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
         [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

#------------------------------------------------------------------------------
# Flops by branch
#------------------------------------------------------------------------------

set branches {}
set flop_branch {}
foreach {branch pattern bits} $scan_chains {
    dict set branches $branch {}
}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [excluded [$inst getName]]} continue
    set branch [clock_branch $inst]
    if {$branch eq ""} {
        error "stitch: no clock branch found for [$inst getName]"
    }
    dict lappend branches $branch $inst
    dict set flop_branch $inst $branch
}

#------------------------------------------------------------------------------
# Order and cut
#------------------------------------------------------------------------------

# Serpentine through horizontal strips, east-going and west-going in turn.
# A strip of sqrt(3 A / n) keeps the sum of the across and along wire least
# for evenly spread flops.
set orders {}
foreach {branch pattern bits} $scan_chains {
    set flops [dict get $branches $branch]
    set count [llength $flops]
    if {$count == 0} {
        error "stitch: branch $branch has no flops"
    }
    set places {}
    foreach inst $flops {
        lappend places [list $inst {*}[centre $inst]]
    }
    set xs [lmap place $places { lindex $place 1 }]
    set ys [lmap place $places { lindex $place 2 }]
    set x0 [tcl::mathfunc::min {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set area [expr {max(1.0, ([tcl::mathfunc::max {*}$xs] - $x0) * ([tcl::mathfunc::max {*}$ys] - $y0))}]
    set strip [expr {min(100.0, max(10.0, sqrt(3.0 * $area / $count)))}]
    set keyed {}
    foreach place $places {
        lassign $place inst x y
        set row [expr {int(($y - $y0) / $strip)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    dict set orders $branch [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }]
}

# Branches that name the same scan ports form one group. Their serpentines
# are joined in the order listed and cut into equal chains, so that one chain
# may pass from one branch to the next.
set groups {}
foreach {branch pattern bits} $scan_chains {
    dict lappend groups $bits $branch
}
set chains {}
dict for {bits members} $groups {
    set order {}
    foreach branch $members {
        lappend order {*}[dict get $orders $branch]
    }
    set count [llength $order]
    set branch [join $members +]

    # Equal shares, the first chains one longer where the count does not divide
    set ways [llength $bits]
    set share [expr {$count / $ways}]
    set extra [expr {$count % $ways}]
    set first 0
    foreach bit $bits {
        set size [expr {$share + ($extra > 0 ? 1 : 0)}]
        incr extra -1
        # A chain over the limit is stitched all the same and named here; the
        # floorplan check fails on it, so that the miss stays in view.
        if {$size > $scan_chain_max} {
            puts "stitch: chain $bit of branch $branch holds $size flops, over the limit of $scan_chain_max"
        }
        set chain [lrange $order $first [expr {$first + $size - 1}]]
        incr first $size

        # No chain ends on a synchronizer's first stage, whose output would
        # then reach a port: the last such flop trades places with the
        # nearest earlier flop that is not one.
        set last [expr {[llength $chain] - 1}]
        set name [[lindex $chain $last] getName]
        if {[lsearch -exact [lmap pattern $sync_first_stages { string match $pattern $name }] 1] >= 0} {
            for {set k [expr {$last - 1}]} {$k >= 0} {incr k -1} {
                set other [[lindex $chain $k] getName]
                if {[lsearch -exact [lmap pattern $sync_first_stages { string match $pattern $other }] 1] < 0} break
            }
            set moved [lindex $chain $k]
            lset chain $k [lindex $chain $last]
            lset chain $last $moved
        }
        set labels {}
        foreach inst $chain {
            if {[lsearch -exact $labels [dict get $flop_branch $inst]] < 0} {
                lappend labels [dict get $flop_branch $inst]
            }
        }
        lappend chains [list [join $labels +] $bit $chain]
    }
}

#------------------------------------------------------------------------------
# Connect
#------------------------------------------------------------------------------

# SCD of each flop takes the Q net of the one before, the first takes the
# scan input port. The scan output port keeps the buffer that drove it from a
# tie cell, which now takes the last flop's Q.
set hold [$block findNet scan_hold]
if {$hold ne "NULL"} {
    $hold setDoNotTouch 0
}
foreach item $chains {
    lassign $item branch bit chain
    set input [$block findBTerm "scan_in\[$bit\]"]
    set output [$block findBTerm "scan_out\[$bit\]"]
    if {$input eq "NULL" || $output eq "NULL"} {
        error "stitch: scan port $bit not found"
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$bit\]"]
        $input connect $net
    }
    set length 0.0
    set previous ""
    foreach inst $chain {
        # Port registers held in place stay held
        set untouched [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        set scd [$inst findITerm SCD]
        $scd disconnect
        $scd connect $net
        set q [$inst findITerm Q]
        set net [$q getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            $q connect $net
        }
        $inst setDoNotTouch $untouched
        if {$previous ne ""} {
            lassign [centre $previous] xa ya
            lassign [centre $inst] xb yb
            set length [expr {$length + abs($xa - $xb) + abs($ya - $yb)}]
        }
        set previous $inst
    }
    set driver [[$output getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        error "stitch: scan_out\[$bit\] is not driven by a buffer"
    }
    set port_buffer [$driver getInst]
    [$port_buffer findITerm A] disconnect
    [$port_buffer findITerm A] connect $net
    puts [format "stitch: scan_in\[%d\] to scan_out\[%d\], branch %s, %d flops, %.0f um between flops" \
        $bit $bit $branch [llength $chain] $length]
}

# Scan output gates: each scan output's driver moves to a new net, which an
# AND gate at the port, with the gating port's net, joins to the output's
# old net
if {[info exists scan_out_gate]} {
    lassign $scan_out_gate gate_port gate_cell
    set gate_master [$db findMaster $gate_cell]
    set gate_net [[$block findBTerm $gate_port] getNet]
    if {$gate_master eq "NULL" || $gate_net eq "NULL"} {
        error "stitch: no $gate_cell or no net on $gate_port"
    }
    set gated 0
    foreach output [$block getBTerms] {
        if {![string match scan_out* [$output getName]]} continue
        set net [$output getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "stitch: [$output getName] has no driver"
        }
        set name [string map {\[ _ \] {}} [$output getName]]
        set inner [odb::dbNet_create $block ${name}_chain]
        $driver disconnect
        $driver connect $inner
        set gate [odb::dbInst_create $block $gate_master ${name}_gate]
        [$gate findITerm A] connect $inner
        [$gate findITerm B] connect $gate_net
        [$gate findITerm X] connect $net
        set box [$output getBBox]
        $gate setLocation [$box xMin] [$box yMin]
        $gate setPlacementStatus PLACED
        incr gated
    }
    puts "stitch: $gated scan outputs gated by $gate_port"
}

# Tie cells left without loads, the SCD hold net among them
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
            set used 1
        }
    }
    if {!$used} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                $iterm disconnect
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $inst
    }
}
