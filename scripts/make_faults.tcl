# ==============================================================================
# make_faults.tcl : bad copies of a placed database for the gates
# ==============================================================================

set out [file dirname $env(CHECK_REPORT)]
set report [open $env(CHECK_REPORT) w]
proc plain_name {object} { string map {\\ ""} [$object getName] }

read_db $env(FLOW_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Each fault is written to a copy and taken back before the next, since the
# session holds one database. The taps go last.

# ------------------------------------------------------------------------------
# A west pin above the input banks
# ------------------------------------------------------------------------------
proc move_pin {bterm layer box} {
    set status [[lindex [$bterm getBPins] 0] getPlacementStatus]
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer {*}$box
    $bpin setPlacementStatus $status
}

set bterm [$block findBTerm blk_in_valid]
set shape [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
set layer [$shape getTechLayer]
set home [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
set track [expr {round(0.048 * $dbu)}]
set center [expr {(([$die yMax] - 2 * $dbu) / $track) * $track}]
set half [expr {[$shape getDY] / 2}]
move_pin $bterm $layer [list [$shape xMin] [expr {$center - $half}] [$shape xMax] [expr {$center + $half}]]
write_db $out/pin_off_side.odb
puts $report [format "pin_off_side.odb   blk_in_valid on %s at the west edge, y %.3f um" [$layer getName] [expr {double($center) / $dbu}]]
move_pin $bterm $layer $home

# ------------------------------------------------------------------------------
# One macro on another
# ------------------------------------------------------------------------------
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
lassign [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $macros] first second
set status [$first getPlacementStatus]
set origin [$first getLocation]
lassign [$second getLocation] x y
$first setPlacementStatus PLACED
$first setLocation [expr {$x + 2 * $dbu}] [expr {$y + 2 * $dbu}]
$first setPlacementStatus $status
write_db $out/macro_overlap.odb
puts $report [format "macro_overlap.odb  %s 2 um off the origin of %s" [plain_name $first] [plain_name $second]]
$first setPlacementStatus PLACED
$first setLocation {*}$origin
$first setPlacementStatus $status

# ------------------------------------------------------------------------------
# An open supply pin
# ------------------------------------------------------------------------------
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set pin [$inst findITerm VDD]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} break
}
set net [$pin getNet]
$pin disconnect
write_db $out/supply_open.odb
puts $report [format "supply_open.odb    %s/VDD unconnected" [plain_name $inst]]
$pin connect $net

# ------------------------------------------------------------------------------
# No taps in the lower half
# ------------------------------------------------------------------------------
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "TAPCELL_ASAP7_75t_R"} continue
    if {[lindex [$inst getLocation] 1] >= $middle} continue
    odb::dbInst_destroy $inst
    incr removed
}
write_def $out/no_taps.def
puts $report [format "no_taps.def        %d taps below y %.2f um removed" $removed [expr {double($middle) / $dbu}]]

close $report
set file [open $env(CHECK_REPORT)]
puts -nonewline [read $file]
close $file
