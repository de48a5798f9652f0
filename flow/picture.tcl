#------------------------------------------------------------------------------
# picture.tcl
# Layout picture of a placed level, for openroad -gui
#------------------------------------------------------------------------------

set level    $::env(LEVEL)
set def      $::env(DEF)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
if {[info exists ::env(BLOCK_LEF)]} {
    read_lef $::env(BLOCK_LEF)
}
read_def $def

# The picture is taken inside a GUI session, started hidden, that runs this
# view and closes again. Signal wires, and at the partition the lower metals,
# are hidden, since they would hide the cells.
set view {
    gui::set_display_controls "Nets/Signal" visible false
    gui::set_display_controls "Nets/Clock" visible false
    gui::set_display_controls "Misc/Instances/names" visible false
    foreach layer $::env(HIDDEN) {
        gui::set_display_controls "Layers/$layer" visible false
    }
    save_image -width $::env(WIDTH) $::env(IMAGE)
}
gui::show $view false
