# ==============================================================================
# report_pins.tcl : signal pin map by interface
# ==============================================================================

read_db $env(FLOW_INPUT)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Interfaces
# ------------------------------------------------------------------------------
set interfaces {
    "clocks and resets" {clk rst_n fab_clk fab_rst_n}
    "blocks in"         {blk_in_*}
    "samples out"       {smp_*}
    "reports"           {fab_rpt_*}
    "control"           {fab_h* fab_irq}
    "test"              {scan_* test_mode}
}

proc interface_of {name} {
    global interfaces
    foreach {interface patterns} $interfaces {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { return $interface }
        }
    }
    return ""
}

# ------------------------------------------------------------------------------
# Edges of the L
# ------------------------------------------------------------------------------
# The die is the box with its northeast notch cut out; a pin on the notch's
# vertical edge faces east into the notch.
set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
set notch_x 0
set notch_y 0
foreach blockage [$block getObstructions] {
    set box [$blockage getBBox]
    if {[$box xMax] == $die_x1 && [$box yMax] == $die_y1 && [$box xMin] > $die_x0} {
        set notch_x [expr {max($notch_x, [$box xMin])}]
        set notch_y [expr {$notch_y == 0 ? [$box yMin] : min($notch_y, [$box yMin])}]
    }
}

proc edge_of {x y} {
    global die_x0 die_y0 die_x1 die_y1 notch_x notch_y
    set tolerance 200
    if {abs($x - $die_x0) <= $tolerance} { return west }
    if {abs($y - $die_y0) <= $tolerance} { return south }
    if {$notch_x > 0 && abs($x - $notch_x) <= $tolerance && $y >= $notch_y - $tolerance} { return "notch, east" }
    if {$notch_x > 0 && abs($y - $notch_y) <= $tolerance && $x >= $notch_x - $tolerance} { return "notch, north" }
    if {abs($x - $die_x1) <= $tolerance} { return east }
    if {abs($y - $die_y1) <= $tolerance} { return north }
    return inside
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
set rows {}
set failures {}
foreach term [$block getBTerms] {
    set net [$term getNet]
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    set interface [interface_of $name]
    if {$interface eq ""} {
        lappend failures "pin $name belongs to no interface"
        continue
    }
    set pins [$term getBPins]
    if {![llength $pins]} {
        lappend failures "pin $name has no shape"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set edge [edge_of $x $y]
    if {$edge eq "inside"} { lappend failures "pin $name is on no edge" }
    dict lappend groups [list $interface $edge [[$box getTechLayer] getName]] [list $name $x $y]
}

set report [open $env(CHECK_REPORT) w]
puts $report "Signal pins by interface, edge and layer"
puts $report "Layout: $env(FLOW_INPUT)"
puts $report ""
puts $report "Positions in um from the die's southwest corner. Pitch is the smallest and"
puts $report "largest step between neighbouring pins of a group along its edge."
puts $report ""
puts $report [format "%-18s %-13s %-5s %5s %9s %9s %11s  %s" Interface Edge Layer Pins From To Pitch "First ... last"]
foreach interface [dict keys $interfaces] {
    dict for {key members} $groups {
        lassign $key group edge layer
        if {$group ne $interface} continue
        set along [expr {[string match *west* $edge] || [string match *east* $edge] ? 2 : 1}]
        set members [lsort -integer -index $along $members]
        set positions [lmap member $members { lindex $member $along }]
        set steps {}
        for {set i 1} {$i < [llength $positions]} {incr i} {
            lappend steps [expr {[lindex $positions $i] - [lindex $positions [expr {$i - 1}]]}]
        }
        set pitch [expr {[llength $steps] ? [format "%.3f-%.3f" \
            [expr {[tcl::mathfunc::min {*}$steps] / double($micron)}] \
            [expr {[tcl::mathfunc::max {*}$steps] / double($micron)}]] : "-"}]
        set origin [expr {$along == 2 ? $die_y0 : $die_x0}]
        puts $report [format "%-18s %-13s %-5s %5d %9.2f %9.2f %11s  %s ... %s" \
            $interface $edge $layer [llength $members] \
            [expr {([lindex $positions 0] - $origin) / double($micron)}] \
            [expr {([lindex $positions end] - $origin) / double($micron)}] \
            $pitch [lindex $members 0 0] [lindex $members end 0]]
    }
}
puts $report ""
foreach failure $failures { puts $report "FAIL $failure" }
if {![llength $failures]} { puts $report "PASS every signal pin lies on an edge of the L" }
close $report
exit [expr {[llength $failures] ? 1 : 0}]
