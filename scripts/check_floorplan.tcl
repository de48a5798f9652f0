#------------------------------------------------------------------------------
# check_floorplan.tcl
# Placed design against the floorplan and scan targets
#------------------------------------------------------------------------------

# Run in openroad from the project's root with LEVEL and DEF set (BLOCK_LEF and
# BLOCK_LIB at the top, RULES to run only some, SPARES_USED for the spare use
# table of a metal-only change). Prints one line a rule and exits 1 if any
# rule fails.
set level    $::env(LEVEL)
set def      $::env(DEF)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

source flow/$level/settings.tcl

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
if {[info exists ::env(BLOCK_LEF)]} {
    read_lef $::env(BLOCK_LEF)
}

# TOP_FINAL stands for the top's final folder, so that another top's routed
# layout is checked by the same make target
if {$level eq "dre_top" && [info exists ::env(TOP_FINAL)] && [file dirname $def] eq "build/dre_top/final"} {
    set def [file join $::env(TOP_FINAL) [file tail $def]]
}
read_def $def

set block [ord::get_db_block]
set failed 0

# Spares that a metal-only change uses are design cells from then on
set used_spares {}
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
    if {[catch {open $::env(SPARES_USED)} channel]} {
        puts "check_floorplan: FAIL, $channel"
        exit 1
    }
    foreach line [split [read $channel] \n] {
        if {![string match spare_* $line]} continue
        if {![regexp {^(spare_[0-9]{2}_[a-z0-9]+_[0-9]+)\s} $line - name] || [$block findInst $name] eq "NULL"} {
            puts "check_floorplan: FAIL, $::env(SPARES_USED) names a spare that $def lacks: [string range $line 0 40]"
            exit 1
        }
        dict set used_spares $name 1
    }
    close $channel
    if {![dict size $used_spares]} {
        puts "check_floorplan: FAIL, no used spare in $::env(SPARES_USED)"
        exit 1
    }
}

proc unused_spare {inst} {
    set name [$inst getName]
    expr {[string match spare_* $name] && ![dict exists $::used_spares $name]}
}

proc rule {name passed detail} {
    if {[info exists ::env(RULES)] && $name ni $::env(RULES)} {
        return
    }
    puts [format "%-5s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    if {!$passed} {
        incr ::failed
    }
}

proc microns {value} {
    ord::dbu_to_microns $value
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

#------------------------------------------------------------------------------
# Size and utilization
#------------------------------------------------------------------------------

# Spare cells (spare_*) count in the utilization but not in the hold share,
# unless a change uses them
set cell_area 0.0
set macro_area 0.0
set unplaced 0
set macros {}
set cells {}
set hold_area 0.0
set design_area 0.0
set spare_delays 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_fill* [$master getName]]} continue
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set spare [unused_spare $inst]
    if {[string match sg13g2_dly* [$master getName]] || [string match hold* [$inst getName]]} {
        if {$spare} {
            incr spare_delays
        } else {
            set hold_area [expr {$hold_area + $area}]
        }
    }
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {!$spare} {
            set design_area [expr {$design_area + $area}]
        }
        lappend cells $inst
    }
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
# The top counts its own cells against the core left free by the partitions
if {$core_area <= $macro_area} {
    set utilization 0.0
    set basis "of a core that has no rows"
} elseif {[info exists utilization_basis] && $utilization_basis eq "free"} {
    set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
    set basis "of the core outside the partitions"
} else {
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    set basis "of the core"
}
lassign $utilization_goal low high
rule utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.1f %% %s (goal %s to %s %%)" $utilization $basis $low $high]
rule placed [expr {$unplaced == 0}] "$unplaced instances unplaced"

# Hold and delay cells, against a tenth of the cell area, both without unused
# spares
set hold_share [expr {$design_area > 0 ? 100.0 * $hold_area / $design_area : 0.0}]
set used_note [expr {[dict size $used_spares] ? ", [dict size $used_spares] used spares counted as design cells" : ""}]
rule hold-buffers [expr {$hold_share <= 10.0}] \
    [format "%.0f um2 of hold and delay cells, %.2f %% of %.0f um2 of cells (at most 10 %%); %d spare delay cells and %.0f um2 of spares left out%s" \
        $hold_area $hold_share $design_area $spare_delays [expr {$cell_area - $design_area}] $used_note]

