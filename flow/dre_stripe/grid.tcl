#------------------------------------------------------------------------------
# grid.tcl
# Partition power grid on Metal1, Metal5 and TopMetal1
#------------------------------------------------------------------------------

source flow/open.tcl
read_db $build/4_scan.odb

# Supply nets; the SRAMs' array supply joins VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core: followpins joined by the TopMetal1 pin straps
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins

# VDD straps every pitch and VSS half a pitch later, one fewer, so that each
# rail is symmetric about the centre line and mirrored copies match. The
# offset counts from the core's edge to a strap's centre.
lassign $core_margin - - left
set first [expr {($die_width - ($strap_count - 1) * $strap_pitch) / 2.0 - $left}]
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
    -offset $first -nets VDD -number_of_straps $strap_count -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
    -offset [expr {$first + $strap_pitch / 2.0}] -nets VSS -number_of_straps [expr {$strap_count - 1}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAMs: Metal5 straps across their Metal4 supply pins, up to TopMetal1
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
    -offset [expr {$sram_strap_pitch / 4.0}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

write_db  $build/5_grid.odb
write_def $build/5_grid.def
