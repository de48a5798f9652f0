#------------------------------------------------------------------------------
# edit.tcl
# Logic patch, scan and clocks of the release 1.1 ECO
#------------------------------------------------------------------------------

source flow/open.tcl
read_db $build/11_finish.odb
set build $::env(ECO_BUILD)
source $::env(PATCH)

set block [ord::get_db_block]
set db    [ord::get_db]
file mkdir $build/reports
set report [open $build/reports/edit.txt w]

# Nets whose pins change lose their wires before the incremental route
set touched {}
proc touch {net} {
    global touched
    if {$net ne "NULL"} {
        dict set touched [$net getName] 1
    }
}

proc join_net {iterm net} {
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

# Names as the database keeps them: brackets that are part of a name are
# escaped, as in the rest of the design
proc db_name {name} {
    regsub -all {\\?([][])} $name {\\\1}
}

proc note {text} {
    puts "eco: $text"
    puts $::report $text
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

# Loads that count against the fanout limit: cell inputs and output ports
proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_diode $iterm]} {
            incr count
        }
    }
    return $count
}

# The net at the head of a chain of buffers and inverters, and whether the
# given net is its complement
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
        set input [$inst findITerm A]
        if {[$input getNet] eq "NULL"} {
            return [list $net $parity]
        }
        if {[is_inverter $inst]} {
            set parity [expr {1 - $parity}]
        }
        set net [$input getNet]
    }
}

# Every net that the root drives through buffers and inverters, with its
# polarity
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
    set bterm [lindex [$net getBTerms] 0]
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
}

# Connects an input to the nearest net of the root's tree with a spare load,
# never to a port's own net, and adds a buffer where every net is full
set added_buffers {}

# A clock pin joins a leaf net of its tree, one that drives only sinks, so
# that its latency is its neighbours'. Where no leaf near it has room, a new
# leaf driver like the nearest one hangs on that driver's own input net.
proc is_leaf {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ([is_buffer [$iterm getInst]] || [is_inverter [$iterm getInst]])} {
            return 0
        }
    }
    return 1
}

proc attach_clock {iterm start x y {limit 8} {reach 60.0}} {
    global block db added_buffers
    lassign [tree_root $start] root polarity
    set best ""
    set nearest ""
    set best_distance 1e30
    set nearest_distance 1e30
    # A clock gate takes its sibling gate's own net, so that both sit at one
    # level of the tree
    set nets [tree_nets $root]
    if {[string match sg13g2_*lgcp* [[[$iterm getInst] getMaster] getName]]} {
        set nets [list [list $start $polarity]]
    }
    foreach item $nets {
        lassign $item net parity
        if {$parity != $polarity || ([llength $nets] > 1 && ![is_leaf $net]) || [driver_of $net] eq "NULL"} continue
        lassign [place_of $net] nx ny
        set distance [expr {(abs($nx - $x) + abs($ny - $y)) / 1000.0}]
        if {$distance < $nearest_distance && ([is_buffer [[driver_of $net] getInst]] || [is_inverter [[driver_of $net] getInst]])} {
            set nearest $net
            set nearest_distance $distance
        }
        if {[load_count $net] >= $limit} continue
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best ne "" && $best_distance <= $reach} {
        join_net $iterm $best
        return $best
    }
    if {$nearest ne ""} {
        # The drivers from the nearest leaf up to the first net with room are
        # repeated from that net, so that the new leaf has as many stages
        set chain {}
        set net $nearest
        while 1 {
            set driver [driver_of $net]
            if {$driver eq "NULL" || (![is_buffer [$driver getInst]] && ![is_inverter [$driver getInst]])} {
                set chain {}
                break
            }
            lappend chain [$driver getInst]
            set net [[[$driver getInst] findITerm A] getNet]
            if {[load_count $net] < $limit} break
        }
        if {[llength $chain]} {
            set source $net
            foreach original [lreverse $chain] {
                set name "eco_clock_[llength $added_buffers]"
                set driver [odb::dbInst_create $block [$original getMaster] [db_name $name]]
                set output [odb::dbNet_create $block [db_name "${name}_out"]]
                join_net [$driver findITerm A] $source
                join_net [$driver findITerm [expr {[is_inverter $driver] ? "Y" : "X"}]] $output
                $driver setLocation [expr {int($x)}] [expr {int($y)}]
                $driver setPlacementStatus PLACED
                lappend added_buffers $driver
                set source $output
            }
            join_net $iterm $source
            return $source
        }
    }
    if {$best ne ""} {
        join_net $iterm $best
        return $best
    }
    error "eco: no leaf of [$start getName]'s clock tree has room"
}

