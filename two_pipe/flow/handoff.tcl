# ==============================================================================
# handoff.tcl : abstract, netlists and constraints of the routed block
# ==============================================================================

# The database holds the clock trees, so port budgets follow them.
set ::clock_tree_built 1
source $env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set top   $env(DESIGN_TOP)
set out   $env(FLOW_OUTPUT)
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
# Every layer is blocked over the box, and then each obstruction is cut back
# to the L. The smp_* pins are reached across the notch, which holds the DAC
# interface block, so the notch must stay free at the top level.
set lef $out/$top.lef
write_abstract_lef -bloat_occupied_layers $lef

# The L as rectangles, one for each band between the outline's corners
set points [[$block getDieAreaPolygon] getPoints]
set ys [lsort -integer -unique [lmap point $points { lindex $point 1 }]]
set pieces {}
foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
    set middle [expr {($y0 + $y1) / 2.0}]
    set xs {}
    foreach point $points next [concat [lrange $points 1 end] [lrange $points 0 0]] {
        lassign $point x_a y_a
        lassign $next x_b y_b
        if {$x_a == $x_b && min($y_a, $y_b) < $middle && $middle < max($y_a, $y_b)} { lappend xs $x_a }
    }
    foreach {x0 x1} [lsort -integer $xs] {
        lappend pieces [format "RECT %.3f %.3f %.3f %.3f ;" \
            [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
    }
}

set die [$block getDieArea]
set box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($dbu)} }]
set stream [open $lef]
set lines [split [read $stream] \n]
close $stream
set obstruction [lsearch -regexp $lines {^\s*OBS\s*$}]
if {$obstruction < 0} { error "no obstructions in $lef" }
set written [lrange $lines 0 $obstruction]
set cut 0
foreach line [lrange $lines [expr {$obstruction + 1}] end] {
    if {[regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x0 y0 x1 y1]} {
        foreach value [list $x0 $y0 $x1 $y1] expected $box {
            if {abs($value - $expected) > 0.0005} { error "obstruction other than the whole box in $lef: $line" }
        }
        foreach piece $pieces { lappend written "$indent$piece" }
        incr cut
    } else {
        lappend written $line
    }
}
set stream [open $lef w]
puts -nonewline $stream [join $written \n]
close $stream
puts "Obstructions cut back to the L: $cut layers, [llength $pieces] rectangles each"

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------
# Without supplies for timing and simulation, where taps and fill have no
# model; with supplies and every cell for layout versus schematic.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out/$top.v
write_verilog -include_pwr_gnd $out/${top}_pg.v

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# One file for each mode, with the port budgets as numbers and their reference
# registers as this layout gives them at every corner. The library list and
# the slow library named on set_driving_cell are taken out, so that the top
# can read the file at any corner.
foreach {mode file} $modes {
    set sdc $out/${top}_$mode.sdc
    write_sdc -mode $mode -no_timestamp $sdc
    set stream [open $sdc]
    set lines [split [read $stream] \n]
    close $stream
    set written {}
    foreach line $lines {
        if {[string match "# libraries:*" $line]} continue
        if {[string match "set_driving_cell *" $line]} { regsub { -library \S+} $line {} line }
        lappend written $line
    }
    set stream [open $sdc w]
    puts -nonewline $stream [join $written \n]
    close $stream
}
