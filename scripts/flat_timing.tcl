#------------------------------------------------------------------------------
# flat_timing.tcl
# One mode and corner of the flat or a level's timing
#------------------------------------------------------------------------------

# The SDCs source their neighbours by paths from the project's root, so sta
# runs there, and scripts/flat_timing.py sets every input in the environment.
proc input {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default ne ""} {
        return $default
    }
    error "no input $name"
}

proc readable {path} {
    if {![file isfile $path] || ![file readable $path]} {
        error "cannot read $path"
    }
    return $path
}

set level     [input FLAT_LEVEL]
set top_cell  [input FLAT_TOP_CELL]
set instances [input FLAT_INSTANCES none]
set out       [input FLAT_OUT]
if {$instances eq "none"} {
    set instances {}
}
file mkdir $out
set result [open $out/result.tsv w]

proc emit {args} {
    puts $::result [join $args \t]
    flush $::result
}

proc ns {seconds} {
    format %.4f [expr {$seconds * 1e9}]
}

proc report_text {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

if {[catch {

#------------------------------------------------------------------------------
# Libraries and netlists
#------------------------------------------------------------------------------

foreach library [input FLAT_LIBS] {
    read_liberty [readable $library]
    emit read liberty $library
}

foreach netlist [input FLAT_NETLISTS] {
    read_verilog [readable $netlist]
    emit read netlist $netlist
}
link_design -no_black_boxes $top_cell

foreach instance $instances {
    set cell [get_cells -quiet $instance]
    if {[llength $cell] != 1 || [get_property $cell ref_name] ne "dre_stripe"} {
        error "$instance is no dre_stripe instance"
    }
}

#------------------------------------------------------------------------------
# Parasitics
#------------------------------------------------------------------------------

# Read again after the constraints, as sign-off does: once an SDC has asked
# for an arrival, the timer keeps each net's reduced model.
proc read_parasitics {} {
    read_spef [readable [input FLAT_TOP_SPEF]]
    if {$::level eq "flat"} {
        foreach instance $::instances {
            read_spef -path $instance [readable [input FLAT_PARTITION_SPEF]]
        }
    }
}

read_parasitics
emit read spef [input FLAT_TOP_SPEF]
if {$level eq "flat"} {
    emit read spef [input FLAT_PARTITION_SPEF] $instances
}

#------------------------------------------------------------------------------
# Constraints
#------------------------------------------------------------------------------

# Port budgets count from the tree's mean arrival, as in sign-off
set ::clock_tree_built 1

set sdc [readable [input FLAT_SDC]]
read_sdc $sdc
emit read sdc $sdc

foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled      1

# Constraints as the timer holds them, for the margin check
write_sdc -no_timestamp -digits 6 $out/effective.sdc

read_parasitics

#------------------------------------------------------------------------------
# Annotation
#------------------------------------------------------------------------------

# Unused macro outputs drive nets without loads, or no net at all, which have
# no wire. Every other driver the report lists counts, a port or a name that
# can't be found included.
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set text [report_text $out/annotation.rpt]
if {![regexp {Found (\d+) unannotated drivers} $text -> listed]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "cannot parse $out/annotation.rpt"
}
set unannotated 0
set section none
foreach line [split $text \n] {
    set name [string trim $line]
    if {[string match "Found * partially unannotated drivers*" $name]} {
        set section partial
        continue
    } elseif {[string match "Found * unannotated drivers*" $name]} {
        set section whole
        continue
    } elseif {$name eq ""} {
        continue
    } elseif {$section ne "whole"} {
        emit unannotated $name partial
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [$pin net] eq "NULL"} {
        emit unannotated $name open
        continue
    }
    if {$pin ne ""} {
        set net [$pin net]
        if {[llength [get_pins -quiet -of_objects $net]] < 2 && ![llength [get_ports -quiet -of_objects $net]]} {
            emit unannotated $name open
            continue
        }
    }
    incr unannotated
    emit unannotated $name connected
}
emit annotation $listed $unannotated $partial

#------------------------------------------------------------------------------
# Unconstrained endpoints
#------------------------------------------------------------------------------

check_setup -verbose > $out/check_setup.rpt
set listing 0
set unconstrained {}
foreach line [split [report_text $out/check_setup.rpt] \n] {
    if {[regexp {^Warning.* unconstrained endpoints?\.} $line]} {
        set listing 1
    } elseif {$listing && [regexp {^\s+(\S+)} $line -> name]} {
        lappend unconstrained $name
    } else {
        set listing 0
    }
}
emit unconstrained [llength $unconstrained] {*}$unconstrained

#------------------------------------------------------------------------------
# Mode pins of the partitions and the port budgets' reference pins
#------------------------------------------------------------------------------

# The partition's own SDC holds these ports by case analysis. Flat, their
# values come from the top's logic.
foreach instance [expr {$level eq "flat" ? $instances : {}}] {
    foreach port {test_mode scan_en bist_sel} {
        set value X
        foreach pin [get_pins -quiet -of_objects [get_nets -quiet $instance/$port]] {
            if {[$pin is_leaf] && [sta::pin_direction $pin] eq "input"} {
                set value [sta::pin_sim_logic_value $pin]
                break
            }
        }
        emit case $instance/$port $value
    }
}

proc place {name} {
    foreach instance $::instances {
        if {[string match $instance/* $name]} {
            return $instance
        }
    }
    return top
}

set latencies [::clock_arrival::latencies]
foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    set sums {}
    dict for {register corners} [dict get $latencies $clock] {
        set time [lindex [dict values $corners] 0]
        set area [expr {[place [get_full_name $register]] eq "top" ? "top" : "partitions"}]
        dict incr sums $area,count
        dict set sums $area,sum [expr {[dict exists $sums $area,sum] ? [dict get $sums $area,sum] + $time : $time}]
        if {[get_full_name $register] eq $pin} {
            set chosen $time
        }
    }
    set means {}
    foreach area {top partitions} {
        if {[dict exists $sums $area,count]} {
            lappend means $area [ns [expr {[dict get $sums $area,sum] / [dict get $sums $area,count]}]]
        }
    }
    emit reference $clock $pin [ns $chosen] {*}$means
}

#------------------------------------------------------------------------------
# Slack by endpoint
#------------------------------------------------------------------------------

# Worst path to every endpoint, by where it starts and ends
proc region {start end} {
    if {$::level eq "dre_stripe"} {
        if {[string first / $start] < 0 || [string first / $end] < 0} {
            return edge
        }
        return partition
    }
    set from [place $start]
    set to   [place $end]
    if {$from eq "top" && $to eq "top"} {
        return top
    } elseif {$from eq $to && $::level eq "flat"} {
        return partition
    }
    return edge
}

foreach side {max min} {
    set ends [sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1]
    set details [open $out/endpoints_$side.tsv w]
    foreach area {partition edge top} {
        set worst($area) ""
        set tns($area) 0.0
        set count($area) 0
        set failing($area) 0
    }
    foreach end $ends {
        set slack [$end slack]
        set endpoint [get_full_name [$end pin]]
        set startpoint [get_full_name [get_property $end startpoint]]
        set area [region $startpoint $endpoint]
        puts $details [join [list [ns $slack] $area [$end check_role] $startpoint $endpoint] \t]
        incr count($area)
        if {$slack < 0} {
            incr failing($area)
            set tns($area) [expr {$tns($area) + $slack}]
        }
        if {$worst($area) eq "" || $slack < [lindex $worst($area) 0]} {
            set worst($area) [list $slack $startpoint $endpoint [$end check_role]]
        }
    }
    close $details

    foreach area {partition edge top} {
        if {$worst($area) eq ""} {
            emit slack $side $area 0 - 0 0.0000 - - -
            continue
        }
        lassign $worst($area) slack startpoint endpoint role
        emit slack $side $area $count($area) [ns $slack] $failing($area) [ns $tns($area)] $role $startpoint $endpoint
        report_checks -path_delay $side -to $endpoint -format full_clock_expanded \
            -fields {slew cap fanout} -digits 4 > $out/worst_${side}_$area.rpt
    }
}

# Pulse width, which sign-off's slack check holds too
report_check_types -min_pulse_width -violators -no_line_splits -digits 4 > $out/pulse_width.rpt
set violators [regexp -all -line {\(VIOLATED\)} [report_text $out/pulse_width.rpt]]
emit pulse_width $violators

} message]} {
    emit error [string map {\n { }} $message]
    close $result
    puts "Error: $message"
    exit 1
}

emit end
close $result
exit 0