# A net that reaches a partition pin takes no new load: its timing goes on
# inside the partition, where the top's repair does not see it
proc reaches_block {net} {
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            return 1
        }
    }
    return 0
}

proc attach {iterm start x y {limit 8}} {
    global block db added_buffers
    if {[[$iterm getMTerm] getName] eq "CLK"} {
        return [attach_clock $iterm $start $x $y $limit]
    }
    lassign [tree_root $start] root polarity
    set tree [lmap item [tree_nets $root] { expr {[lindex $item 1] == $polarity && ![reaches_block [lindex $item 0]] ? [lindex $item 0] : [continue]} }]
    set best ""
    set best_distance 1e30
    foreach net $tree {
        if {[llength [$net getBTerms]] || [load_count $net] >= $limit} continue
        lassign [place_of $net] nx ny
        set distance [expr {abs($nx - $x) + abs($ny - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    # No net of the right polarity has room: a buffer, or an inverter from a
    # net of the other polarity, on the nearest net with room
    if {$best eq ""} {
        set source ""
        set flip 0
        set best_distance 1e30
        foreach item [tree_nets $root] {
            lassign $item net parity
            if {[llength [$net getBTerms]] || [load_count $net] >= $limit || [reaches_block $net]} continue
            lassign [place_of $net] nx ny
            set distance [expr {abs($nx - $x) + abs($ny - $y)}]
            if {$distance < $best_distance} {
                set source $net
                set flip [expr {$parity != $polarity}]
                set best_distance $distance
            }
        }
        if {$source eq ""} {
            # Every net of the tree is full: the root takes one load more, and
            # the repair after routing buffers it
            puts "eco: [$root getName]'s tree is full; [[$iterm getInst] getName]/[[$iterm getMTerm] getName] joins its root"
            set source $root
            set flip $polarity
        }
        set name "eco_buffer_[llength $added_buffers]"
        set buffer [odb::dbInst_create $block [$db findMaster [expr {$flip ? "sg13g2_inv_4" : "sg13g2_buf_4"}]] $name]
        set best [odb::dbNet_create $block [db_name "${name}_out"]]
        join_net [$buffer findITerm A] $source
        join_net [$buffer findITerm [expr {$flip ? "Y" : "X"}]] $best
        $buffer setLocation [expr {int($x)}] [expr {int($y)}]
        $buffer setPlacementStatus PLACED
        lappend added_buffers $buffer
    }
    join_net $iterm $best
    return $best
}

#------------------------------------------------------------------------------
# Fill
#------------------------------------------------------------------------------

# The new cells need the sites that fill holds; it goes back after routing.
set fill 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr fill
    }
}
note "$fill fill cells removed"

# Global routing starts here and ends, incrementally, after the edits
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Every cell of release 1.0, by name, with its place; the list is kept for
# the repair after routing
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [$inst getPlacementStatus] {*}[$inst getLocation]]
}
set channel [open $build/reports/start_cells.txt w]
puts $channel [join [dict keys $start_cells] \n]
close $channel

#------------------------------------------------------------------------------
# Cells
#------------------------------------------------------------------------------

# New registers keep the RTL's names, so that sign-off pairs them. Cone gates
# and their nets take a prefix, since their names are synthesis's own.
proc new_net {name} {
    global block new_nets
    if {![dict exists $new_nets $name]} {
        set net [odb::dbNet_create $block [db_name "eco_$name"]]
        if {$net eq "NULL"} {
            error "eco: net eco_$name exists"
        }
        dict set new_nets $name $net
    }
    return [dict get $new_nets $name]
}

proc routed_iterm {inst pin} {
    global block
    set cell [$block findInst $inst]
    if {$cell eq "NULL"} {
        error "eco: cell $inst not in the routed design"
    }
    set iterm [$cell findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $inst has no pin $pin"
    }
    return $iterm
}

set new_nets {}
set created {}
set twins {}
foreach {plain scan} $scan_twins {
    dict set twins $plain $scan
}
foreach cell $eco_cells {
    lassign $cell name master register pins
    set inst_name [expr {$register ? $name : "eco_$name"}]
    if {$register && [dict exists $twins $master]} {
        set master [dict get $twins $master]
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] [db_name $inst_name]]
    if {$inst eq "NULL"} {
        error "eco: cell $inst_name could not be made"
    }
    dict set created $name [list $inst $register $pins]
}
note "[dict size $created] cells added: [llength [lsearch -all -index 2 $eco_cells 1]] registers and clock gates, [llength [lsearch -all -index 2 $eco_cells 0]] cone gates"

