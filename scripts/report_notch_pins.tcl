# ==============================================================================
# report_notch_pins.tcl : router markers at the pins on the notch edge
# ==============================================================================

read_db $env(FLOW_INPUT)

set block [ord::get_db_block]
set folder [file dirname $env(CHECK_REPORT)]
set report [open $env(CHECK_REPORT) w]
set failed 0

proc put_line {text} { puts $::report $text }

proc verdict {pass text} {
    global failed
    put_line [format "%s %s" [expr {$pass ? "PASS" : "FAIL"}] $text]
    if {!$pass} { incr failed }
}

proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc dbu {value} { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }

proc pin_shape {bterm} { lindex [[lindex [$bterm getBPins] 0] getBoxes] 0 }

proc reshape {bterm x0 y0 x1 y1} {
    set bpin  [lindex [$bterm getBPins] 0]
    set shape [pin_shape $bterm]
    set layer [$shape getTechLayer]
    odb::dbBox_destroy $shape
    odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
}

# Markers of the rule checker in a box, as {type sources layer x0 y0 x1 y1}.
# A line of the report that is not understood stops the script.
proc markers {tag box} {
    set file [file join $::folder notch_pins_$tag.rpt]
    drt::check_drc -output_file $file -box $box
    set stream [open $file]
    set found {}
    while {[gets $stream text] >= 0} {
        if {[regexp {^violation type: (.+)$} $text -> type]} {
            set sources ""
        } elseif {[regexp {^\s+srcs: (.*)$} $text -> sources]} {
        } elseif {[regexp {^\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text -> x0 y0 x1 y1 layer]} {
            lappend found [list $type [string trim $sources] $layer $x0 $y0 $x1 $y1]
        } elseif {[string trim $text] ne ""} {
            close $stream
            error "unparsed line in $file: $text"
        }
    }
    close $stream
    return $found
}

proc of_net {found net} {
    lmap marker $found { if {[string first "net:$net " "[lindex $marker 1] "] < 0} continue; set marker }
}

proc by_type {found} {
    set counts [dict create]
    foreach marker $found { dict incr counts [lindex $marker 0] }
    if {![dict size $counts]} { return "none" }
    join [lmap {type count} $counts { format "%d %s" $count $type }] ", "
}

# ------------------------------------------------------------------------------
# Notch
# ------------------------------------------------------------------------------
set die [$block getDieArea]
set notch_x [$die xMin]
set notch_y [$die yMin]
foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$y == [$die yMax] && $x > $notch_x} { set notch_x $x }
    if {$x == [$die xMax] && $y > $notch_y} { set notch_y $y }
}
if {$notch_x == [$die xMin] || $notch_y == [$die yMin]} { error "the die of $env(FLOW_INPUT) has no northeast notch" }

put_line "Pins on the notch edge in $env(FLOW_INPUT)"
put_line ""
put_line [format "%-34s %9.3f x %.3f um" "die box" [um [$die dx]] [um [$die dy]]]
put_line [format "%-34s %9.3f x %.3f um" "notch" [um [expr {[$die xMax] - $notch_x}]] [um [expr {[$die yMax] - $notch_y}]]]
put_line [format "%-34s %9.3f um" "notch inner edge (x)" [um $notch_x]]

# ------------------------------------------------------------------------------
# Sample pins
# ------------------------------------------------------------------------------
set pins {}
set off_edge {}
foreach bterm [$block getBTerms] {
    if {![string match smp_* [$bterm getName]]} continue
    set shape [pin_shape $bterm]
    if {[$shape xMax] != $notch_x || [$shape yMin] < $notch_y} { lappend off_edge [$bterm getName] }
    lappend pins [list [$shape yMin] $bterm]
}
set pins [lmap entry [lsort -integer -index 0 $pins] { lindex $entry 1 }]
if {![llength $pins]} { error "no smp_* pins in $env(FLOW_INPUT)" }
set probe [lindex $pins 0]
set shape [pin_shape $probe]
set layer [$shape getTechLayer]
set pin_box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
set pin_length [expr {[$shape xMax] - [$shape xMin]}]

put_line [format "%-34s %9d on %s, %.3f x %.3f um" "smp_* pins" [llength $pins] [$layer getName] \
    [um $pin_length] [um [expr {[$shape yMax] - [$shape yMin]}]]]
verdict [expr {![llength $off_edge]}] "every smp_* pin ends on the notch edge[expr {[llength $off_edge] ? ": [join [lrange $off_edge 0 4] {, }]" : ""}]"

