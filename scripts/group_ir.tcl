#------------------------------------------------------------------------------
# group_ir.tcl
# Static IR drop of one scan group or BIST case
#------------------------------------------------------------------------------

# Run in openroad from the project's root with LEVEL, CASE and OUT set (DEF,
# SPEF and, at the top, BLOCK_LEF, BLOCK_LIB and LOADS may replace the
# defaults, and STRIPE_FINAL and TOP_FINAL the levels' final folders). At the
# top SPARES_USED names the spare use table of a metal-only change. Prints RESULT, LOAD and NET
# lines for scripts/group_ir.py and exits 1 on any error. MODEL=block,
# FEED=centre and IDLE=none give comparison figures that the report does not
# judge.
set level    $::env(LEVEL)
set case     $::env(CASE)
set out      $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros   {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set final    build/$level/final
if {$level eq "dre_top" && [info exists ::env(TOP_FINAL)]} {
    set final $::env(TOP_FINAL)
} elseif {$level eq "dre_stripe" && [info exists ::env(STRIPE_FINAL)]} {
    set final $::env(STRIPE_FINAL)
}
set def      [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$final/$level.def"}]
set spef     [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$final/$level.spef"}]
set supply   1.2

set_thread_count 1
file mkdir $out

proc fail {message} {
    puts "RESULT FAIL $message"
    exit 1
}

#------------------------------------------------------------------------------
# Libraries and layout
#------------------------------------------------------------------------------

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro $macros {
    read_lef $sram/lef/$macro.lef
    read_liberty $sram/lib/${macro}_typ_1p20V_25C.lib
}
if {$level eq "dre_top"} {
    read_lef $::env(BLOCK_LEF)
    read_liberty $::env(BLOCK_LIB)
}
foreach file [list $def $spef] {
    if {![file readable $file]} {
        fail "missing input $file"
    }
}
read_def $def
read_spef $spef

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Spares that a change uses are design cells and switch as such
set used_spares {}
if {$level eq "dre_top" && [info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
    if {[catch {open $::env(SPARES_USED)} channel]} {
        fail "cannot read $::env(SPARES_USED)"
    }
    foreach line [split [read $channel] \n] {
        if {[regexp {^(spare_[0-9]{2}_[a-z0-9]+_[0-9]+)\s} $line - name]} {
            lappend used_spares $name
        }
    }
    close $channel
    if {![llength $used_spares]} {
        fail "no used spare in $::env(SPARES_USED)"
    }
}
proc unused_spare {name} {
    expr {[string match spare_* $name] && $name ni $::used_spares}
}

#------------------------------------------------------------------------------
# Case table
#------------------------------------------------------------------------------

# Per level and case: clock periods in ns by port, test_mode, scan_en, the
# registers that toggle (a pattern on instance names), the scan ports that
# toggle and the SRAM state. Scan cases count one group's energy of one edge
# within its 10 ns slot, so the group's clock is given a 10 ns period. BIST
# runs on the pixel clock of the grade (PIX_PERIOD).
set pix_period [expr {[info exists ::env(PIX_PERIOD)] && $::env(PIX_PERIOD) ne "" ? $::env(PIX_PERIOD) : 7.005}]
set cases [list \
    dre_stripe shift    {clk 10.0}                      1 1 {.*}              {scan_in\[.*}   gated \
    dre_stripe capture  {clk 10.0}                      1 0 {.*}              {}              access \
    dre_stripe bist     [list clk $pix_period]          0 0 {bist|collar}     {bist_.*}       march \
    dre_stripe idle     [list clk $pix_period]          0 0 {^$}              {}              off \
]
for {set group 0} {$group < 5} {incr group} {
    if {$group < 4} {
        set toggling {u_testclk\.ring}
        set ports [format {scan_in\[(%d|%d|%d|%d)\]} [expr {4 * $group}] [expr {4 * $group + 1}] \
            [expr {4 * $group + 2}] [expr {4 * $group + 3}]]
    } else {
        set toggling {.*}
        set ports {scan_in\[(16|17|18|19)\]}
    }
    lappend cases dre_top shift$group   {test_clk 10.0} 1 1 $toggling $ports none
    lappend cases dre_top capture$group {test_clk 10.0} 1 0 $toggling {}     none
}
for {set stripe 0} {$stripe < 4} {incr stripe} {
    lappend cases dre_top bist$stripe [list pix_clk $pix_period hclk 10.0] 0 0 {u_mbist\.} {} none
}

set found 0
foreach {case_level case_name clocks test_mode scan_en toggling toggling_ports srams} $cases {
    if {$case_level eq $level && $case_name eq $case} {
        set found 1
        break
    }
}
if {!$found} {
    fail "no case $case at $level"
}

#------------------------------------------------------------------------------
# Clocks and static inputs
#------------------------------------------------------------------------------

foreach {port period} $clocks {
    create_clock -name $port -period $period [get_ports $port]
}
set period [lindex $clocks 1]

# Densities are transitions per ns: 0.5 per cycle of the case's clock
set toggle [expr {0.5 / $period}]

set_case_analysis $test_mode [get_ports test_mode]
set_case_analysis $scan_en [get_ports scan_en]
set_power_activity -input -density 0 -duty 0.5
set_power_activity -input_ports test_mode -density 0 -duty $test_mode
set_power_activity -input_ports scan_en -density 0 -duty $scan_en
foreach port [get_ports -quiet *] {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input" && [regexp "^($toggling_ports)\$" $name] && $toggling_ports ne ""} {
        set_power_activity -input_ports $port -density $toggle -duty 0.5
    }
}

#------------------------------------------------------------------------------
# Registers
#------------------------------------------------------------------------------

# Unused spare flops are held in reset with their clock tied, so they never
# toggle
set quiet_pins {}
set toggling_pins {}
foreach pin [all_registers -output_pins] {
    set inst [get_full_name [get_cells -of_objects $pin]]
    if {[regexp -- $toggling $inst] && ![unused_spare $inst]} {
        lappend toggling_pins $pin
    } else {
        lappend quiet_pins $pin
    }
}

# Registers that capture SRAM read data toggle with it in BIST and capture
proc read_registers {} {
    set registers [dict create]
    foreach cell [all_registers -cells] {
        dict set registers [get_full_name $cell] 1
    }
    set found {}
    set frontier [get_pins -quiet *u_macro/*_DOUT*]
    for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
        set next {}
        foreach pin $frontier {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} continue
            foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
                set cell [get_cells -of_objects $load]
                set name [get_full_name $cell]
                if {[dict exists $registers $name]} {
                    lappend found $name
                } elseif {![string match *u_macro $name]} {
                    lappend next {*}[get_pins -quiet -of_objects $cell -filter "direction==output"]
                }
            }
        }
        set frontier $next
    }
    return [lsort -unique $found]
}
if {$srams in {access march}} {
    set read_names [read_registers]
    set still {}
    foreach pin $quiet_pins {
        if {[get_full_name [get_cells -of_objects $pin]] in $read_names} {
            lappend toggling_pins $pin
        } else {
            lappend still $pin
        }
    }
    set quiet_pins $still
    puts "NOTE [llength $read_names] registers capture SRAM read data"
}
if {[llength $quiet_pins]} {
    set_power_activity -pins $quiet_pins -density 0 -duty 0.5
}
if {[llength $toggling_pins]} {
    set_power_activity -pins $toggling_pins -density $toggle -duty 0.5
}
puts "NOTE [llength $toggling_pins] register outputs toggle, [llength $quiet_pins] hold, [llength $used_spares] spares used"

#------------------------------------------------------------------------------
# Clock gates
#------------------------------------------------------------------------------

# In the scan cases every gate is taken as open, so the whole tree of the
# running clock switches. At the top the test clock ring opens only the
# slot's own gate. During BIST the window's and the curve's gates stay shut,
# since the distributor is disarmed for the whole run, so no pixel step, knot
# write or bank copy enables them, and scan_en is 0.
set marching [expr {[string match bist* $case] || $case eq "idle"}]
foreach pin [get_pins -quiet */GATE] {
    if {[unused_spare [get_full_name [get_cells -of_objects $pin]]]} continue
    set duty [expr {!$marching}]
    if {[regexp {u_testclk\.g_group\[([0-9])\]} [get_full_name $pin] -> gate]} {
        set slot [expr {[regexp {[0-9]$} $case] ? [string index $case end] : -1}]
        set duty [expr {[string match bist* $case] ? 0 : ($gate == $slot)}]
    }
    set_power_activity -pins $pin -density 0 -duty $duty
}

#------------------------------------------------------------------------------
# SRAMs
#------------------------------------------------------------------------------

# A tied pin keeps its tie. In shift the enables follow scan_en through
# the logic. Capture takes every macro's worst access on its
# functional ports in the one edge of the slot. BIST writes all five macros
# every cycle, the march's costliest operation, held for a whole up(w0).
proc tied {pin} {
    set net [get_nets -quiet -of_objects $pin]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        if {[string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]} {
            return 1
        }
    }
    return 0
}
proc hold_pin {pin duty} {
    if {$pin ne "" && ![tied $pin]} {
        set_power_activity -pins $pin -density 0 -duty $duty
    }
}
set functional {A_MEN A_WEN A_REN B_MEN B_WEN B_REN}
set testing    {A_BIST_EN A_BIST_MEN A_BIST_WEN A_BIST_REN B_BIST_EN B_BIST_MEN B_BIST_WEN B_BIST_REN}
foreach macro [get_cells -quiet *u_macro] {
    set two_port [string match *2P* [get_property $macro ref_name]]
    foreach port [concat $functional $testing] {
        set pin [get_pins -quiet [get_full_name $macro]/$port]
        switch $srams {
            access {
                hold_pin $pin [expr {$port in $functional}]
            }
            march {
                set on [expr {$port in {A_BIST_EN B_BIST_EN}}]
                if {$two_port} {
                    set on [expr {$on || $port in {B_BIST_MEN B_BIST_WEN}}]
                } else {
                    set on [expr {$on || $port in {A_BIST_MEN A_BIST_WEN}}]
                }
                hold_pin $pin $on
            }
            off {
                hold_pin $pin 0
            }
        }
    }
    set outputs [get_pins -quiet [get_full_name $macro]/*_DOUT*]
    if {[llength $outputs]} {
        set density [expr {$srams in {access march} ? $toggle : 0}]
        set_power_activity -pins $outputs -density $density -duty 0.5
    }
}

# Partition outputs at the top: the slot's scan outputs toggle, the rest hold
foreach pin [get_pins -quiet u_stripe*/*] {
    if {[get_property $pin direction] ne "output"} continue
    set density 0
    if {[regexp {^u_stripe([0-9])/scan_out} [get_full_name $pin] -> stripe] && $case in [list shift$stripe capture$stripe]} {
        set density $toggle
    }
    set_power_activity -pins $pin -density $density -duty 0.5
}

#------------------------------------------------------------------------------
# Power
#------------------------------------------------------------------------------

report_power
set scene [sta::cmd_scene]
set total 0.0
set powers {}
foreach cell [get_cells *] {
    set power [lindex [sta::instance_power $cell $scene] 3]
    set total [expr {$total + $power}]
    if {$power > 0} {
        lappend powers [sta::sta_to_db_inst $cell] $power
    }
}
foreach macro [get_cells -quiet *u_macro] {
    puts [format "NOTE macro %s %.3f mW" [get_full_name $macro] \
        [expr {1e3 * [lindex [sta::instance_power $macro $scene] 3]}]]
}
puts [format "NOTE cells %.3f mW" [expr {1e3 * $total}]]

#------------------------------------------------------------------------------
# Pin straps
#------------------------------------------------------------------------------

# Full-height shapes of a rail's pins, west to east, as {x0 y0 x1 y1} in DBU
proc straps {boxes height} {
    set found {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$y1 - $y0 >= $height / 2} {
            lappend found $box
        }
    }
    return [lsort -integer -index 0 $found]
}

# Segments along a strap of this height, about 40 um each
proc segment_count {height} {
    global dbu
    return [expr {max(1, round($height / (40.0 * $dbu)))}]
}

#------------------------------------------------------------------------------
# Partition loads for the top
#------------------------------------------------------------------------------

# Each cell's power goes to the straps that its box spans, or the nearest
# one, and to the segments along them by overlap. The top draws it there.
if {$level eq "dre_stripe"} {
    set die_height [[$block getDieArea] dy]
    set loads [open $out/loads.txt w]
    foreach net_name {VDD VSS} {
        set boxes {}
        foreach bterm [[$block findNet $net_name] getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[[$box getTechLayer] getName] eq "TopMetal1"} {
                        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
            }
        }
        set rail [straps $boxes $die_height]
        if {![llength $rail]} {
            fail "no TopMetal1 pin straps on $net_name"
        }
        set y0 [lindex $rail 0 1]
        set length [expr {[lindex $rail 0 3] - $y0}]
        set count [segment_count $length]
        set step [expr {double($length) / $count}]
        set share [dict create]
        foreach {inst power} $powers {
            set box [$inst getBBox]
            set spanned {}
            set nearest -1
            set best 1e30
            for {set s 0} {$s < [llength $rail]} {incr s} {
                lassign [lindex $rail $s] sx0 sy0 sx1 sy1
                set centre [expr {($sx0 + $sx1) / 2.0}]
                if {$centre >= [$box xMin] && $centre <= [$box xMax]} {
                    lappend spanned $s
                }
                set distance [expr {abs($centre - ([$box xMin] + [$box xMax]) / 2.0)}]
                if {$distance < $best} {
                    set best $distance
                    set nearest $s
                }
            }
            if {![llength $spanned]} {
                set spanned [list $nearest]
            }
            set low [expr {max(0.0, ([$box yMin] - $y0) / $step)}]
            set high [expr {min(double($count), ([$box yMax] - $y0) / $step)}]
            if {$high <= $low} {
                set high [expr {min(double($count), $low + 1e-6)}]
                set low [expr {max(0.0, $high - 1e-6)}]
            }
            for {set i [expr {int($low)}]} {$i < $count && $i < $high} {incr i} {
                set part [expr {(min($high, $i + 1.0) - max($low, double($i))) / ($high - $low)}]
                foreach s $spanned {
                    set previous [expr {[dict exists $share "$s $i"] ? [dict get $share "$s $i"] : 0.0}]
                    dict set share "$s $i" [expr {$previous + $power * $part / [llength $spanned]}]
                }
            }
        }
        puts $loads "rail $net_name [llength $rail] $count"
        dict for {key power} $share {
            puts $loads "load $net_name $key $power"
        }
    }
    close $loads
}

#------------------------------------------------------------------------------
# Partitions as loads on their straps
#------------------------------------------------------------------------------

# Each partition's supply pins are replaced by segments of its pin straps,
# one instance each, so that no pin joins a partition's straps at zero
# resistance and each segment draws the partition's current of its own area.
set loaded 0.0
set model [expr {[info exists ::env(MODEL)] ? $::env(MODEL) : "segments"}]
if {$level eq "dre_top"} {
    set stripe [expr {[string match bist* $case] ? [string index $case end] : \
        ([regexp {[0-3]$} $case] ? [string index $case end] : -1)}]
    set master [[ord::get_db] findMaster dre_stripe]
    set height [$master getHeight]
    set width  [$master getWidth]
    set rails [dict create]
    foreach net_name {VDD VSS} {
        set boxes {}
        foreach mpin [[$master findMTerm $net_name] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] eq "TopMetal1"} {
                    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        dict set rails $net_name [straps $boxes $height]
    }

    # Loads of a partition case, by rail, strap and segment
    proc read_loads {file} {
        set table [dict create]
        set channel [open $file]
        while {[gets $channel line] >= 0} {
            switch [lindex $line 0] {
                rail {dict set table rail [lindex $line 1] [lrange $line 2 3]}
                load {dict set table load [lindex $line 1] "[lindex $line 2] [lindex $line 3]" [lindex $line 4]}
                default {fail "unparsed line in $file: $line"}
            }
        }
        close $channel
        return $table
    }
    set loads_dir $::env(LOADS)
    foreach stripe_case {shift capture bist idle} {
        set file $loads_dir/$stripe_case/loads.txt
        if {[file readable $file]} {
            set partition_loads($stripe_case) [read_loads $file]
        }
    }

    # Segment masters by length and rail
    set lef_file $out/segments.lef
    set lef [open $lef_file w]
    puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
    set masters [dict create]
    foreach net_name {VDD VSS} {
        set rail [dict get $rails $net_name]
        lassign [lindex $rail 0] x0 y0 x1 y1
        set count [segment_count [expr {$y1 - $y0}]]
        for {set i 0} {$i < $count} {incr i} {
            set low  [expr {$y0 + ($y1 - $y0) * $i / $count}]
            set high [expr {$y0 + ($y1 - $y0) * ($i + 1) / $count}]
            set key "$net_name [expr {$x1 - $x0}] [expr {$high - $low}]"
            if {[dict exists $masters $key]} continue
            set name ir_segment_[dict size $masters]
            dict set masters $key $name
            set w [expr {double($x1 - $x0) / $dbu}]
            set h [expr {double($high - $low) / $dbu}]
            set use [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
            puts $lef "MACRO $name\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $w BY $h ;"
            puts $lef "  PIN $net_name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER TopMetal1 ;"
            puts $lef "        RECT 0 0 $w $h ;\n    END\n  END $net_name\nEND $name\n"
        }
    }
    puts $lef "END LIBRARY"
    close $lef
    read_lef $lef_file

    # Segments of every partition; only the slot's or BIST's partitions draw
    set segments 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "dre_stripe"} continue
        set name [$inst getName]
        regexp {([0-9]+)$} $name -> index
        set orient [$inst getOrient]
        set origin [[$inst getBBox] xMin]
        set base   [[$inst getBBox] yMin]
        if {[string match shift* $case] && $index == $stripe} {
            set source shift
        } elseif {[string match capture* $case] && $index == $stripe} {
            set source capture
        } elseif {[string match bist* $case]} {
            set source [expr {$index == $stripe ? "bist" : "idle"}]
            if {$source eq "idle" && [info exists ::env(IDLE)] && $::env(IDLE) eq "none"} {
                set source ""
            }
        } else {
            set source ""
        }
        if {$source ne "" && ![info exists partition_loads($source)]} {
            fail "missing partition loads of case $source"
        }

        # For comparison only: the whole partition as one load on its pins
        if {$model eq "block"} {
            if {$source ne ""} {
                set power 0.0
                dict for {key value} [dict get $partition_loads($source) load VDD] {
                    set power [expr {$power + $value}]
                }
                set_pdnsim_inst_power -inst $name -power $power
                set loaded [expr {$loaded + $power}]
            }
            continue
        }
        foreach net_name {VDD VSS} {
            set net [$block findNet $net_name]
            [$inst findITerm $net_name] disconnect
            set rail [dict get $rails $net_name]
            if {$source ne ""} {
                set expected [dict get $partition_loads($source) rail $net_name]
                lassign [lindex $rail 0] x0 y0 x1 y1
                if {$expected ne [list [llength $rail] [segment_count [expr {$y1 - $y0}]]]} {
                    fail "partition loads of $source have straps $expected, the view has [llength $rail]"
                }
            }
            for {set s 0} {$s < [llength $rail]} {incr s} {
                lassign [lindex $rail $s] x0 y0 x1 y1
                set count [segment_count [expr {$y1 - $y0}]]
                for {set i 0} {$i < $count} {incr i} {
                    set low  [expr {$y0 + ($y1 - $y0) * $i / $count}]
                    set high [expr {$y0 + ($y1 - $y0) * ($i + 1) / $count}]
                    switch $orient {
                        R0 {set x [expr {$origin + $x0}]; set y [expr {$base + $low}]}
                        MY {set x [expr {$origin + $width - $x1}]; set y [expr {$base + $low}]}
                        MX {set x [expr {$origin + $x0}]; set y [expr {$base + $height - $high}]}
                        R180 {set x [expr {$origin + $width - $x1}]; set y [expr {$base + $height - $high}]}
                        default {fail "$name has orientation $orient"}
                    }
                    set master_name [dict get $masters "$net_name [expr {$x1 - $x0}] [expr {$high - $low}]"]
                    set segment [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] \
                        ${name}_${net_name}_${s}_$i]
                    $segment setLocation $x $y
                    $segment setPlacementStatus FIRM
                    [$segment findITerm $net_name] connect $net
                    incr segments
                    if {$source ne "" && [dict exists $partition_loads($source) load $net_name "$s $i"]} {
                        set power [dict get $partition_loads($source) load $net_name "$s $i"]
                        set_pdnsim_inst_power -inst ${name}_${net_name}_${s}_$i -power $power
                        if {$net_name eq "VDD"} {
                            set loaded [expr {$loaded + $power}]
                        }
                    }
                }
            }
        }
    }
    puts [format "NOTE %d strap segments, partitions %.3f mW" $segments [expr {1e3 * $loaded}]]
}

#------------------------------------------------------------------------------
# Feed points
#------------------------------------------------------------------------------

# A rail is fed at its pins on their highest layer, at each pin shape's
# centre, as the sign-off's IR check feeds it
proc write_sources {net_name file voltage} {
    global block dbu
    set boxes {}
    set top 0
    foreach bterm [[$block findNet $net_name] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL"} continue
                set level [$layer getRoutingLevel]
                lappend boxes [list $level $box]
                set top [expr {max($top, $level)}]
            }
        }
    }
    set channel [open $file w]
    set count 0
    foreach item $boxes {
        lassign $item level box
        if {$level != $top} continue
        set size [expr {min([$box getDX], [$box getDY]) / double($dbu)}]
        # A pin strap is fed along its whole length, as the top's straps join
        # it, since the top's run counts the strap's own resistance. FEED=centre
        # feeds its centre alone, for comparison.
        set pieces [expr {max(1, round(max([$box getDX], [$box getDY]) / double($dbu) / $size))}]
        if {[info exists ::env(FEED)] && $::env(FEED) eq "centre"} {
            set pieces 1
        }
        for {set k 0} {$k < $pieces} {incr k} {
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            if {$pieces > 1 && [$box getDY] > [$box getDX]} {
                set y [expr {([$box yMin] + ($k + 0.5) * [$box getDY] / $pieces) / $dbu}]
            } elseif {$pieces > 1} {
                set x [expr {([$box xMin] + ($k + 0.5) * [$box getDX] / $pieces) / $dbu}]
            }
            puts $channel [format "%.4f,%.4f,%.4f,%.3f" $x $y $size $voltage]
            incr count
        }
    }
    close $channel
    return $count
}