# A first place for each new cell: the mean of the routed cells it joins,
# then of its new neighbours as well, a few times over
proc anchor_places {name pins} {
    global block
    set places {}
    foreach {pin reference} $pins {
        lassign $reference kind value
        switch $kind {
            pin {
                lappend places [[[routed_iterm {*}$value] getInst] getLocation]
            }
            clock_of {
                # A register of a bank stays beside the bank
                set place [[[routed_iterm {*}$value] getInst] getLocation]
                lappend places $place
                if {[lindex [split $name .] 0] eq [lindex [split [lindex $value 0] .] 0]} {
                    lappend places $place $place $place $place $place
                }
            }
            routed {
                set net [$block findNet $value]
                if {$net ne "NULL"} {
                    lappend places [place_of $net]
                }
            }
        }
    }
    return $places
}

set anchors {}
dict for {name item} $created {
    dict set anchors $name [anchor_places $name [lindex $item 2]]
}
foreach item $eco_changed {
    lassign $item inst pin reference
    if {[lindex $reference 0] eq "new"} {
        dict lappend endpoint_places [lindex $reference 1] [[[routed_iterm $inst $pin] getInst] getLocation]
    }
}
set net_cells {}
dict for {name item} $created {
    foreach {pin reference} [lindex $item 2] {
        if {[lindex $reference 0] eq "new"} {
            dict lappend net_cells [lindex $reference 1] $name
        }
    }
}
set places {}
set all {}
dict for {name list} $anchors {
    lappend all {*}$list
}
if {[info exists endpoint_places]} {
    dict for {net list} $endpoint_places {
        lappend all {*}$list
    }
}
set mean_x [expr {[tcl::mathop::+ {*}[lmap p $all { lindex $p 0 }]] / double([llength $all])}]
set mean_y [expr {[tcl::mathop::+ {*}[lmap p $all { lindex $p 1 }]] / double([llength $all])}]
dict for {name item} $created {
    dict set places $name [list $mean_x $mean_y]
}
for {set round 0} {$round < 30} {incr round} {
    dict for {name item} $created {
        set points [dict get $anchors $name]
        foreach {pin reference} [lindex $item 2] {
            if {[lindex $reference 0] ne "new"} continue
            set net [lindex $reference 1]
            foreach other [dict get $net_cells $net] {
                if {$other ne $name} {
                    lappend points [dict get $places $other]
                }
            }
            if {[info exists endpoint_places] && [dict exists $endpoint_places $net]} {
                lappend points {*}[dict get $endpoint_places $net]
            }
        }
        if {[llength $points]} {
            set x [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 0 }]] / double([llength $points])}]
            set y [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 1 }]] / double([llength $points])}]
            dict set places $name [list $x $y]
        }
    }
}
dict for {name item} $created {
    lassign [dict get $places $name] x y
    set inst [lindex $item 0]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

#------------------------------------------------------------------------------
# Connections
#------------------------------------------------------------------------------

# Nets that the patch names by value are joined through their buffer trees,
# at the nearest net with room. The scan pins are left for stitching.
dict for {name item} $created {
    lassign $item inst register pins
    lassign [$inst getLocation] x y
    foreach {pin reference} $pins {
        lassign $reference kind value
        set iterm [$inst findITerm $pin]
        switch $kind {
            new {
                join_net $iterm [new_net $value]
            }
            routed {
                set net [$block findNet $value]
                if {$net eq "NULL"} {
                    error "eco: routed net $value not found"
                }
                if {[$iterm isOutputSignal]} {
                    error "eco: $name/$pin would drive routed net $value"
                }
                attach $iterm $net $x $y
            }
            pin {
                set net [[routed_iterm {*}$value] getNet]
                attach $iterm $net $x $y
            }
            port {
                set net [[$block findBTerm $value] getNet]
                attach $iterm $net $x $y
            }
            clock_of {
                set net [[routed_iterm {*}$value] getNet]
                attach $iterm $net $x $y
            }
        }
    }
}

# Changed endpoints move to their new cones
set moved_endpoints 0
foreach item $eco_changed {
    lassign $item inst pin reference
    lassign $reference kind value
    set iterm [routed_iterm $inst $pin]
    lassign [[$iterm getInst] getLocation] x y
    touch [$iterm getNet]
    $iterm disconnect
    switch $kind {
        new {
            join_net $iterm [new_net $value]
        }
        routed {
            attach $iterm [$block findNet $value] $x $y
        }
        pin {
            attach $iterm [[routed_iterm {*}$value] getNet] $x $y
        }
        port {
            attach $iterm [[$block findBTerm $value] getNet] $x $y
        }
    }
    incr moved_endpoints
}
note "$moved_endpoints endpoints moved to new cones"

# New nets over the fanout limit are split by place among buffers, the
# clocks among clock buffers of the tree's own kind
set split_buffers 0
dict for {name net} $new_nets {
    set loads [lmap i [$net getITerms] { expr {[$i isInputSignal] && ![is_diode $i] ? $i : [continue]} }]
    if {[llength $loads] <= 8} continue
    set clock [expr {[lsearch -exact [lmap i $loads { [$i getMTerm] getName }] CLK] >= 0}]
    set master [$db findMaster [expr {$clock ? "sg13g2_buf_4" : "sg13g2_buf_2"}]]
    set keyed [lmap i $loads { list $i {*}[[$i getInst] getLocation] }]
    set keyed [lsort -integer -index 2 [lsort -integer -index 1 $keyed]]
    set groups [expr {([llength $keyed] + 7) / 8}]
    set size [expr {([llength $keyed] + $groups - 1) / $groups}]
    for {set g 0} {$g < $groups} {incr g} {
        set part [lrange $keyed [expr {$g * $size}] [expr {$g * $size + $size - 1}]]
        set buffer [odb::dbInst_create $block $master "eco_split_[incr split_buffers]"]
        set output [odb::dbNet_create $block "eco_split_[set split_buffers]_out"]
        join_net [$buffer findITerm A] $net
        join_net [$buffer findITerm X] $output
        set xs 0
        set ys 0
        foreach item $part {
            lassign $item iterm x y
            join_net $iterm $output
            incr xs $x
            incr ys $y
        }
        $buffer setLocation [expr {$xs / [llength $part]}] [expr {$ys / [llength $part]}]
        $buffer setPlacementStatus PLACED
        lappend added_buffers $buffer
    }
}
note "$split_buffers buffers split new nets over the fanout limit"

# Every new net has one driver
dict for {name net} $new_nets {
    if {[driver_of $net] eq "NULL"} {
        error "eco: new net [$net getName] has no driver"
    }
}

#------------------------------------------------------------------------------
# Sweep
#------------------------------------------------------------------------------

# Gates whose outputs reach nothing now go, and the diodes on their nets
# with them, until none is left. Only nets that lost a load are looked at,
# so cells that release 1.0 left unloaded stay.
set swept {}
set diodes_swept 0
while 1 {
    set dead {}
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [load_count $net]} continue
        set driver [driver_of $net]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [string match sg13g2_*lgcp* [$master getName]]} continue
        set used 0
        foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [load_count [$other getNet]]} {
                set used 1
            }
        }
        if {!$used} {
            lappend dead $inst $net
        }
    }
    if {![llength $dead]} break
    foreach {inst net} $dead {
        if {[$block findInst [$inst getName]] eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[is_diode $iterm]} {
                odb::dbInst_destroy [$iterm getInst]
                incr diodes_swept
            }
        }
        foreach other [$inst getITerms] {
            if {[$other isInputSignal]} {
                touch [$other getNet]
            }
        }
        dict unset touched [$net getName]
        lappend swept "[$inst getName] [[$inst getMaster] getName]"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}
