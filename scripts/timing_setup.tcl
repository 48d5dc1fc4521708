# ==============================================================================
# timing_setup.tcl : layout, constraints and parasitics for the reports
# ==============================================================================

# From the clock tree on, clocks propagate and the port delays count from the
# mean arrival at the registers, as in sign-off. The constraints see this only
# if it is set before they are read.
set tree_built [expr {$env(CHECK_STAGE) ni {floorplan place}}]
if {$tree_built} { set clock_tree_built 1 }

source $env(FLOW_DIR)/setup.tcl

if {$tree_built} { set_propagated_clock [all_clocks] }

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

if {[info exists env(CHECK_SPEF)] && $env(CHECK_SPEF) ne ""} {
    read_spef $env(CHECK_SPEF)
    set parasitics "read from [file tail $env(CHECK_SPEF)]"
} elseif {$routed} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    set parasitics "extracted from the routed wires"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}
set clocks_kind [expr {$tree_built ? "propagated" : "ideal"}]