#------------------------------------------------------------------------------
# Static drop
#------------------------------------------------------------------------------

set current_ma [expr {1e3 * ($total + $loaded) / $supply}]
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach {net_name voltage} [list VDD $supply VSS 0.0] {
    set sources [write_sources $net_name $out/$net_name.vsrc $voltage]
    if {!$sources} {
        fail "no feed points on $net_name"
    }
    analyze_power_grid -net $net_name -vsrc $out/$net_name.vsrc -voltage_file $out/$net_name.voltage.csv

    # Worst pin of the rail
    set channel [open $out/$net_name.voltage.csv]
    gets $channel
    set worst -1.0
    set place ""
    while {[gets $channel line] >= 0} {
        lassign [split $line ,] inst term layer x y value
        set drop [expr {$net_name eq "VDD" ? $supply - $value : $value}]
        if {$drop > $worst} {
            set worst $drop
            set place "$inst ($x, $y)"
        }
    }
    close $channel
    if {$worst < 0} {
        fail "no pin voltages on $net_name"
    }
    puts [format "NET %s %s %s sources %d drop_mv %.4f at %s" $level $case $net_name $sources \
        [expr {1e3 * $worst}] $place]
}
puts [format "LOAD %s %s current_ma %.4f cells_mw %.4f partitions_mw %.4f" $level $case $current_ma \
    [expr {1e3 * $total}] [expr {1e3 * $loaded}]]
puts "RESULT DONE"
