# ==============================================================================
# layout_netlist.tcl : Verilog netlist of a layout database
# ==============================================================================

read_db $env(SCRIPT_INPUT)

# Cells without logic (taps, fill, decaps) have no simulation model
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $env(SCRIPT_OUTPUT)
