# ==============================================================================
# report_shared_buses.tcl : length and slack of the buses that the pipes share
# ==============================================================================
# Specification, section 11.8: the input banks' read data reaches both forward
# transforms, the coefficient word both bin multiplies, and both inverse
# transforms reach the output merge. For each bus and pipe the report gives
# the worst setup slack at SS, the endpoints, and the longest and mean
# distance between a path's start and end cells, measured centre to centre
# along x and y, over the worst path of every endpoint.

# Run from the root of the project or of its copy, whose scripts/timing_setup.tcl
# is the same file
source scripts/timing_setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc centre {name} {
    global block dbu
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { return {} }
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc cells_of {pattern} {
    set cells [get_cells -quiet $pattern]
    if {![llength $cells]} { error "no cell matches $pattern" }
    return $cells
}

# Bus, pipe, from, to. A ? stands for each bracket of a generate name.
set buses [list \
    "input bank to column buffer"      -  [cells_of u_inbuf.g_bank?*?.u_sram.u_macro] [cells_of u_inbuf.*] \
    "column buffer to forward"         0  [cells_of u_inbuf.*] [cells_of g_pipe?0?.u_fwd.*] \
    "column buffer to forward"         1  [cells_of u_inbuf.*] [cells_of g_pipe?1?.u_fwd.*] \
    "coefficient word to bin multiply" 0  [cells_of u_coef.*] [cells_of g_pipe?0?.u_mirror.*] \
    "coefficient word to bin multiply" 1  [cells_of u_coef.*] [cells_of g_pipe?1?.u_mirror.*] \
    "inverse transform to output"      0  [cells_of g_pipe?0?.u_inv.*] [cells_of u_outbuf.*] \
    "inverse transform to output"      1  [cells_of g_pipe?1?.u_inv.*] [cells_of u_outbuf.*]]

set rows {}
set failures {}
foreach {bus pipe from to} $buses {
    set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 20000 \
                   -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        lappend failures "$bus, pipe $pipe, has no timed path"
        continue
    }
    set worst {}
    set longest 0.0
    set total 0.0
    set counted 0
    foreach path $paths {
        set start [get_cells -of_objects [get_property $path startpoint]]
        set end   [get_cells -of_objects [get_property $path endpoint]]
        set a [centre [get_full_name $start]]
        set b [centre [get_full_name $end]]
        if {![llength $a] || ![llength $b]} {
            lappend failures "$bus, pipe $pipe: no place for [get_full_name $start] or [get_full_name $end]"
            continue
        }
        set distance [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
        if {![llength $worst]} { set worst [list [get_property $path slack] $distance [get_full_name $start] [get_full_name $end]] }
        set longest [expr {max($longest, $distance)}]
        set total [expr {$total + $distance}]
        incr counted
    }
    lassign $worst slack worst_distance start end
    if {![string is double -strict $slack]} {
        lappend failures "$bus, pipe $pipe, has no slack"
        continue
    }
    if {$slack < 0} { lappend failures [format "%s, pipe %s, misses setup by %.1f ps" $bus $pipe [expr {-$slack}]] }
    lappend rows [list $bus $pipe [format %.1f $slack] $counted [format %.1f $worst_distance] \
                      [format %.1f $longest] [format %.1f [expr {$counted ? $total / $counted : 0}]] "$start -> $end"]
}

set report [open $env(CHECK_REPORT) w]
puts $report "Buses shared by the pipes, setup at [lindex $corners 0], mode func"
puts $report "Layout:     $env(FLOW_INPUT) ($env(CHECK_STAGE))"
puts $report "Parasitics: $parasitics, clocks $clocks_kind"
puts $report "Distance:   x plus y between the centres of a path's start and end cells, in um"
puts $report ""
puts $report [format "%-34s %4s %10s %9s %9s %9s %9s  %s" Bus Pipe "Slack ps" Endpoints "Worst um" "Max um" "Mean um" "Worst path"]
foreach row $rows {
    puts $report [format "%-34s %4s %10s %9s %9s %9s %9s  %s" {*}$row]
}
puts $report ""
foreach failure $failures { puts $report "FAIL $failure" }
if {![llength $failures]} { puts $report "PASS every shared bus meets setup" }
close $report
exit [expr {[llength $failures] ? 1 : 0}]
