#------------------------------------------------------------------------------
# open.tcl
# Libraries and settings shared by every layout stage
#------------------------------------------------------------------------------

set level    $::env(LEVEL)
set build    build/$level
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
