# ==============================================================================
# report_macro_clocks.tcl : clock insertion delay at each macro clock pin
# ==============================================================================

source [file dirname [info script]]/timing_setup.tcl

# Late arrival of the rising clock edge at a pin, or nothing if none reaches it
proc late_arrival {pin} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    foreach line [split $text \n] {
        if {[regexp {^\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $line -> clock early late]} {
            return $late
        }
    }
    return ""
}

# ------------------------------------------------------------------------------
# Registers of clk, for the mean
# ------------------------------------------------------------------------------
set sum 0.0
set count 0
foreach pin [get_pins -hierarchical -filter "is_register_clock == 1"] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory] || [get_property [get_lib_cells -of_objects $cell] is_clock_gate]} continue
    set late [late_arrival $pin]
    if {$late eq ""} continue
    set sum [expr {$sum + $late}]
    incr count
}
if {!$count} { error "no register clock pin has an arrival" }
set mean [expr {$sum / $count}]

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------
set report [open $env(CHECK_REPORT) w]
puts $report "Clock insertion delay at the macro clock pins, mode func, SS corner"
puts $report "Layout:     $env(FLOW_INPUT) ($env(CHECK_STAGE))"
puts $report "Parasitics: $parasitics, clocks $clocks_kind"
puts $report [format "Mean of %d register clock pins: %.1f ps" $count $mean]
puts $report ""
puts $report [format "%-44s %-5s %10s %12s" Macro Pin "Late (ps)" "Less mean"]
set failures 0
foreach cell [lsort [lmap cell [get_cells -hierarchical *] { if {[get_property $cell is_memory]} { set cell } else continue }]] {
    foreach pin [lsort [lmap pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[regexp {clk$} [get_full_name $pin]]} { get_full_name $pin } else continue }]] {
        set late [late_arrival [get_pins $pin]]
        if {$late eq ""} {
            puts $report [format "%-44s %-5s %10s" [get_full_name $cell] [file tail $pin] "none"]
            incr failures
            continue
        }
        puts $report [format "%-44s %-5s %10.1f %12.1f" [get_full_name $cell] [lindex [split $pin /] end] $late \
            [expr {$late - $mean}]]
    }
}
puts $report ""
puts $report [expr {$failures ? "FAIL $failures macro clock pins have no clock arrival" : "PASS every macro clock pin has a clock arrival"}]
close $report
if {$failures} { exit 1 }
