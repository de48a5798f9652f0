#------------------------------------------------------------------------------
# eco.tcl
# Stronger drivers on the held test pins' trees
#------------------------------------------------------------------------------

source flow/open.tcl
read_db $build/10_route.odb

# Every mode holds the listed test pins by case analysis, so no repair so far
# has seen the slews on their trees, while sign-off holds those nets to the
# limits all the same. This stage strengthens the drivers of those trees and
# times the routed design with the pins free. A level that lists none is
# passed on.
if {![info exists eco_free_pins] || ![llength $eco_free_pins]} {
    write_db $build/10_eco.odb
    exit
}

proc free_sdc {file} {
    global eco_free_pins
    set text {}
    foreach line [split [string trimright [read [set channel [open $file]]] \n] \n] {
        set held 0
        foreach pin $eco_free_pins {
            if {[regexp "^set_case_analysis .*$pin" $line]} {
                set held 1
            }
        }
        if {[regexp {^source (constraints/\S+)$} $line -> inner]} {
            append text [free_sdc $inner]
        } elseif {!$held} {
            append text $line \n
        }
    }
    close $channel
    return $text
}
set sdc $build/eco_free.sdc
set channel [open $sdc w]
puts -nonewline $channel [free_sdc $constraints/func.sdc]
close $channel

set ::clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

puts "eco: limits with [join $eco_free_pins {, }] free"
report_check_types -max_slew -max_capacitance -violators

#------------------------------------------------------------------------------
# Stronger drivers on the free pins' trees
#------------------------------------------------------------------------------

# The buffers and inverters of each tree, found from its port
set block [ord::get_db_block]
set tree {}
foreach pin $eco_free_pins {
    set queue [list [[$block findBTerm $pin] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_([0-9]+)$} [[$inst getMaster] getName]]} continue
            if {$inst in $tree} continue
            lappend tree $inst
            foreach term [$inst getITerms] {
                if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                    lappend queue [$term getNet]
                }
            }
        }
    }
}

# Sign-off reads the slow corner's capacitance at 1.12 times the rules'
# nominal values, so drivers weaker than the settings' strength are raised
# to it, and the router then takes the moved cells' nets again
set_routing_layers -signal $signal_layers
remove_fillers
global_route -start_incremental
set raised 0
foreach inst $tree {
    regexp {^sg13g2_(buf|inv)_([0-9]+)$} [[$inst getMaster] getName] -> kind strength
    if {$strength >= $eco_strength || [$inst isDoNotTouch]} continue
    replace_cell [$inst getName] sg13g2_${kind}_$eco_strength
    incr raised
}
puts "eco: [llength $tree] buffers and inverters on the free pins' trees, $raised raised to strength $eco_strength"
detailed_placement
global_route -end_incremental
filler_placement $fill_cells
global_connect
detailed_route -output_drc $build/reports/eco_drc.rpt

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
puts "eco: limits after the repair"
report_check_types -max_slew -max_capacitance -violators

write_db  $build/10_eco.odb
write_def $build/10_eco.def
