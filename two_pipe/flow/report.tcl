# ==============================================================================
# report.tcl : stage summary by scene, area of the L
# ==============================================================================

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

# Cells (fill aside), taps and macros over the core of the L. The database
# keeps the core as a box, so the notch comes off it.
proc area_figures {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set notch [expr {double([$die dx]) * [$die dy] - [polygon_area [[$block getDieAreaPolygon] getPoints]]}]
    set core_area [expr {(double([$core dx]) * [$core dy] - $notch) / $dbu / $dbu}]
    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    list $cells $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]
}

proc stage_summary {file} {
    global modes corners
    set summary [open $file w]
    puts $summary [format "%-26s %10s %10s %10s %10s" scene "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
    foreach {mode sdc} $modes {
        foreach corner $corners {
            set scene ${mode}_$corner
            puts $summary [format "%-26s %10.1f %10.1f %10.1f %10.1f" $scene \
                [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
                [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
        }
    }
    lassign [area_figures] cells cell_area macro_area core_area utilization
    puts $summary ""
    puts $summary [format "%-26s %10d" "cells" $cells]
    puts $summary [format "%-26s %10.1f um2" "cell area" $cell_area]
    puts $summary [format "%-26s %10.1f um2" "macro area" $macro_area]
    puts $summary [format "%-26s %10.1f um2" "core of the L" $core_area]
    puts $summary [format "%-26s %10.1f %%" "utilization" $utilization]
    close $summary
}