set aspect [expr {double([$die dy]) / [$die dx]}]
lassign $aspect_goal low high
rule aspect [expr {$aspect >= $low && $aspect <= $high}] \
    [format "die %.2f x %.2f um, height over width %.3f (goal %s to %s)" [microns [$die dx]] [microns [$die dy]] $aspect $low $high]

#------------------------------------------------------------------------------
# Macros
#------------------------------------------------------------------------------

set wrong {}
foreach inst $macros {
    if {[$inst getOrient] ni $macro_orientations} {
        lappend wrong "[$inst getName] [$inst getOrient]"
    }
}
rule orientation [expr {![llength $wrong]}] "[llength $macros] macros in $macro_orientations; wrong: $wrong"

# Keep-outs: no cell within the halo of a macro's side or of its top and bottom
lassign $macro_halo halo_x halo_y
set intruders {}
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[microns [$box xMin]] - $halo_x}]
    set x1 [expr {[microns [$box xMax]] + $halo_x}]
    set y0 [expr {[microns [$box yMin]] - $halo_y}]
    set y1 [expr {[microns [$box yMax]] + $halo_y}]
    foreach cell $cells {
        set other [$cell getBBox]
        if {[microns [$other xMax]] > $x0 && [microns [$other xMin]] < $x1 &&
            [microns [$other yMax]] > $y0 && [microns [$other yMin]] < $y1} {
            lappend intruders [$cell getName]
        }
    }
}
rule keep-out [expr {![llength $intruders]}] \
    "[llength $intruders] cells within $halo_x um beside or $halo_y um above or below a macro [lrange $intruders 0 4]"

# Channels: macros that face each other stand at most channel_limit apart
if {[info exists channel_limit]} {
    set wide {}
    foreach inst $macros {
        foreach other $macros {
            set a [$inst getBBox]
            set b [$other getBBox]
            if {[$a yMax] <= [$b yMin] && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]} {
                set gap [microns [expr {[$b yMin] - [$a yMax]}]]
                if {$gap > $channel_limit} {
                    lappend wide "[$inst getName]-[$other getName] $gap"
                }
            }
        }
    }
    rule channels [expr {![llength $wide]}] "facing partitions at most $channel_limit um apart; wider: $wide"
}

#------------------------------------------------------------------------------
# Pins
#------------------------------------------------------------------------------

# Each port lies on its group's edge, within the group's stretch
set misplaced {}
set dx [microns [$die xMax]]
set dy [microns [$die yMax]]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set group ""
    foreach {patterns edge low high} $pin_groups {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set group [list $edge $low $high]
                break
            }
        }
        if {$group ne ""} break
    }
    set box [$bterm getBBox]
    set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2.0}]
    set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2.0}]
    if {$group eq ""} {
        lappend misplaced "$name (no group)"
        continue
    }
    lassign $group edge low high
    set along [dict get {left y right y top x bottom x} $edge]
    set place [expr {$along eq "y" ? $y : $x}]
    set on_edge [dict get [list left [expr {$x < 1.0}] right [expr {$x > $dx - 1.0}] \
        bottom [expr {$y < 1.0}] top [expr {$y > $dy - 1.0}]] $edge]
    if {!$on_edge || $place < $low || $place > $high} {
        lappend misplaced [format "%s at (%.1f %.1f), not on %s %s-%s" $name $x $y $edge $low $high]
    }
}
rule pins [expr {![llength $misplaced]}] "[llength [$block getBTerms]] ports; misplaced: [lrange $misplaced 0 4]"

# The video pins keep the neighbouring pipe's order from west to east
if {[info exists video_order]} {
    set places {}
    foreach name $video_order {
        set box [[$block findBTerm $name] getBBox]
        lappend places [list [$box xMin] $name]
    }
    set found [lmap place [lsort -integer -index 0 $places] { lindex $place 1 }]
    set first [lsearch -exact -not [lmap a $found b $video_order { expr {$a eq $b} }] 1]
    rule pin-order [expr {$found eq $video_order}] \
        "[llength $video_order] video pins west to east; first out of order: [lindex $found $first]"
}

