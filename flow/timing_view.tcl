# ==============================================================================
# timing_view.tcl : timing model and parasitics at one corner
# ==============================================================================

# The database holds the clock trees, so port budgets follow them.
set ::clock_tree_built 1
source $env(FLOW_DIR)/setup.tcl

set top $env(DESIGN_TOP)
set out $env(FLOW_OUTPUT)

# With several corners loaded, every model takes the slow corner's clock to
# output, so a session holds exactly one.
if {[llength $corners] != 1} { error "timing_view.tcl takes one corner, not: $corners" }
set tag [string tolower [dict get $corner_tags $corners]]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $out/${top}_$tag.spef
puts [format "setup WNS %s %.1f ps, hold WNS %.1f ps" $tag [sta::worst_slack -max] [sta::worst_slack -min]]

# Ports with a timed path, against which the read-back holds the model's arcs
set stream [open $env(VIEW_LOG)/timed_$tag.txt w]
foreach port [lsort [lmap port [concat [all_inputs] [all_outputs]] { get_name $port }]] {
    set slacks [list [get_property [get_ports $port] slack_max] [get_property [get_ports $port] slack_min]]
    if {$slacks ne {INF INF}} { puts $stream $port }
}
close $stream

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------
# The constraints come without set_driving_cell, which the model would count
# into every arc through the clock port.
write_timing_model -library_name ${top}_$tag -cell_name $top $out/${top}_$tag.lib
