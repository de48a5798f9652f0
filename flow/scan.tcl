#------------------------------------------------------------------------------
# scan.tcl
# Swap every flop for its scan twin
#------------------------------------------------------------------------------

source flow/open.tcl
read_db $build/3_pins.odb

set block [ord::get_db_block]
set db    [ord::get_db]

# The scan enable reaches SCE. SCD holds 0 from one tie cell until the chains
# are stitched; the net is left alone by repair, since stitching replaces it.
if {[info exists scan_enable_pin]} {
    lassign $scan_enable_pin inst pin
    set enable [[[$block findInst $inst] findITerm $pin] getNet]
} else {
    set enable [$block findNet $scan_enable_net]
}
if {$enable eq "NULL"} {
    error "scan enable net not found"
}
set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] scan_hold_tie]
set hold [odb::dbNet_create $block scan_hold]
[$tie findITerm L_LO] connect $hold

# swapMaster needs equal pin counts, so each flop is rebuilt under its name,
# in its place
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    set label [$inst getName]
    if {![dict exists $scan_twins $name]} continue
    if {[lsearch -exact [lmap pattern $scan_exclude { string match $pattern $label }] 1] >= 0} continue
    set place [list [$inst getOrient] {*}[$inst getLocation] [$inst getPlacementStatus] [$inst isDoNotTouch]]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $name]] $label]
    foreach {pin net} $nets {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $enable
    [$twin findITerm SCD] connect $hold
    lassign $place orient x y status untouched
    $twin setOrient $orient
    $twin setLocation $x $y
    $twin setPlacementStatus $status
    $twin setDoNotTouch $untouched
    incr swapped
}
set_dont_touch scan_hold

# Clock gates that synthesis added have their test enable tied low: it joins
# the scan enable, so that every gated register shifts.
set joined 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
    if {[lsearch -exact [lmap pattern $scan_exclude { string match $pattern [$inst getName] }] 1] >= 0} continue
    set test [$inst findITerm SCE]
    set net [$test getNet]
    if {$net eq $enable} continue
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || ![string match sg13g2_tielo* [[[$driver getInst] getMaster] getName]]} {
        error "scan: clock gate [$inst getName] has its test enable on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
    }
    $test disconnect
    $test connect $enable
    incr joined
}
puts "scan: $joined clock gates joined to the scan enable"
puts "scan: $swapped flops swapped to scan twins"

# Every register must now be a scan flop
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[lsearch -exact [lmap pattern $scan_exclude { string match $pattern [$inst getName] }] 1] >= 0} continue
    if {![$master isBlock] && [$master isSequential] && ![string match sg13g2_sdf* [$master getName]] && ![string match sg13g2_*lgcp* [$master getName]]} {
        puts "scan: [$inst getName] ([$master getName]) has no scan twin"
    }
}

write_db  $build/4_scan.odb
write_def $build/4_scan.def
