#------------------------------------------------------------------------------
# open.tcl
# Libraries and settings shared by every layout stage
#------------------------------------------------------------------------------

set level    $::env(LEVEL)
set build    [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/$level"}]
set constraints [expr {[info exists ::env(CONSTRAINTS)] ? $::env(CONSTRAINTS) : "constraints/$level"}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros   {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

source flow/$level/settings.tcl

set_thread_count 4

# Technology and cells
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $sram/lef/$macro.lef
}
foreach view $block_lefs {
    read_lef $view
}

# Slow corner only: placement is judged at 1.08 V and 125 C
set slow_libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach macro $macros {
    lappend slow_libs $sram/lib/${macro}_slow_1p08V_125C.lib
}
lappend slow_libs {*}$block_libs
foreach lib $slow_libs {
    read_liberty $lib
}

# Fast corner views, for hold behind the clock tree
set fast_libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach macro $macros {
    lappend fast_libs $sram/lib/${macro}_fast_1p32V_m55C.lib
}
foreach lib $block_libs {
    lappend fast_libs [regsub {_slow\.lib$} $lib _fast.lib]
}

# Every mode at the slow and the fast corner, with the port budgets counted
# from the tree's mean arrival
proc read_scenes {} {
    global level constraints flow_modes slow_libs fast_libs
    foreach lib $fast_libs {
        read_liberty $lib
    }
    set ::clock_tree_built 1
    foreach mode $flow_modes {
        read_sdc -mode $mode $constraints/$mode.sdc
    }
    foreach mode $flow_modes {
        define_scene ${mode}_slow -mode $mode -liberty $slow_libs
        define_scene ${mode}_fast -mode $mode -liberty $fast_libs
    }
}

# Worst setup and hold slack of each scene, one line each
proc report_scenes {} {
    global flow_modes
    foreach mode $flow_modes {
        foreach corner {slow fast} {
            set scene ${mode}_$corner
            puts [format "scene %-13s setup %8.3f  tns %9.3f  hold %8.3f" $scene \
                [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] [worst_slack -min -scene $scene]]
        }
    }
}

# SRAM inputs keep a further hold margin in every repair, held by a clock
# uncertainty on their clock pins alone: the macros' hold needs grow faster
# towards the fast corner than their clock's lead does. Reports of the
# constraints as written come from sessions without it.
proc hold_sram_inputs {} {
    global sram_clock_pins sram_hold_margin
    if {![info exists sram_clock_pins]} {
        return
    }
    set pins [get_pins -quiet [lmap pattern $sram_clock_pins { string cat *u_macro/$pattern }]]
    if {[llength $pins]} {
        set_clock_uncertainty -hold [expr {0.05 + $sram_hold_margin}] $pins
    }
}

# Constant nets that repair has buffered, often as trees of buffers and
# inverters across the die, go back to tie cells beside their loads: a long
# constant wire still counts for slew at sign-off. Loads within one 20 um
# square share a tie cell, eight at most.
proc ties_to_loads {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set roots {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
        if {[string match spare_* [$inst getName]]} continue
        set net [[lindex [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0] getNet]

        # A tie cell wired straight to a port stays as it is
        if {$net ne "NULL" && ![llength [$net getBTerms]]} {
            lappend roots $inst
        }
    }
    set removed {}
    set loads {}
    foreach tie $roots {
        set high [string match sg13g2_tiehi* [[$tie getMaster] getName]]
        set output [lindex [lmap term [$tie getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0]
        set queue [list [list [$output getNet] $high]]
        while {[llength $queue]} {
            lassign [lindex $queue 0] net value
            set queue [lrange $queue 1 end]
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set inverting [string match sg13g2_inv* $master]
                set repeater [expr {[regexp {^sg13g2_(buf|inv)_} $master] && ![$inst isDoNotTouch]}]
                if {$repeater} {
                    set output [[$inst findITerm [expr {$inverting ? "Y" : "X"}]] getNet]
                }

                # A buffer that drives a port stays, as the port's buffer
                if {$repeater && $output ne "NULL" && ![llength [$output getBTerms]]} {
                    lappend queue [list $output [expr {$inverting ? !$value : $value}]]
                    lappend removed $inst
                } else {
                    lappend loads $iterm $value
                }
            }
        }
    }
    if {![llength $removed]} {
        return
    }

    # Buffers, old tie cells and their nets go. Loads held in place (the
    # top's video port registers) are freed for the change and held again.
    set held {}
    foreach {iterm value} $loads {
        set inst [$iterm getInst]
        if {[$inst isDoNotTouch]} {
            lappend held $inst
            $inst setDoNotTouch 0
        }
        $iterm disconnect
    }
    foreach inst [concat [lsort -unique $removed] $roots] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            $iterm disconnect
            if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $inst
    }

    # New tie cells by value and square
    set squares {}
    set grid [ord::microns_to_dbu 20.0]
    foreach {iterm value} $loads {
        set box [$iterm getBBox]
        dict lappend squares [list $value [expr {[$box xMin] / $grid}] [expr {[$box yMin] / $grid}]] $iterm
    }
    set count 0
    dict for {square iterms} $squares {
        set value [lindex $square 0]
        set master [$db findMaster [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
        set pin [expr {$value ? "L_HI" : "L_LO"}]
        for {set first 0} {$first < [llength $iterms]} {incr first 8} {
            set group [lrange $iterms $first [expr {$first + 7}]]
            set cell [odb::dbInst_create $block $master "constant_tie_[incr count]"]
            set net [odb::dbNet_create $block "constant_$count"]
            [$cell findITerm $pin] connect $net
            set x 0
            set y 0
            foreach iterm $group {
                $iterm connect $net
                set box [$iterm getBBox]
                incr x [$box xMin]
                incr y [$box yMin]
            }
            $cell setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
            $cell setPlacementStatus PLACED
        }
    }
    foreach inst $held {
        $inst setDoNotTouch 1
    }
    set_opt_config -keep_tie_cells 1
    detailed_placement
    puts "ties: [llength [lsort -unique $removed]] buffers on constant nets removed, [expr {[llength $loads] / 2}] loads on $count tie cells"
}