note "[llength $swept] dead cells swept, with $diodes_swept antenna diodes"
foreach item $swept {
    puts $report "swept $item"
}

#------------------------------------------------------------------------------
# Placement
#------------------------------------------------------------------------------

# Only the new cells move: every cell of release 1.0 is locked while they
# are legalized, and gets its own status back afterwards.
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        $inst setPlacementStatus [lindex [dict get $start_cells [$inst getName]] 0]
    }
}
set moved 0
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} continue
    lassign [dict get $start_cells [$inst getName]] status x y
    if {[list $x $y] ne [$inst getLocation]} {
        incr moved
    }
}
note "$moved cells of release 1.0 moved"
if {$moved} {
    error "eco: legalizing moved cells of release 1.0"
}

#------------------------------------------------------------------------------
# Scan
#------------------------------------------------------------------------------

# The chains of each group are traced from their scan inputs through the
# scan data pins, joined in order, and the new flops of each clock branch go
# in after the nearest flop of that branch. The joined order is then cut into
# chains of equal length, the first ones longer by one where needed.
proc scan_source {net} {
    # The flop or port behind a scan data net, through buffers and delay cells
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
            return [list flop $inst]
        }
        set input [lindex [lmap i [$inst getITerms] { expr {[$i isInputSignal] ? $i : [continue]} }] 0]
        set net [$input getNet]
    }
}