# ------------------------------------------------------------------------------
# Obstructions over the notch
# ------------------------------------------------------------------------------
# The database keeps a reserved obstruction over the notch on every layer,
# made from the die polygon. The floorplan adds its own routing blockages.
put_line ""
put_line "Obstructions over the notch on [$layer getName]:"
put_line [format "  %-12s %-14s %s" "west edge" "from notch" "kind"]
set reserved {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $layer || [$box xMax] <= $notch_x || [$box yMax] <= $notch_y} continue
    set kind [expr {[$obstruction isSystemReserved] ? "reserved, from the die polygon" : "floorplan blockage"}]
    if {[$obstruction isSystemReserved]} { lappend reserved $obstruction }
    put_line [format "  %-12.3f %-14.3f %s" [um [$box xMin]] [um [expr {[$box xMin] - $notch_x}]] $kind]
}

# ------------------------------------------------------------------------------
# Markers along the notch edge and the west edge
# ------------------------------------------------------------------------------
set margin [dbu 1.0]
set column [list [expr {$notch_x - $margin}] $notch_y [expr {$notch_x + $margin}] [$die yMax]]
set found [markers column $column]
set explained 0
foreach marker $found {
    lassign $marker type sources marker_layer x0 y0 x1 y1
    if {[regexp {net:smp_\S+ obstruction:} $sources] && $marker_layer eq [$layer getName]
        && [dbu $x0] <= $notch_x && [dbu $x1] >= $notch_x} {
        incr explained
    }
}
set west [list [$die xMin] [$die yMin] [expr {[$die xMin] + $margin}] [$die yMax]]
set west_found [markers west $west]
set west_pins 0
foreach bterm [$block getBTerms] {
    set edge_shape [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {$edge_shape eq "" || [$edge_shape xMin] != [$die xMin] || [$edge_shape getTechLayer] ne $layer} continue
    if {[$edge_shape xMax] - [$edge_shape xMin] == $pin_length} { incr west_pins }
}

put_line ""
put_line "Markers within 1 um of an edge:"
put_line [format "  %-30s %6s  %s" "edge" "count" "types"]
put_line [format "  %-30s %6d  %s" "notch edge, [llength $pins] smp_* pins" [llength $found] [by_type $found]]
put_line [format "  %-30s %6d  %s" "west edge, $west_pins pins alike" [llength $west_found] [by_type $west_found]]
verdict [expr {[llength $found] > 0 && $explained == [llength $found]}] \
    "each of the [llength $found] markers at the notch edge lies on it between an smp_* pin and an obstruction"

# ------------------------------------------------------------------------------
# One pin moved
# ------------------------------------------------------------------------------
# The lowest pin without its wire, set back from the notch edge by up to M4's
# spacing to wide metal (0.072 um), then moved on its track grid to the middle
# of the box's east edge below the notch.
set name [$probe getName]
set wire [[$probe getNet] getWire]
if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
lassign $pin_box x0 y0 x1 y1
set window [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]

put_line ""
put_line "Pin $name without its wire:"
put_line [format "  %-40s %6s  %s" "place" "count" "types"]
set moved {}
foreach setback {0 0.001 0.024 0.071 0.072} {
    set shift [dbu $setback]
    reshape $probe [expr {$x0 - $shift}] $y0 [expr {$x1 - $shift}] $y1
    set own [of_net [markers setback_$setback $window] $name]
    dict set moved $setback [llength $own]
    put_line [format "  %-40s %6d  %s" [format "end %.3f um short of the notch edge" $setback] [llength $own] [by_type $own]]
}

lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin tracks step
set drop [expr {(($y0 - $notch_y / 2) / $step) * $step}]
set east [list [expr {[$die xMax] - $pin_length}] [expr {$y0 - $drop}] [$die xMax] [expr {$y1 - $drop}]]
reshape $probe {*}$east
lassign $east ex0 ey0 ex1 ey1
set east_found [of_net [markers east [list [expr {$ex0 - $margin}] [expr {$ey0 - $margin}] [$die xMax] [expr {$ey1 + $margin}]]] $name]
put_line [format "  %-40s %6d  %s" [format "on the east edge at y = %.3f um" [um $ey0]] [llength $east_found] [by_type $east_found]]
verdict [expr {![llength $east_found] && [dict get $moved 0] > 0}] \
    "the pin that is marked on the notch edge is clean on a straight edge of the box"

# ------------------------------------------------------------------------------
# Without the reserved obstruction
# ------------------------------------------------------------------------------
# The pin goes back to its place, and the reserved obstruction on the pins'
# layer is removed; the floorplan's blockage stays.
reshape $probe {*}$pin_box
foreach obstruction $reserved { odb::dbObstruction_destroy $obstruction }
set bare [markers bare $column]
put_line ""
put_line [format "Markers at the notch edge without the reserved obstruction on %s: %d (%s)" \
    [$layer getName] [llength $bare] [by_type $bare]]
verdict [expr {[llength $reserved] > 0 && ![llength $bare]}] \
    "every marker at the notch edge is against the reserved obstruction, none against the floorplan's blockage"

put_line ""
put_line [format "%s %d of the checks above failed" [expr {$failed ? "FAIL" : "PASS"}] $failed]
close $report
exit [expr {$failed ? 1 : 0}]