# Video port registers stand in the south strip above their pins
if {[info exists video_order]} {
    set far {}
    foreach name $video_order {
        set term [$block findBTerm $name]
        set pin_x [microns [expr {([[$term getBBox] xMin] + [[$term getBBox] xMax]) / 2}]]
        foreach iterm [[$term getNet] getITerms] {
            set box [[$iterm getInst] getBBox]
            set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            if {abs($x - $pin_x) > $register_reach || [microns [$box yMax]] > $video_strip} {
                lappend far "$name [[$iterm getInst] getName]"
            }
        }
    }
    rule port-registers [expr {![llength $far]}] \
        "video pins' loads within $register_reach um across and in the $video_strip um strip; not: [lrange $far 0 2]"
}

#------------------------------------------------------------------------------
# Layers
#------------------------------------------------------------------------------

# Signals from the flow's routing layers only, and power alone above them
lassign [split $signal_layers -] lowest highest
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $highest] getRoutingLevel]
set above {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend above [$bterm getName]
            }
        }
    }
}
rule layers [expr {$highest eq $layer_limit && ![llength $above]}] \
    "signal layers $signal_layers (limit $layer_limit); signal pins above it: [lrange $above 0 4]"

# Pin straps: each rail's full-height straps mirror onto themselves, so that
# copies placed at R0 and MY meet the same straps above
if {[info exists strap_layer]} {
    set layer [$tech findLayer $strap_layer]
    set asymmetric {}
    foreach rail {VDD VSS} {
        set centres {}
        set net [$block findNet $rail]
        if {$net eq "NULL"} {
            lappend asymmetric $rail
            continue
        }
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box getTechLayer] eq $layer && [$box getDY] > 0.9 * [$die dy]} {
                    lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
                }
            }
        }
        set mirrored [lmap x $centres { expr {[$die xMax] - $x} }]
        if {[lsort -integer $centres] ne [lsort -integer $mirrored] || ![llength $centres]} {
            lappend asymmetric $rail
        }
    }
    rule straps [expr {![llength $asymmetric]}] "$strap_layer pin straps mirror about the centre line; not: $asymmetric"
}

#------------------------------------------------------------------------------
# Scan
#------------------------------------------------------------------------------

# Every flop is a scan flop whose enable comes from the scan enable net
# through buffers or pairs of inverters alone. Chains are held to their limit
# once they are stitched.

