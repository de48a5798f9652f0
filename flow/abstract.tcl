#------------------------------------------------------------------------------
# abstract.tcl
# A level's LEF and one corner's Liberty view
#------------------------------------------------------------------------------

# One corner a session: with several loaded, every view would get the slow
# corner's clock to output and hide hold misses at the top.
set level    $::env(LEVEL)
set views    $::env(VIEWS)
set corner   $::env(CORNER)
set constraints [expr {[info exists ::env(CONSTRAINTS)] ? $::env(CONSTRAINTS) : "constraints/$level"}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros   {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set names    {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

set_thread_count 4
file mkdir $views

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $sram/lef/$macro.lef
}
read_liberty $platform/lib/sg13g2_stdcell_[dict get $names $corner].lib
foreach macro $macros {
    read_liberty $sram/lib/${macro}_[dict get $sram_names $corner].lib
}

# The top reads the partition's views of the same corner
if {[info exists ::env(BLOCK_LEF)] && $::env(BLOCK_LEF) ne ""} {
    read_lef $::env(BLOCK_LEF)
    read_liberty [regsub {_slow\.lib$} $::env(BLOCK_LIB) _$corner.lib]
}
read_db $::env(SOURCE)

# Behind the clock tree the port budgets count from its mean arrival
set routed [info exists ::env(SPEF)]
if {$routed} {
    set ::clock_tree_built 1
}

# Parasitics ahead of the constraints, whose reference pin for the port
# budgets is found from the clock's arrivals
source $platform/setRC.tcl
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
        set placed 1
        break
    }
}
if {$routed} {
    read_spef $::env(SPEF)
} elseif {$placed} {
    estimate_parasitics -placement
}

# Constraints without the port drivers, which write_timing_model would count
# into every arc: the sourced files are copied in, less set_driving_cell.
# scan_en is left free, so that the view carries its arcs and the top times
# the scan enable into the partition's flops in the scan modes. The top's own
# case analysis holds it in func and mbist. FREE_PINS can free test_mode too,
# so that the arcs from scan_en through the SRAM enables' hold-off reach the
# view.
set free_pins [expr {[info exists ::env(FREE_PINS)] ? $::env(FREE_PINS) : "scan_en"}]
proc flatten_sdc {file} {
    set text {}
    foreach line [split [string trimright [read [set channel [open $file]]] \n] \n] {
        set held 0
        foreach pin $::free_pins {
            if {[regexp "^set_case_analysis .*$pin" $line]} {
                set held 1
            }
        }
        if {[regexp {^source (constraints/\S+)$} $line -> inner]} {
            append text [flatten_sdc $inner]
        } elseif {![string match set_driving_cell* $line] && !$held} {
            append text $line \n
        }
    }
    close $channel
    return $text
}
set sdc $views/func_$corner.sdc
set channel [open $sdc w]
puts -nonewline $channel [flatten_sdc $constraints/func.sdc]
close $channel
read_sdc $sdc

write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef $views/$level.lef
}
