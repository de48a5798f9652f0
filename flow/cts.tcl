#------------------------------------------------------------------------------
# cts.tcl
# Clock trees, early SRAM clock and scan enable tree
#------------------------------------------------------------------------------

source flow/open.tcl
read_db $build/7_repair.odb

# The trees are built on the modes that together run every clock the level
# has, so that branches shared by two modes are balanced in both.
foreach mode $cts_modes {
    read_sdc -mode $mode $constraints/$mode.sdc
}
foreach mode $cts_modes {
    define_scene $mode -mode $mode -liberty $slow_libs
}
source $platform/setRC.tcl
set_dont_use $dont_use
estimate_parasitics -placement

set block [ord::get_db_block]
set db    [ord::get_db]

proc dbu {value} {
    ord::microns_to_dbu $value
}

# Mean of the early and late rising arrival at pins, in ns
proc mean_arrival {pins} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        with_output_to_variable text [list report_arrival -digits 4 [get_pins $pin]]
        if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            set sum [expr {$sum + ($early + $late) / 2.0}]
            incr count
        }
    }
    expr {$count ? $sum / $count : 0.0}
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

#------------------------------------------------------------------------------
# SRAM clock pins off the register tree
#------------------------------------------------------------------------------

# The SRAMs get their own short branch from the clock port once the register
# tree stands, so that their clock can lead their neighbours' by the plan's
# margin. The tree builder has no other way to skew a sink on purpose.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    foreach pin $sram_clock_pins {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend sram_pins $iterm [$iterm getNet]
            $iterm disconnect
        }
    }
}

#------------------------------------------------------------------------------
# Register tree
#------------------------------------------------------------------------------

clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew
set_propagated_clock [all_clocks]
estimate_parasitics -placement

#------------------------------------------------------------------------------
# SRAM branch
#------------------------------------------------------------------------------

# One root buffer on the clock port's net, and one buffer beside each macro's
# clock pins. Delay cells ahead of the root then set the lead.
if {[llength $sram_pins]} {
    set macros {}
    foreach {iterm net} $sram_pins {
        dict lappend macros [[$iterm getInst] getName] $iterm
        set source $net
    }

    # Registers at each macro's pins: the loads of its read data and the
    # drivers of its address, enables and write data
    set neighbours {}
    foreach name [dict keys $macros] {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set inst [$other getInst]
                if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && [$inst findITerm CLK] ne "NULL"} {
                    lappend neighbours "[$inst getName]/CLK"
                }
            }
        }
    }
    set neighbours [lsort -unique $neighbours]
    set register_arrival [mean_arrival $neighbours]
    set target [expr {$register_arrival - $sram_clock_lead}]

    set root_net [odb::dbNet_create $block sram_clock]
    $root_net setSigType CLOCK
    set root [odb::dbInst_create $block [$db findMaster $sram_root_cell] sram_clock_root]
    [$root findITerm A] connect $source
    [$root findITerm X] connect $root_net
    set port [lindex [$source getBTerms] 0]
    if {$port ne ""} {
        set box [$port getBBox]
    } else {
        set box [[[$source getFirstOutput] getInst] getBBox]
    }
    set core [$block getCoreArea]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [dbu 10])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [dbu 10])}]
    $root setLocation $x $y
    $root setPlacementStatus PLACED

    set index 0
    dict for {name iterms} $macros {
        set macro [$block findInst $name]
        set net [odb::dbNet_create $block sram_clock_$index]
        $net setSigType CLOCK
        set buffer [odb::dbInst_create $block [$db findMaster $sram_leaf_cell] sram_clock_buffer_$index]
        [$buffer findITerm A] connect $root_net
        [$buffer findITerm X] connect $net
        set xs {}
        set ys {}
        foreach iterm $iterms {
            $iterm connect $net
            set pin [$iterm getBBox]
            lappend xs [expr {([$pin xMin] + [$pin xMax]) / 2}]
            lappend ys [expr {([$pin yMin] + [$pin yMax]) / 2}]
        }

        # Beside the pins, in the channel that the pins face
        set bbox [$macro getBBox]
        set pin_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set outward [expr {abs($pin_y - [$bbox yMax]) < abs($pin_y - [$bbox yMin]) ? 1 : -1}]
        set y [expr {$outward > 0 ? [$bbox yMax] + [dbu 6] : [$bbox yMin] - [dbu 10]}]
        $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] $y
        $buffer setPlacementStatus PLACED
        incr index
    }
    detailed_placement
    estimate_parasitics -placement

    # Delay cells ahead of the root until the SRAM pins reach the target
    set pins [lmap {iterm net} $sram_pins { pin_name $iterm }]
    set arrival [mean_arrival $pins]
    set added 0
    while {$arrival < $target - $sram_clock_tolerance && $added < 6} {
        set cell [insert_buffer -buffer_cell $sram_delay_cell -load_pins [get_pins sram_clock_root/A] \
            -buffer_name sram_clock_delay -net_name sram_clock_delay]
        set_dont_touch $cell
        detailed_placement
        estimate_parasitics -placement
        set arrival [mean_arrival $pins]
        incr added
    }
    set_dont_touch [get_cells {sram_clock_root sram_clock_buffer_*}]
    set_dont_touch [get_nets {sram_clock sram_clock_*}]
    puts [format "cts: SRAM clock %.3f ns, their registers %.3f ns, lead %.3f ns (target %.2f), %d delay cells" \
        $arrival $register_arrival [expr {$register_arrival - $arrival}] $sram_clock_lead $added]
}

# Spare flops are held from here on, like the other spares
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

#------------------------------------------------------------------------------
# Figures
#------------------------------------------------------------------------------

set scene [lindex $cts_modes 0]
report_clock_latency -scenes $scene -include_internal_latency
report_clock_skew -scenes $scene -include_internal_latency
report_worst_slack -max

write_db  $build/8_cts.odb
write_def $build/8_cts.def
