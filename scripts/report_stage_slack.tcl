# ==============================================================================
# report_stage_slack.tcl : worst setup slack of each pipeline stage
# ==============================================================================

source [file dirname [info script]]/timing_setup.tcl

# Slack that every stage must keep, in ps; release 1.2 keeps 25
set margin [expr {[info exists env(STAGE_SLACK_MARGIN)] ? $env(STAGE_SLACK_MARGIN) : 0}]

# ------------------------------------------------------------------------------
# Stages by instance path
# ------------------------------------------------------------------------------
# Registers, clock gates and memories of the units below belong to exactly
# one stage. The forward transform's own registers go with the stage that
# they feed: the input register and block timer with S1, the twiddle count
# and the CT0 write side with the twiddle, the CT0 read side and the output
# framing with S2. In the inverse transform the input register goes with S3,
# and the CT1 lines and the output register with S4.
set pipe {^g_pipe\[([0-9]+)\]\.}
set end  {[.\[$]}
set stages [list \
    "S1"              "${pipe}u_fwd\\.(u_s1|u_clock_gate|busy_count|s1_data|s1_first|sideband_in|timer_count|timer_running)$end" \
    "forward twiddle" "${pipe}u_fwd\\.(u_twiddle|u_twiddle_multiply|u_ct0|twiddle_count|exponent|write_count|write_running|write_transposed|ct_write|ct_write_address|ct_write_high)$end" \
    "S2"              "${pipe}u_fwd\\.(u_s2|read_count|read_running|read_transposed|sideband_turn|ct_read|ct_read_first|ct_read_address|ct_read_high|ct_data_first|ct_data_high|s2_data|s2_first|out_valid|out_count|out_pol|out_coef_sel)$end" \
    "S3"              "${pipe}u_inv\\.(u_gate|u_row_stage\[1-4\]|u_row_line\[1-4\]|u_row_rotate|first_q|pol_q|data_q|blocks)$end" \
    "inverse twiddle" "${pipe}u_inv\\.u_twiddle\\." \
    "S4"              "${pipe}u_inv\\.(u_column_stage\[1-4\]|u_column_line\[1-4\]|u_column_rotate|u_lines|u_ct1|out_valid|out_first|out_pol|out_position)$end" \
    "bin multiply"    "${pipe}u_mirror\\." \
    "reciprocal"      {^u_coef\.u_engine\.u_reciprocal\.}]
set units {^(g_pipe\[[0-9]+\]\.(u_fwd|u_inv|u_mirror)|u_coef\.u_engine\.u_reciprocal)\.}

# ------------------------------------------------------------------------------
# Members of each stage
# ------------------------------------------------------------------------------
# Scan pins are left out: scan_en is not held in functional mode, and the
# shift paths are timed in shift mode.
set members [dict create]
set unplaced {}
set doubled {}
foreach inst [get_cells *] {
    if {![get_property $inst is_sequential] && ![get_property $inst is_clock_gate]
        && ![get_property $inst is_macro] && ![get_property $inst is_memory]} continue
    set name [get_full_name $inst]
    if {![regexp $units $name]} continue
    set found {}
    foreach {stage pattern} $stages {
        if {[regexp $pattern $name -> pipe_index]} {
            lappend found [list $stage [expr {$pipe_index eq "" ? "-" : $pipe_index}]]
        }
    }
    if {[llength $found] == 0} {
        lappend unplaced $name
    } elseif {[llength $found] > 1} {
        lappend doubled "$name ([join [lmap item $found {lindex $item 0}] {, }])"
    } else {
        dict lappend members [lindex $found 0] $inst
    }
}

# ------------------------------------------------------------------------------
# Worst slack of each stage
# ------------------------------------------------------------------------------
# A register that synthesis kept with a tied input has no path to time. Any
# other input without slack fails.
proc tied {pin} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} { return 0 }
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $drivers] != 1 || [llength [get_ports -quiet -of_objects $net]]} { return 0 }
        set cell [get_cells -of_objects $drivers]
        set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
        if {![llength $inputs]} { return 1 }
        if {[llength $inputs] != 1 || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} { return 0 }
        set pin $inputs
    }
    return 0
}

