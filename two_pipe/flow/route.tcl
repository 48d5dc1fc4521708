# ==============================================================================
# route.tcl : global route, repair, detailed route
# ==============================================================================

# The database holds the clock trees, so port budgets follow them.
set ::clock_tree_built 1
source $env(FLOW_DIR)/setup.tcl
source $env(FLOW_DIR)/report.tcl
source $env(FLOW_DIR)/fanout.tcl

set out $env(FLOW_OUTPUT)

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
global_route -congestion_report_file $out/congestion.rpt -verbose

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -format end -digits 1 > $out/ends_before_repair.txt

repair_design
# Repair stops at 35 ps of setup slack rather than 0, 10 ps above the 25 ps
# that every stage must keep at sign-off, so that the worst paths keep room
# for detailed routing and the sign-off extraction.
repair_timing -setup_margin 35 -hold_margin 15

# Register copies whose loads the repair moved back, and their hold buffers
set report [open $out/clones.txt w]
puts $report [format "%-70s %6s %7s" register loads copies]
close $report
if {[limit_control_fanout $out/clones.txt]} {
    repair_timing -setup_margin 35 -hold_margin 15
}

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_incremental.rpt

estimate_parasitics -global_routing
stage_summary $out/global_route.txt

# ------------------------------------------------------------------------------
# Antennas and detailed route
# ------------------------------------------------------------------------------
# The kit's technology LEF states no antenna rules, so these checks can only
# confirm that none is broken; no diodes are planned.
check_antennas -report_file $out/antenna_global.txt
detailed_route -output_drc $out/drc.rpt -verbose 1
check_antennas -report_file $out/antenna.txt

write_db  $out/route.odb
write_def $out/route.def

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
foreach {mode sdc} $modes {
    foreach corner $corners {
        set scene ${mode}_$corner
        report_checks -path_delay max -scenes $scene -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/setup_$scene.txt
        report_checks -path_delay min -scenes $scene -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/hold_$scene.txt
    }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
stage_summary $out/summary.txt