# The scan output's own path, back from the port through cells whose input
# nets feed nothing else: the input at its far end, and whether the shared
# part before it inverts the flop's Q
proc tail_iterm {net} {
    set tail ""
    while 1 {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            error "eco: scan output path without a driver at [$net getName]"
        }
        set inst [$driver getInst]
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            return [list $tail 0]
        }
        set input [expr {[$inst findITerm A] ne "NULL" ? [$inst findITerm A] : [lindex [lmap i [$inst getITerms] { expr {[$i isInputSignal] ? $i : [continue]} }] 0]}]
        set tail $input
        set net [$input getNet]
        if {[load_count $net] > 1} break
    }
    # Parity of the shared part, from the flop to the cut
    set parity 0
    while 1 {
        set driver [driver_of $net]
        set inst [$driver getInst]
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} break
        if {[is_inverter $inst]} {
            set parity [expr {1 - $parity}]
        } elseif {![is_buffer $inst]} {
            error "eco: scan output path passes [$inst getName]"
        }
        set net [[$inst findITerm A] getNet]
    }
    return [list $tail $parity]
}

proc clock_branch {inst} {
    global block scan_chains branch_cache
    if {[dict exists $branch_cache $inst]} {
        return [dict get $branch_cache $inst]
    }
    dict set branch_cache $inst [trace_branch $inst]
    return [dict get $branch_cache $inst]
}

proc trace_branch {inst} {
    global block scan_chains
    set net [[$inst findITerm CLK] getNet]
    for {set step 0} {$step < 64} {incr step} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set source [$driver getInst]
        foreach {branch mux bits} $scan_chains {
            if {[$source getName] eq $mux} {
                return $branch
            }
        }
        set input [expr {[string match sg13g2_*lgcp* [[$source getMaster] getName]] ? [$source findITerm CLK] : [lindex [lmap i [$source getITerms] { expr {[$i isInputSignal] ? $i : [continue]} }] 0]}]
        set net [$input getNet]
    }
    return ""
}

set branch_cache {}
set next {}
set heads {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    if {![dict exists $start_cells [$inst getName]]} continue
    set net [[$inst findITerm SCD] getNet]
    lassign [scan_source $net] kind source
    if {$kind eq "flop"} {
        dict set next $source $inst
    } elseif {$kind eq "port"} {
        dict set heads $source [list $inst $net]
    }
}

set groups {}
foreach {branch mux bits} $scan_chains {
    if {![dict exists $groups $bits]} {
        dict set groups $bits {}
    }
    dict lappend branch_of_group $bits $branch
}
set new_flops {}
dict for {name item} $created {
    set inst [lindex $item 0]
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lappend new_flops $inst
    }
}

