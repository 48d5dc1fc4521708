# ==============================================================================
# final.tcl : fill, extracted timing, power grid and reports
# ==============================================================================

# The database holds the clock trees, so port budgets follow them.
set ::clock_tree_built 1
source $env(FLOW_DIR)/setup.tcl
source $env(FLOW_DIR)/report.tcl
source $env(FLOW_DIR)/fanout.tcl

set block [ord::get_db_block]
set out   $env(FLOW_OUTPUT)

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
# Plain fillers only: decap cells placed after routing can break spacing to
# the wires above them.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

write_db      $out/final.odb
write_def     $out/final.def
write_verilog $out/final.v

# ------------------------------------------------------------------------------
# Routing checks
# ------------------------------------------------------------------------------
drt::check_drc -output_file $out/drc.rpt
check_antennas -report_file $out/antenna.txt

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
foreach {mode sdc} $modes {
    foreach corner $corners {
        set scene ${mode}_$corner
        report_checks -path_delay max -scenes $scene -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out/setup_$scene.txt
        report_checks -path_delay min -scenes $scene -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out/hold_$scene.txt
        report_clock_skew -scenes $scene -digits 1 > $out/skew_$scene.txt
        report_clock_latency -scenes $scene -digits 1 > $out/latency_$scene.txt
    }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
stage_summary $out/summary.txt

# ------------------------------------------------------------------------------
# Control register fanout
# ------------------------------------------------------------------------------
set report [open $out/control_fanout.txt w]
puts $report [format "%-60s %6s" register loads]
foreach entry [lrange [lsort -integer -decreasing -index 1 [control_registers]] 0 19] {
    lassign $entry inst loads
    puts $report [format "%-60s %6d" [register_name $inst] $loads]
}
close $report

# ------------------------------------------------------------------------------
# Static drop
# ------------------------------------------------------------------------------
# Cells draw their power at the typical corner and each SRAM the power that
# the specification gives it. The timer's propagated activity multiplies in
# the arithmetic cones (tens of transitions a cycle at some gates), so every
# signal net is taken to switch every other cycle instead, the most that
# random data gives without glitches; clock nets switch on every edge.
set_power_activity -global -activity 0.5 -duty 0.5
set macro_power {fakeram_256x64 1.6e-3 fakeregfile_128x64 1.1e-3 fakeram_256x128 2.4e-3}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_power $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master] -corner func_typical
    }
}
report_power -scene func_typical > $out/power.txt

# The typical libraries' supply
set supply 0.70
set_pdnsim_net_voltage -net VDD -voltage $supply -corner func_typical
set_pdnsim_net_voltage -net VSS -voltage 0.0 -corner func_typical

set report [open $out/ir_drop.txt w]
puts $report [format "%-6s %9s %9s %8s" net supply "worst mV" "drop %"]
foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner func_typical -voltage_file $out/ir_$net.csv
    set stream [open $out/ir_$net.csv]
    gets $stream
    set worst 0.0
    while {[gets $stream line] >= 0} {
        set volts [lindex [split $line ,] end]
        set worst [expr {max($worst, $net eq "VDD" ? $supply - $volts : $volts)}]
    }
    close $stream
    puts $report [format "%-6s %9.3f %9.2f %8.2f" $net $supply [expr {1e3 * $worst}] [expr {100 * $worst / $supply}]]
}
close $report
