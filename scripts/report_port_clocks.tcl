# ==============================================================================
# report_port_clocks.tcl : clock insertion delay and skew at port registers
# ==============================================================================

source [file dirname [info script]]/timing_setup.tcl

# ------------------------------------------------------------------------------
# Interfaces
# ------------------------------------------------------------------------------
# Clock and reset ports, scan_en and test_mode reach no port register of their
# own and stay out.
set interfaces {
    "blocks in"    input  {blk_*}
    "blocks out"   output {blk_*}
    "samples out"  output {smp_*}
    "reports in"   input  {fab_rpt_*}
    "reports out"  output {fab_rpt_*}
    "control in"   input  {fab_h*}
    "control out"  output {fab_h* fab_irq}
    "scan in"      input  {scan_in*}
    "scan out"     output {scan_out*}
}

# Early and late arrival of the rising clock edge at a register clock pin, as
# the timer reports it, or nothing for a pin that no clock reaches.
proc clock_arrival {pin} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    foreach line [split $text \n] {
        if {[regexp {^\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $line -> clock early late]} {
            return [list $clock $early $late]
        }
    }
    return {}
}

proc clock_pins {cell} {
    get_pins -quiet -of_objects $cell -filter "direction == input && is_register_clock == 1"
}

# Registers and memories next to a port, as {name {cell ports}}
proc port_registers {direction ports} {
    set cells [dict create]
    foreach port $ports {
        if {$direction eq "input"} {
            set ends [get_fanout -from $port -endpoints_only]
        } else {
            set ends [get_fanin -to $port -startpoints_only]
        }
        foreach pin $ends {
            if {[get_property $pin is_port]} continue
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_sequential] || [get_property $cell is_macro] || [get_property $cell is_memory]} {
                set name [get_full_name $cell]
                dict set cells $name cell $cell
                dict set cells $name ports [get_full_name $port] 1
            }
        }
    }
    return $cells
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# ------------------------------------------------------------------------------
# Mean late arrival over all registers of each clock
# ------------------------------------------------------------------------------
set all_late [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    set arrival [clock_arrival $pin]
    if {[llength $arrival]} { dict lappend all_late [lindex $arrival 0] [lindex $arrival 2] }
}
set clock_mean [dict create]
dict for {clock values} $all_late { dict set clock_mean $clock [mean $values] }

# ------------------------------------------------------------------------------
# Port registers by interface and clock
# ------------------------------------------------------------------------------
set rows {}
set failures {}
foreach {name direction patterns} $interfaces {
    set ports [get_ports -quiet -filter "direction == $direction" $patterns]
    if {![llength $ports]} {
        lappend failures "$name: no port matches $patterns"
        continue
    }
    set cells [port_registers $direction $ports]
    if {![llength $cells]} {
        lappend failures "$name: no register at its [llength $ports] ports"
        continue
    }
    set by_clock [dict create]
    set clock_ports [dict create]
    set unclocked {}
    dict for {cell_name entry} $cells {
        set cell [dict get $entry cell]
        set pins [clock_pins $cell]
        set arrivals [lmap pin $pins { clock_arrival $pin }]
        set arrivals [lsearch -all -inline -not $arrivals {}]
        if {![llength $arrivals]} {
            lappend unclocked $cell_name
            continue
        }
        foreach arrival $arrivals {
            lassign $arrival clock early late
            dict lappend by_clock $clock [list $early $late $cell_name]
            foreach port [dict keys [dict get $entry ports]] { dict set clock_ports $clock $port 1 }
        }
    }
    if {[llength $unclocked]} {
        lappend failures "$name: [llength $unclocked] registers without a clock, such as [lindex $unclocked 0]"
    }
    dict for {clock entries} $by_clock {
        set lates [lmap entry $entries { lindex $entry 1 }]
        set earliest [lindex [lsort -real -index 0 $entries] 0]
        set latest [lindex [lsort -real -index 1 $entries] end]
        set interface_mean [mean $lates]
        lappend rows [list $name $clock [dict size [dict get $clock_ports $clock]] [llength $entries] \
            [lindex $earliest 0] [lindex $latest 1] [expr {[lindex $latest 1] - [tcl::mathfunc::min {*}$lates]}] \
            [expr {$interface_mean - [dict get $clock_mean $clock]}] [lindex $latest 2]]
    }
}

# A database after the clock tree with no delay at any port register still
# has ideal clocks.
if {$tree_built && [llength $rows] && [tcl::mathfunc::max {*}[lmap row $rows { lindex $row 5 }]] <= 0} {
    lappend failures "clocks are propagated, but no port register sees any insertion delay"
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set report [open $env(CHECK_REPORT) w]
puts $report "Clock arrival at the port registers, mode func, [dict get $corner_tags [lindex $corners 0]] corner, in ps"
puts $report "Layout:     $env(FLOW_INPUT) ($env(CHECK_STAGE))"
puts $report "Parasitics: $parasitics, clocks $clocks_kind"
puts $report ""
puts $report "Insertion delay is the late arrival of the rising edge. Skew is the spread of"
puts $report "the late arrivals within an interface, and the offset is the interface's mean"
puts $report "against the mean over every register of its clock."
puts $report ""
puts $report [format "%-12s %-8s %5s %9s %8s %8s %7s %7s  %s" Interface Clock Ports Registers \
    "Earliest" "Latest" Skew Offset "Latest register"]
foreach row $rows {
    lassign $row name clock ports registers earliest latest skew offset cell
    puts $report [format "%-12s %-8s %5d %9d %8.1f %8.1f %7.1f %7.1f  %s" \
        $name $clock $ports $registers $earliest $latest $skew $offset $cell]
}
puts $report ""
dict for {clock value} $clock_mean {
    puts $report [format "Mean late arrival of %s over %d registers: %.1f ps" $clock [llength [dict get $all_late $clock]] $value]
}
puts $report ""
foreach failure $failures { puts $report "FAIL $failure" }
if {![llength $failures]} {
    puts $report "PASS every interface has clocked port registers"
}
close $report
exit [expr {[llength $failures] ? 1 : 0}]
