# ==============================================================================
# equivalence_netlist.tcl : netlist of a layout for the equivalence check
# ==============================================================================

read_db $env(FLOW_INPUT)

set block  [ord::get_db_block]
set folder [file dirname $env(CHECK_REPORT)]

# The RTL ties scan_out low and the chains drive it here, so both designs
# lose these ports. Placement marks the port nets don't-touch, which only
# the layout needs. Cells without logic (taps, fill) stay out.
set removed {}
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        lappend removed [$bterm getName]
        set net [$bterm getNet]
        if {$net ne "NULL"} { $net setDoNotTouch 0 }
        odb::dbBTerm_destroy $bterm
    }
}

set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $folder/in/net.v

set report [open $env(CHECK_REPORT) w]
puts $report "Netlist of $env(FLOW_INPUT) for the equivalence check"
puts $report "ports removed      [llength $removed] ([lindex $removed 0] ...)"
puts $report "masters left out   [llength $physical] without logic (taps, fill, decaps)"
close $report
exit [expr {[llength $removed] ? 0 : 1}]
