# ==============================================================================
# setup.tcl : libraries, design, constraints and wire values
# ==============================================================================

set platform $env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM
set lef_dir  $platform/lef
set macros   {fakeram_256x64 fakeregfile_128x64 fakeram_256x128}

# ------------------------------------------------------------------------------
# Libraries by corner
# ------------------------------------------------------------------------------
# Stages up to placement time the slow corner alone; later stages name their
# corners in FLOW_CORNERS. The slow libraries are read first, because the first
# library sets ps and fF. The macros' views are typical only and serve every
# corner.
set corners [expr {[info exists env(FLOW_CORNERS)] ? $env(FLOW_CORNERS) : "slow"}]
set corner_tags {slow SS typical TT fast FF}

proc corner_libraries {corner} {
    global lib_dir macros corner_tags
    set tag [dict get $corner_tags $corner]
    set files {}
    foreach vt {LVT RVT SLVT} {
        foreach group {INVBUF SIMPLE AO OA} {
            lappend files [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib.gz]] 0]
        }
        lappend files [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_*.lib]
    }
    foreach macro $macros {
        lappend files $lib_dir/$macro.lib
    }
    return $files
}

set libraries_read {}
foreach corner [concat [lsearch -all -inline $corners slow] [lsearch -all -inline -not $corners slow]] {
    foreach file [corner_libraries $corner] {
        if {$file ni $libraries_read} {
            read_liberty $file
            lappend libraries_read $file
        }
    }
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

# ------------------------------------------------------------------------------
# Modes and scenes
# ------------------------------------------------------------------------------
# With several corners, or the shift and capture constraints in SDC_SHIFT_FILE
# and SDC_CAPTURE_FILE, each mode is timed at each corner, so that repair sees
# shift paths and fast-corner hold.
set modes [list func $env(SDC_FILE)]
if {[info exists env(SDC_SHIFT_FILE)] && $env(SDC_SHIFT_FILE) ne ""} {
    lappend modes shift $env(SDC_SHIFT_FILE)
}
if {[info exists env(SDC_CAPTURE_FILE)] && $env(SDC_CAPTURE_FILE) ne ""} {
    lappend modes capture $env(SDC_CAPTURE_FILE)
}

proc read_constraints {} {
    global modes corners
    if {[llength $modes] == 2 && [llength $corners] == 1} {
        read_sdc [lindex $modes 1]
        return
    }
    foreach {mode file} $modes {
        read_sdc -mode $mode $file
    }
}

read_constraints
if {[llength $modes] > 2 || [llength $corners] > 1} {
    foreach {mode file} $modes {
        foreach corner $corners {
            define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
        }
    }
}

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
# twin comes back. Clock inverters stay out of data paths, because the scan
# chain walks follow buffers and plain inverters only.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* CKINVDC*}

# ------------------------------------------------------------------------------
# Tool settings
# ------------------------------------------------------------------------------
if {[info exists env(FLOW_HOOK_SETUP)] && $env(FLOW_HOOK_SETUP) ne ""} {
    source $env(FLOW_HOOK_SETUP)
}
