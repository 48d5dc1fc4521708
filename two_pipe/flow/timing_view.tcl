# ==============================================================================
# timing_view.tcl : timing model and parasitics at one corner
# ==============================================================================

# The database holds the clock trees, so port budgets follow them.
set ::clock_tree_built 1
source $env(FLOW_DIR)/setup.tcl

# Settings of the layout tool for the model alone
if {[info exists env(FLOW_HOOK_VIEW)] && $env(FLOW_HOOK_VIEW) ne ""} {
    source $env(FLOW_HOOK_VIEW)
}

set top $env(DESIGN_TOP)
set out $env(FLOW_OUTPUT)

# With several corners loaded, every model takes the slow corner's clock to
# output, so a session holds exactly one.
if {[llength $corners] != 1} { error "timing_view.tcl takes one corner, not: $corners" }
set tag [string tolower [dict get $corner_tags $corners]]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# The kit has one set of extraction rules, so every corner extracts the same
# parasitics. SPEF is handed over at the corners in VIEW_SPEF_CORNERS.
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
if {$corners in $env(VIEW_SPEF_CORNERS)} {
    write_spef $out/${top}_$tag.spef
}
puts [format "setup WNS %s %.1f ps, hold WNS %.1f ps" $tag [sta::worst_slack -max] [sta::worst_slack -min]]

# Ports with a timed path, and whether late and early paths are timed there,
# against which the read-back holds the model's arcs
set stream [open $env(VIEW_LOG)/timed_$tag.txt w]
foreach port [lsort [lmap port [concat [all_inputs] [all_outputs]] { get_name $port }]] {
    set late  [expr {[get_property [get_ports $port] slack_max] ne "INF"}]
    set early [expr {[get_property [get_ports $port] slack_min] ne "INF"}]
    if {$late || $early} { puts $stream [list $port $late $early] }
}
close $stream

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------
# The constraints come without set_driving_cell, which the model would count
# into every arc through the clock port.
write_timing_model -library_name ${top}_$tag -cell_name $top $out/${top}_$tag.lib