foreach bits [dict keys $groups] {
    # The joined order of the group's chains
    set order {}
    set head_nets {}
    foreach bit $bits {
        set port "scan_in\[$bit\]"
        if {![dict exists $heads $port]} {
            error "eco: no chain starts at $port"
        }
        lassign [dict get $heads $port] flop net
        lappend head_nets $net
        set count 0
        while 1 {
            lappend order $flop
            incr count
            if {![dict exists $next $flop]} break
            set flop [dict get $next $flop]
        }
        note "chain $bit: $count flops before the ECO"
    }

    # New flops after the nearest flop of their branch, each bank in a run
    set branches [dict get $branch_of_group $bits]
    set after {}
    foreach inst $new_flops {
        set branch [clock_branch $inst]
        if {$branch ni $branches} continue
        lassign [$inst getLocation] x y
        set best ""
        set best_distance 1e30
        foreach flop $order {
            if {[clock_branch $flop] ne $branch} continue
            lassign [$flop getLocation] fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$distance < $best_distance} {
                set best $flop
                set best_distance $distance
            }
        }
        dict lappend after $best $inst
    }
    set joined {}
    foreach flop $order {
        lappend joined $flop
        if {[dict exists $after $flop]} {
            # Nearest neighbour run from the flop it follows
            set left [dict get $after $flop]
            set here $flop
            while {[llength $left]} {
                lassign [$here getLocation] hx hy
                set best 0
                set best_distance 1e30
                for {set i 0} {$i < [llength $left]} {incr i} {
                    lassign [[lindex $left $i] getLocation] lx ly
                    set distance [expr {abs($lx - $hx) + abs($ly - $hy)}]
                    if {$distance < $best_distance} {
                        set best $i
                        set best_distance $distance
                    }
                }
                set here [lindex $left $best]
                lappend joined $here
                set left [lreplace $left $best $best]
            }
        }
    }

    # Equal chains; no chain ends on a synchronizer's first stage
    set ways [llength $bits]
    set count [llength $joined]
    set share [expr {$count / $ways}]
    set extra [expr {$count % $ways}]
    set first 0
    set index 0
    foreach bit $bits {
        set size [expr {$share + ($extra > 0 ? 1 : 0)}]
        incr extra -1
        set chain [lrange $joined $first [expr {$first + $size - 1}]]
        incr first $size
        set last [expr {[llength $chain] - 1}]
        if {[lsearch -exact [lmap pattern $sync_first_stages { string match $pattern [[lindex $chain $last] getName] }] 1] >= 0} {
            error "eco: chain $bit would end on [[lindex $chain $last] getName]"
        }

        # Scan data pins: the head keeps the old head's net, every other flop
        # takes the Q net of the one before
        set rewired 0
        set previous ""
        foreach flop $chain {
            set scd [$flop findITerm SCD]
            if {$previous eq ""} {
                set want [lindex $head_nets $index]
                set ok [expr {[$scd getNet] eq $want}]
            } else {
                set ok 0
                if {[$scd getNet] ne "NULL"} {
                    lassign [scan_source [$scd getNet]] kind source
                    set ok [expr {$kind eq "flop" && $source eq $previous}]
                }
                set want [[$previous findITerm Q] getNet]
                if {$want eq "NULL"} {
                    set want [odb::dbNet_create $block "[$previous getName]_scan"]
                    join_net [$previous findITerm Q] $want
                }
            }
            if {!$ok} {
                join_net $scd $want
                incr rewired
            }
            set previous $flop
        }

        # The scan output's buffer takes the last flop's Q
        lassign [tail_iterm [[$block findBTerm "scan_out\[$bit\]"] getNet]] tail parity
        lassign [scan_source [$tail getNet]] kind source
        if {$kind ne "flop" || $source ne $previous} {
            set want [[$previous findITerm Q] getNet]
            if {$want eq "NULL"} {
                set want [odb::dbNet_create $block "[$previous getName]_scan"]
                join_net [$previous findITerm Q] $want
            }
            # The old path inverted before the cut, so the new one does too
            if {$parity} {
                lassign [$previous getLocation] x y
                set inverter [odb::dbInst_create $block [$db findMaster sg13g2_inv_1] "eco_scan_out_$bit"]
                set inverted [odb::dbNet_create $block "eco_scan_out_${bit}_in"]
                join_net [$inverter findITerm A] $want
                join_net [$inverter findITerm Y] $inverted
                $inverter setLocation $x $y
                $inverter setPlacementStatus PLACED
                lappend added_buffers $inverter
                set want $inverted
            }
            join_net $tail $want
            incr rewired
        }
        note "chain $bit: [llength $chain] flops after the ECO, $rewired scan links rewired"
        incr index
    }
}

# Scan enables of the new flops, from the nearest flop's enable tree
set enable_root [[routed_iterm {*}$scan_enable_pin] getNet]
foreach inst $new_flops {
    lassign [$inst getLocation] x y
    attach [$inst findITerm SCE] $enable_root $x $y
}
note "[llength $new_flops] new flops swapped to scan flops and joined to the scan enable"
note "[llength $added_buffers] buffers added to trees for new loads"

# The added buffers are placed with the rest locked as before
if {[llength $added_buffers]} {
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]] || [lsearch -exact $added_buffers $inst] < 0 && [dict exists $created [regsub {^eco_} [$inst getName] {}]]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]]} {
            $inst setPlacementStatus [lindex [dict get $start_cells [$inst getName]] 0]
        } elseif {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
}

global_connect
check_placement

#------------------------------------------------------------------------------
# Incremental global route
#------------------------------------------------------------------------------

# Every net whose pins changed, and every cell that moved, is routed anew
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
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt
repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
check_antennas -report_file $build/reports/antenna_global.txt
set channel [open $build/reports/touched_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel
close $report
write_db  $build/1_edit.odb
write_def $build/1_edit.def
