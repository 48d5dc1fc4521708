# ==============================================================================
# report_slvt.tcl : share of SLVT cells in the layout
# ==============================================================================

read_db $env(FLOW_INPUT)

set limit 32.0

# Cells with logic count; macros, taps, fill, decaps and diodes do not.
set physical {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
set counts [dict create L 0 R 0 SL 0]
set left_out 0
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in $physical || [regexp {^(DECAP|FILLER)} [$master getName]]} {
        incr left_out
        continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
        dict incr counts $vt
    } else {
        lappend unknown [$master getName]
    }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set share [expr {$total ? 100.0 * [dict get $counts SL] / $total : 100.0}]

set report [open $env(CHECK_REPORT) w]
puts $report "Threshold voltage of the cells in $env(FLOW_INPUT) ($env(CHECK_STAGE))"
puts $report ""
foreach {vt name} {L LVT R RVT SL SLVT} {
    set count [dict get $counts $vt]
    puts $report [format "%-6s %8d %6.1f %%" $name $count [expr {$total ? 100.0 * $count / $total : 0}]]
}
puts $report [format "%-6s %8d" total $total]
puts $report [format "%-6s %8d   macros, taps, fill and decaps, not counted" other $left_out]
puts $report ""
set ok [expr {$total > 0 && ![llength $unknown] && $share <= $limit}]
if {[llength $unknown]} {
    puts $report "FAIL [llength $unknown] cells of no known threshold voltage, such as [lindex $unknown 0]"
}
puts $report [format "%s SLVT share %.1f %% (at most %.0f %%)" [expr {$ok ? "PASS" : "FAIL"}] $share $limit]
close $report
exit [expr {$ok ? 0 : 1}]
