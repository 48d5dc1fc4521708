# ==============================================================================
# check_layout.tcl : legal placement, macros and supply connections
# ==============================================================================

read_db $env(FLOW_INPUT)

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set report [open $env(CHECK_REPORT) w]
set failed 0

proc result {name ok detail} {
    global failed report
    puts $report [format "%-4s %-18s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr failed }
}

proc plain_name {object} { string map {\\ ""} [$object getName] }

puts $report "Layout check on $env(FLOW_INPUT)"
puts $report ""

# ------------------------------------------------------------------------------
# Standard cell placement
# ------------------------------------------------------------------------------
set faults_file [file rootname $env(CHECK_REPORT)].placement.txt
file delete $faults_file
if {[catch {check_placement -verbose -report_file_name $faults_file} message]} {
    result placement 0 "check_placement: [string trim $message], see [file tail $faults_file]"
} else {
    result placement 1 "check_placement finds no fault"
}

# ------------------------------------------------------------------------------
# Macros: placed, inside the die, apart, pins on tracks
# ------------------------------------------------------------------------------
set die_points [[$block getDieAreaPolygon] getPoints]

proc on_segment {x y x0 y0 x1 y1} {
    expr {($x == $x0 && $x == $x1 && $y >= min($y0, $y1) && $y <= max($y0, $y1))
          || ($y == $y0 && $y == $y1 && $x >= min($x0, $x1) && $x <= max($x0, $x1))}
}

# Inside or on the edge of the rectilinear die
proc inside_die {x y} {
    global die_points
    set count [llength $die_points]
    set crossings 0
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $die_points $i] x0 y0
        lassign [lindex $die_points [expr {($i + 1) % $count}]] x1 y1
        if {[on_segment $x $y $x0 $y0 $x1 $y1]} { return 1 }
        if {$x0 == $x1 && $x0 > $x && $y >= min($y0, $y1) && $y < max($y0, $y1)} { incr crossings }
    }
    expr {$crossings % 2}
}

# A box lies in the die when its corners do and no die corner lies inside it.
proc box_in_die {box} {
    global die_points
    lassign $box x0 y0 x1 y1
    foreach {x y} [list $x0 $y0 $x1 $y0 $x1 $y1 $x0 $y1] {
        if {![inside_die $x $y]} { return 0 }
    }
    foreach point $die_points {
        lassign $point x y
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 0 }
    }
    return 1
}

proc inst_box {inst} {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
result macro_count [expr {[llength $macros] > 0}] "[llength $macros] macros"

set unplaced {}
set outside {}
foreach inst $macros {
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend unplaced "[plain_name $inst] [$inst getPlacementStatus]"
    }
    if {![box_in_die [inst_box $inst]]} { lappend outside [plain_name $inst] }
}
result macro_placed [expr {![llength $unplaced]}] \
    [expr {[llength $unplaced] ? [join $unplaced ", "] : "every macro placed"}]
result macro_in_die [expr {![llength $outside]}] \
    [expr {[llength $outside] ? "outside the die: [join $outside {, }]" : "every macro inside the die"}]

set overlaps {}
for {set i 0} {$i < [llength $macros]} {incr i} {
    lassign [inst_box [lindex $macros $i]] ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        lassign [inst_box [lindex $macros $j]] bx0 by0 bx1 by1
        if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
            lappend overlaps "[plain_name [lindex $macros $i]] and [plain_name [lindex $macros $j]]"
        }
    }
}
result macro_overlap [expr {![llength $overlaps]}] \
    [expr {[llength $overlaps] ? [join $overlaps ", "] : "no two macros overlap"}]

# Grid: the origin on the manufacturing grid, and every signal pin centred on a
# track of its layer in the layer's direction, so the router reaches it.
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set tracks [dict create]
foreach track_grid [$block getTrackGrids] {
    set layer [$track_grid getTechLayer]
    set along [expr {[$layer getDirection] eq "HORIZONTAL" ? [$track_grid getGridY] : [$track_grid getGridX]}]
    set positions [dict create]
    foreach position $along { dict set positions $position 1 }
    dict set tracks [$layer getName] $positions
}

set off_grid {}
set pins_checked 0
foreach inst $macros {
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} { lappend off_grid "[plain_name $inst] origin" }
    set bad_pins 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        foreach mpin [[$iterm getMTerm] getMPins] {
            set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
            set name [$layer getName]
            if {![dict exists $tracks $name]} {
                incr bad_pins
                continue
            }
            set box [$iterm getBBox]
            if {[$layer getDirection] eq "HORIZONTAL"} {
                set twice [expr {[$box yMin] + [$box yMax]}]
            } else {
                set twice [expr {[$box xMin] + [$box xMax]}]
            }
            incr pins_checked
            if {$twice % 2 || ![dict exists $tracks $name [expr {$twice / 2}]]} { incr bad_pins }
        }
    }
    if {$bad_pins} { lappend off_grid "[plain_name $inst] $bad_pins pins off track" }
}
result macro_grid [expr {![llength $off_grid]}] \
    [expr {[llength $off_grid] ? [join $off_grid ", "] : "$pins_checked macro pins on tracks, origins on the $grid nm grid"}]

# ------------------------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------------------------
set supply_pins 0
set unconnected {}
set wrong_net {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} continue
        incr supply_pins
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend unconnected "[plain_name $inst]/[[$iterm getMTerm] getName]"
        } elseif {[$net getSigType] ne $type || ![$net isSpecial]} {
            lappend wrong_net "[plain_name $inst]/[[$iterm getMTerm] getName] on [$net getName]"
        }
    }
}
result supply_connected [expr {$supply_pins > 0 && ![llength $unconnected]}] \
    [format "%d of %d supply pins unconnected%s" [llength $unconnected] $supply_pins \
        [expr {[llength $unconnected] ? ": [join [lrange $unconnected 0 4] {, }]" : ""}]]
result supply_nets [expr {![llength $wrong_net]}] \
    [format "%d supply pins on a net of the other kind or a plain net%s" [llength $wrong_net] \
        [expr {[llength $wrong_net] ? ": [join [lrange $wrong_net 0 4] {, }]" : ""}]]

puts $report ""
puts $report [expr {$failed ? "LAYOUT CHECK FAILED ($failed)" : "LAYOUT CHECK PASSED"}]
close $report
exit [expr {$failed ? 1 : 0}]
