# ==============================================================================
# setup.tcl : libraries, design, constraints and wire values
# ==============================================================================

set platform $env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM
set lef_dir  $platform/lef
set macros   {fakeram_256x64 fakeregfile_128x64 fakeram_256x128}

# ------------------------------------------------------------------------------
# Slow corner libraries
# ------------------------------------------------------------------------------
# The first library sets ps and fF; the macros' views are typical only.
foreach vt {LVT RVT SLVT} {
    read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_*.lib.gz]
    read_liberty [glob $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_*.lib.gz]
    read_liberty [glob $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_*.lib.gz]
    read_liberty [glob $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_*.lib.gz]
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
# A stage starts from the netlist or from the database of the stage before.
if {[string match *.odb $env(FLOW_INPUT)]} {
    read_db $env(FLOW_INPUT)
} else {
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macros {
        read_lef $lef_dir/$macro.lef
    }
    read_verilog $env(FLOW_INPUT)
    link_design $env(DESIGN_TOP)
}

read_sdc $env(SDC_FILE)

# ------------------------------------------------------------------------------
# Wires and cells
# ------------------------------------------------------------------------------
source $platform/setRC.tcl

# The platform leaves M8 and M9 without resistance, which the grid's drop
# analysis refuses; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Signals route on M2 to M7 (M1 stays inside the cells), clocks from M4 up;
# M8 and M9 carry only the supply mesh. A floorplan sets them once its tracks
# are made.
proc set_layers {} { set_routing_layers -signal M2-M7 -clock M4-M7 }
if {[string match *.odb $env(FLOW_INPUT)]} { set_layers }

# Repair keeps to the cells that synthesis may use; no flop without a scan
# twin comes back.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}

# ------------------------------------------------------------------------------
# Tool settings
# ------------------------------------------------------------------------------
if {[info exists env(FLOW_HOOK_SETUP)] && $env(FLOW_HOOK_SETUP) ne ""} {
    source $env(FLOW_HOOK_SETUP)
}
