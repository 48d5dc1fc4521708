# ==============================================================================
# report_path_classes.tcl : worst path of each timing class
# ==============================================================================

source [file dirname [info script]]/timing_setup.tcl

# Setup in a slow session, hold in a fast one
set check [expr {[info exists env(PATH_CHECK)] ? $env(PATH_CHECK) : "setup"}]
if {$check ni {setup hold}} { error "PATH_CHECK must be setup or hold, not $check" }
set delay [expr {$check eq "setup" ? "max" : "min"}]

# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------
set memories [get_cells -filter "is_memory == 1" *]
set core_registers {}
set fabric_registers {}
foreach pin [get_pins -hierarchical -filter "is_register_clock == 1"] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory] || [get_property [get_lib_cells -of_objects $cell] is_clock_gate]} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} continue
    if {[get_full_name $clocks] eq "clk"} { lappend core_registers $cell } else { lappend fabric_registers $cell }
}

proc inputs_of {pattern} { get_ports -quiet -filter "direction == input" $pattern }
proc outputs_of {pattern} { get_ports -quiet -filter "direction == output" $pattern }
proc data_inputs {cell} {
    get_pins -of_objects $cell -filter "direction == input && is_clock == 0 && is_register_clock == 0"
}

set classes [list \
    "register to register, clk"     [list -from $core_registers -to $core_registers] \
    "register to register, fab_clk" [list -from $fabric_registers -to $fabric_registers]]
foreach memory $memories {
    set name [get_full_name $memory]
    lappend classes "from $name" [list -from $memory]
    lappend classes "into $name" [list -to [data_inputs $memory]]
}
set gates [get_cells -hierarchical -filter "is_clock_gate == 1" *]
lappend classes "clock gate enables" [list -to [get_pins -of_objects $gates -filter "direction == input && is_clock == 0"]]
lappend classes \
    "blk_* inputs"                 [list -from [inputs_of blk_*]] \
    "blk_* outputs"                [list -to [outputs_of blk_*]] \
    "smp_* outputs"                [list -to [outputs_of smp_*]] \
    "fab_* inputs"                 [list -from [inputs_of fab_*]] \
    "fab_* outputs"                [list -to [outputs_of fab_*]] \
    "test inputs"                  [list -from [concat [inputs_of scan_*] [get_ports test_mode]]] \
    "scan outputs"                 [list -to [outputs_of scan_*]]

# Resets and crossings have no hold relation
if {$check eq "setup"} {
    lappend classes \
        "resets"                   [list -from [get_ports {rst_n fab_rst_n}]] \
        "crossing clk to fab_clk"  [list -from [get_clocks clk] -to [get_clocks fab_clk]] \
        "crossing fab_clk to clk"  [list -from [get_clocks fab_clk] -to [get_clocks clk]]
}

# ------------------------------------------------------------------------------
# Worst path of each class
# ------------------------------------------------------------------------------
set rows {}
set failures {}
foreach {class arguments} $classes {
    set paths [find_timing_paths {*}$arguments -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        lappend failures "$class has no timed path"
        lappend rows [list $class - - - -]
        continue
    }
    set path  [lindex $paths 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    set arrival [get_property $path arrival]
    if {![string is double -strict $slack]} {
        lappend failures "$class has no slack"
        lappend rows [list $class - - $start $end]
        continue
    }
    if {$slack < 0} { lappend failures [format "%s misses %s by %.1f ps" $class $check [expr {-$slack}]] }
    lappend rows [list $class [format %.1f $slack] [format %.1f $arrival] $start $end]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set corner_name [lindex $corners 0]
set report [open $env(CHECK_REPORT) w]
puts $report "Worst $check path by class, mode func, $corner_name corner"
puts $report "Layout:     $env(FLOW_INPUT) ($env(CHECK_STAGE))"
puts $report "Parasitics: $parasitics, clocks $clocks_kind"
puts $report ""
puts $report [format "%-44s %10s %10s  %s" Class "Slack (ps)" "Arrival" "Startpoint -> endpoint"]
foreach row $rows {
    lassign $row class slack arrival start end
    puts $report [format "%-44s %10s %10s  %s -> %s" $class $slack $arrival $start $end]
}
puts $report ""
foreach failure $failures { puts $report "FAIL $failure" }
if {![llength $failures]} { puts $report "PASS every class meets $check" }
close $report
exit [expr {[llength $failures] ? 1 : 0}]
