# ==============================================================================
# clone.tcl : copies of control registers, test port buffer
# ==============================================================================

source $env(FLOW_DIR)/setup.tcl
source $env(FLOW_DIR)/fanout.tcl

set out $env(FLOW_OUTPUT)

# ------------------------------------------------------------------------------
# Registers over the limit
# ------------------------------------------------------------------------------
set before [lindex [lsort -integer -decreasing -index 1 [control_registers]] 0 1]
set report [open $out/clones.txt w]
puts $report [format "%-70s %6s %7s" register loads copies]
close $report
limit_control_fanout $out/clones.txt

# ------------------------------------------------------------------------------
# Test mode buffer
# ------------------------------------------------------------------------------
# Port buffering leaves out test_mode, which is under case analysis in the
# functional constraints.
insert_buffer -net test_mode -buffer_cell BUFx4_ASAP7_75t_R -buffer_name test_mode_buffer -net_name test_mode_buffered

# ------------------------------------------------------------------------------
# Legalize and repair
# ------------------------------------------------------------------------------
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup
limit_control_fanout $out/clones.txt
detailed_placement
improve_placement
check_placement

write_db  $out/clone.odb
write_def $out/clone.def

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {fanout} -digits 1 > $out/paths.txt

set after [lindex [lsort -integer -decreasing -index 1 [control_registers]] 0]
set cloned 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^SDF} [[$inst getMaster] getName]] && [regexp {_clone[0-9]+$} [$inst getName]]} { incr cloned }
}
set lengths [dict create]
dict for {chain walk} [scan_walk_chains] {
    dict lappend lengths [dict get $walk clock] [llength [dict get $walk members]]
}
set summary [open $out/summary.txt w]
puts $summary [format "%-34s %10.1f ps" "setup WNS" [sta::worst_slack -max]]
puts $summary [format "%-34s %10.1f ps" "setup TNS" [sta::total_negative_slack -max]]
puts $summary [format "%-34s %10d" "register copies" $cloned]
puts $summary [format "%-34s %10d" "largest control fanout before" $before]
puts $summary [format "%-34s %10d (%s)" "largest control fanout after" [lindex $after 1] [register_name [lindex $after 0]]]
dict for {clock sizes} $lengths {
    puts $summary [format "%-34s %10s" "scan chain lengths, $clock" [tcl::mathfunc::min {*}$sizes]-[tcl::mathfunc::max {*}$sizes]]
}
close $summary