# The net behind buffers and inverters, and how many inverters lie between
proc source_net {net} {
    set inversions 0
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        set kind [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
        if {[string match sg13g2_inv_* $kind]} {
            incr inversions
        } elseif {![string match sg13g2_buf_* $kind]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    list $net $inversions
}

if {[info exists scan_enable_pin]} {
    lassign $scan_enable_pin inst pin
    set scan_enable [lindex [source_net [[[$block findInst $inst] findITerm $pin] getNet]] 0]
} else {
    set scan_enable [$block findNet $scan_enable_net]
}

# Unused spares stay out of scan, with their scan pins tied and their outputs
# open. Any other hook-up puts a spare in a chain or on the enable. A used
# spare register is a design flop and must be in a chain.
proc tied {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 1
    }
    set driver [$net getFirstOutput]
    expr {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}
}

set spare_flops 0
set chained {}
set used_registers {}
foreach inst $cells {
    set master [$inst getMaster]
    if {![string match spare_* [$inst getName]]} continue
    if {![unused_spare $inst]} {
        if {[string match sg13g2_*df* [$master getName]]} {
            lappend used_registers [$inst getName]
        }
        continue
    }
    if {[string match sg13g2_*df* [$master getName]]} {
        incr spare_flops
    }
    foreach pin {SCD SCE} {
        if {[$master findMTerm $pin] ne "NULL" && ![tied [$inst findITerm $pin]]} {
            lappend chained [$inst getName]/$pin
        }
    }
    if {[$master findMTerm Q] ne "NULL"} {
        set net [[$inst findITerm Q] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend chained [$inst getName]/Q
        }
    }
}

proc spare_note {} {
    set note ""
    if {[llength $::chained]} {
        append note "; spares in chains: [lrange $::chained 0 4]"
    } elseif {$::spare_flops} {
        append note "; $::spare_flops spare flops, none in a chain"
    }
    if {[llength $::unchained]} {
        append note "; used spare registers in no chain: [lrange $::unchained 0 4]"
    } elseif {[llength $::used_registers]} {
        append note "; [llength $::used_registers] used spare registers, each in a chain"
    }
    return $note
}

set plain {}
set loose {}
set stitched 0
set flops {}
foreach inst $cells {
    set master [$inst getMaster]
    if {![string match sg13g2_*df* [$master getName]]} continue
    if {[unused_spare $inst]} continue
    if {[lsearch -exact [lmap pattern $scan_exclude { string match $pattern [$inst getName] }] 1] >= 0} continue
    if {![string match sg13g2_sdf* [$master getName]]} {
        lappend plain [$inst getName]
        continue
    }
    lappend flops $inst
    lassign [source_net [[$inst findITerm SCE] getNet]] enable inversions
    if {$enable ne $scan_enable || $inversions % 2} {
        lappend loose [$inst getName]
    }
    set data [[$inst findITerm SCD] getNet]
    if {$data ne "NULL" && [$data getName] ne "scan_hold"} {
        incr stitched
    }
}
set spares_out [expr {$spare_flops ? "; $spare_flops spare flops left out" : ""}]
rule scan-flops [expr {[llength $flops] && ![llength $plain] && ![llength $loose]}] \
    "[llength $flops] scan flops; plain: [lrange $plain 0 4]; enable elsewhere: [lrange $loose 0 4]$spares_out"

set unchained $used_registers
if {$stitched == 0} {
    rule scan-chains [expr {![llength $chained] && ![llength $unchained]}] "not stitched yet, so no chain to measure[spare_note]"
} else {
    set reached {}
    set longest 0
    set lengths {}
    foreach bterm [$block getBTerms] {
        if {![string match scan_in* [$bterm getName]]} continue
        set net [$bterm getNet]
        set length 0
        while {$net ne "NULL"} {
            set next "NULL"
            set queue [list $net]
            while {[llength $queue] && $next eq "NULL"} {
                set net [lindex $queue 0]
                set queue [lrange $queue 1 end]
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    set master [[$inst getMaster] getName]
                    if {[[$iterm getMTerm] getName] eq "SCD"} {
                        if {[unused_spare $inst]} {
                            lappend chained [$inst getName]
                        } elseif {[string match spare_* [$inst getName]]} {
                            lappend reached [$inst getName]
                        }
                        incr length
                        set next [[$inst findITerm Q] getNet]
                        break
                    }
                    # Repair puts buffers and inverter pairs into long links
                    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
                        foreach term [$inst getITerms] {
                            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                                lappend queue [$term getNet]
                            }
                        }
                    }
                }
            }
            set net $next
        }
        set longest [expr {max($longest, $length)}]
        regexp {\[(\d+)\]} [$bterm getName] - bit
        dict set lengths $bit $length
    }
    set unchained {}
    foreach name $used_registers {
        if {$name ni $reached} {
            lappend unchained $name
        }
    }
    rule scan-chains [expr {$longest <= $scan_chain_max && ![llength $chained] && ![llength $unchained]}] \
        "$stitched flops stitched, longest chain $longest (limit $scan_chain_max)[spare_note]"

    # The level's own chains form one scan group, so they differ by one flop
    # at most; chains into a partition count there.
    set counts [lsearch -all -inline -not -exact [lmap {bit length} $lengths { set length }] 0]
    set spread [expr {[llength $counts] ? [tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] : 0}]
    rule scan-balance [expr {[llength $counts] && $spread <= 1}] "[llength $counts] chains of [join [lsort -integer -unique $counts] {, }] flops (spread at most 1)"
}

puts "check_floorplan $level: $failed rules failed"
exit [expr {$failed > 0}]
