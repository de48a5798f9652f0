#------------------------------------------------------------------------------
# write_sdc.tcl
# Self-contained SDC of each mode for the hand-off
#------------------------------------------------------------------------------

# Run in openroad from the project's root with LEVEL, MODE, DEF and OUT set
# (BLOCK_LEF and BLOCK_LIB at the top), one mode a session, since the modes'
# constraints can't be taken back within one.
set level    $::env(LEVEL)
set constraints [expr {[info exists ::env(CONSTRAINTS)] ? $::env(CONSTRAINTS) : "constraints/$level"}]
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

# The clock tree is built, so the port budgets count from its mean arrival
set ::clock_tree_built 1
file mkdir $::env(OUT)
set mode $::env(MODE)
if {[catch {read_sdc $constraints/$mode.sdc} message]} {
    puts "write_sdc: FAIL $mode: $message"
    exit 1
}
write_sdc -no_timestamp $::env(OUT)/${level}_$mode.sdc
puts "write_sdc: $mode written"
