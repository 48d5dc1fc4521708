# ==============================================================================
# place.tcl : global placement, scan chains, repair and detailed placement
# ==============================================================================

source $env(FLOW_DIR)/setup.tcl
source $env(FLOW_DIR)/scan.tcl
source $env(FLOW_DIR)/spares.tcl

set block [ord::get_db_block]
set out   $env(FLOW_OUTPUT)

# ------------------------------------------------------------------------------
# Global placement, scan chains and port buffers
# ------------------------------------------------------------------------------
# The chains and the spare cells follow a first placement. Ports get their
# buffers once the scan ports are wired, and the second placement settles
# these, the chains' inverters and the spare groups.
set density 0.65
global_placement -timing_driven -routability_driven -density $density
scan_stitch_chains $out/scan_chains.txt
insert_spare_cells $out/spares.txt
buffer_ports -inputs -outputs
global_placement -incremental -timing_driven -density $density

# Repair keeps every buffered port on its own buffer. It had rebuffered the
# scan enable, whose tree to the clock gates' test enables is long, and left
# the port on logic with no buffer.
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        $net setDoNotTouch 1
    }
}

# ------------------------------------------------------------------------------
# Repair and detailed placement
# ------------------------------------------------------------------------------
estimate_parasitics -placement
repair_design

# Paths as the netlist leaves them, for the RTL's long paths
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $out/ends_before_repair.txt
report_checks -path_delay max -group_path_count 10 -fields {fanout} -digits 1 > $out/paths_before_repair.txt
set slack_before_repair [sta::worst_slack -max]

repair_timing -setup
detailed_placement
improve_placement
check_placement

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db  $out/place.odb
write_def $out/place.def

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 30 -fields {slew cap fanout} -digits 1 > $out/paths.txt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $out/ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt

# Utilization of the L: cells, taps and macros over the core. The database
# keeps the core as a box, so the notch, which the die polygon leaves out of
# its box, comes off it.
proc polygon_area {points} {
    set sum 0.0
    set count [llength $points]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $points $i] x0 y0
        lassign [lindex $points [expr {($i + 1) % $count}]] x1 y1
        set sum [expr {$sum + double($x0) * $y1 - double($x1) * $y0}]
    }
    expr {abs($sum) / 2}
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set notch_area [expr {double([$die dx]) * [$die dy] - [polygon_area [[$block getDieAreaPolygon] getPoints]]}]
set core_area [expr {(double([$core dx]) * [$core dy] - $notch_area) / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    }
}

set summary [open $out/summary.txt w]
puts $summary [format "%-20s %s" "run" [clock format [clock seconds] -format %Y-%m-%dT%H:%M]]
puts $summary [format "%-20s %10.1f ps" "WNS before repair" $slack_before_repair]
puts $summary [format "%-20s %10.1f ps" "setup WNS" [sta::worst_slack -max]]
puts $summary [format "%-20s %10.1f ps" "setup TNS" [sta::total_negative_slack -max]]
puts $summary [format "%-20s %10d" "cells" $cells]
puts $summary [format "%-20s %10.1f %%" "SLVT cells" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "%-20s %10.1f um2" "cell area" $cell_area]
puts $summary [format "%-20s %10.1f um2" "macro area" $macro_area]
puts $summary [format "%-20s %10.1f um2" "core of the L" $core_area]
puts $summary [format "%-20s %10.1f %%" "utilization" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
close $summary