set pipes [lsort -unique [lmap key [dict keys $members] { lindex $key 1 }]]
set pipes [lsearch -all -inline -not $pipes -]
if {![llength $pipes]} { set pipes 0 }

set rows {}
set failures {}
set untimed_pins {}
foreach {stage pattern} $stages {
    foreach pipe_index [expr {[string match {^g_pipe*} $pattern] ? $pipes : "-"}] {
        set key [list $stage $pipe_index]
        set cells [expr {[dict exists $members $key] ? [dict get $members $key] : {}}]
        set worst ""
        set worst_pin ""
        set endpoints 0
        set constant 0
        set untimed 0
        foreach inst $cells {
            foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
                if {[get_property $pin is_clock] || [get_property $pin is_register_clock]} continue
                if {[get_property [get_property $pin liberty_port] name] in {SI SE}} continue
                set slack [get_property $pin slack_max]
                incr endpoints
                if {![string is double -strict $slack] || abs($slack) > 1e20} {
                    if {[tied $pin]} {
                        incr constant
                    } else {
                        incr untimed
                        lappend untimed_pins [get_full_name $pin]
                    }
                    continue
                }
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                    set worst_pin [get_full_name $pin]
                }
            }
        }
        lappend rows [list $stage $pipe_index [llength $cells] $endpoints $constant $worst $worst_pin]
        if {![llength $cells]} {
            lappend failures "$stage (pipe $pipe_index) has no register"
        } elseif {$worst eq ""} {
            lappend failures "$stage (pipe $pipe_index) has no timed endpoint"
        } elseif {$worst < $margin} {
            lappend failures [format "%s (pipe %s) misses %.0f ps by %.1f ps" $stage $pipe_index $margin [expr {$margin - $worst}]]
        }
        if {$untimed} { lappend failures "$stage (pipe $pipe_index) has $untimed untimed endpoints" }
    }
}
foreach name [lrange $untimed_pins 0 9] { lappend failures "$name has no timed path" }
foreach name [lrange $unplaced 0 9] { lappend failures "$name is in no stage" }
if {[llength $unplaced] > 10} { lappend failures "[expr {[llength $unplaced] - 10}] more are in no stage" }
foreach entry [lrange $doubled 0 9] { lappend failures "$entry is in several stages" }
if {$env(CHECK_STAGE) ni {floorplan place cts} && !$routed} {
    lappend failures "the $env(CHECK_STAGE) database has no routed wires"
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set report [open $env(CHECK_REPORT) w]
puts $report "Setup slack by pipeline stage, mode func, SS corner"
puts $report "Layout:     $env(FLOW_INPUT) ($env(CHECK_STAGE))"
puts $report "Parasitics: $parasitics, clocks $clocks_kind"
puts $report ""
puts $report [format "%-16s %4s %9s %9s %5s %12s  %s" Stage Pipe Registers Endpoints Tied "Slack (ps)" "Worst endpoint"]
foreach row $rows {
    lassign $row stage pipe_index cells endpoints constant worst pin
    puts $report [format "%-16s %4s %9d %9d %5d %12s  %s" $stage $pipe_index $cells $endpoints $constant \
        [expr {$worst eq "" ? "-" : [format %.1f $worst]}] $pin]
}
puts $report ""
foreach failure $failures { puts $report "FAIL $failure" }
if {![llength $failures]} {
    set spare [expr {$margin > 0 ? [format " with %.0f ps to spare" $margin] : ""}]
    puts $report "PASS every stage meets setup$spare, and every register of the units is in exactly one stage"
}
close $report
exit [expr {[llength $failures] ? 1 : 0}]
