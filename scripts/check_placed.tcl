#------------------------------------------------------------------------------
# check_placed.tcl
# Placed design's constraints, macros and supplies in one mode
#------------------------------------------------------------------------------

# Run in openroad from the project's root with LEVEL, DEF and MODE set
# (BLOCK_LEF and BLOCK_LIB at the top). Fails on an unconstrained endpoint, an
# SDC object that matches nothing, an illegal macro or an unconnected supply.
set level    $::env(LEVEL)
set mode     $::env(MODE)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros   {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $sram/lef/$macro.lef
}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
if {[info exists ::env(BLOCK_LEF)] && $::env(BLOCK_LEF) ne ""} {
    read_lef $::env(BLOCK_LEF)
    read_liberty $::env(BLOCK_LIB)
}
read_def $::env(DEF)

set failed 0
proc rule {name passed detail} {
    puts [format "%-5s %-26s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    if {!$passed} {
        incr ::failed
    }
}

#------------------------------------------------------------------------------
# Constraints
#------------------------------------------------------------------------------

# A warning while the SDC is read means an object that matches nothing or a
# command that was not taken.
set log [file join [file dirname $::env(DEF)] check_placed_$mode.sdc.log]
sta::redirect_file_begin $log
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$level/$mode.sdc"}]
set sdc_error [catch {read_sdc $sdc} message]
sta::redirect_file_end
proc count_lines {path pattern} {
    set count 0
    set channel [open $path]
    foreach line [split [read $channel] \n] {
        if {[regexp -- $pattern $line]} {
            incr count
        }
    }
    close $channel
    return $count
}
set warnings [count_lines $log {Warning|Error|not found}]
rule sdc-read [expr {!$sdc_error && $warnings == 0}] "$mode: $warnings warnings ([file tail $log]) $message"

set setup_log [file join [file dirname $::env(DEF)] check_placed_$mode.setup.log]
sta::redirect_file_begin $setup_log
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
sta::redirect_file_end
# Cells clocked only by a clock that the mode holds still by case analysis
# (STOPPED_CELLS, a glob per mode list) have no clock there and are passed.
set stopped {}
if {[info exists ::env(STOPPED_CELLS)] && $mode in $::env(STOPPED_MODES)} {
    set stopped $::env(STOPPED_CELLS)
}
# Spare flops have their clock pins tied low, so they are listed as
# unclocked registers and passed too, but only where a tie cell drives the
# pin's net. An open spare clock pin or one on a logic net is a finding.
proc tied_clock {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
        return 0
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set driver [$net getFirstOutput]
    expr {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}
}

set findings 0
set passed_over 0
set spare_clocks 0
set untied {}
set section ""
set channel [open $setup_log]
foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[string match "Warning: There are*" $line]} {
        set section $line
        continue
    }
    if {$stopped ne "" && [string match $stopped $line]} {
        incr passed_over
        continue
    }
    if {[string match *unclocked* $section] && [string match spare_*/CLK $line]} {
        if {[tied_clock [string range $line 0 end-4]]} {
            incr spare_clocks
            continue
        }
        lappend untied $line
    }
    incr findings
}
close $channel
set headers [count_lines $setup_log {^Warning: There are}]
set untied_note [expr {[llength $untied] ? "; spare clock pins not tied: [lrange $untied 0 3]" : ""}]
rule check-setup [expr {$findings == 0 && ($headers == 0 || $passed_over + $spare_clocks > 0)}] \
    "$mode: $findings findings, $passed_over pins of stopped-clock cells, $spare_clocks tied clock pins of spare flops ([file tail $setup_log])$untied_note"

#------------------------------------------------------------------------------
# Macros and supplies
#------------------------------------------------------------------------------

set block [ord::get_db_block]
set die [$block getDieArea]
set illegal {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] &&
                          [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
        if {![$inst isFixed] || !$inside} {
            lappend illegal [$inst getName]
        }
    }
}
set overlap [catch {check_placement} placement_message]
rule macros [expr {![llength $illegal] && !$overlap}] "unfixed or outside: [lrange $illegal 0 3] $placement_message"

foreach net {VDD VSS} {
    set bad [catch {check_power_grid -net $net} grid_message]
    rule supply-$net [expr {!$bad}] [expr {$bad ? [string range $grid_message 0 120] : "every shape connected"}]
}

exit [expr {$failed > 0}]
