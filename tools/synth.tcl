# ==============================================================================
# synth.tcl : gatesyn synthesis of a block at the slow corner
# ==============================================================================
# Words: top NAME files LIST sdc FILE out FOLDER platform FOLDER threads N
#        include FOLDERS

set args [dict create threads 8 include {}]
foreach {key value} $argv { dict set args $key $value }
foreach key {top files sdc out platform} {
    if {![dict exists $args $key]} { error "synth.tcl: '$key' is missing" }
}
set out [dict get $args out]
set lib_dir [file join [dict get $args platform] lib NLDM]
set lef_dir [file join [dict get $args platform] lef]
file mkdir $out

set_thread_count [dict get $args threads]

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# The first library sets ps and fF; the macros' views (ns, pF) come last.
foreach vt {LVT RVT SLVT} {
    read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_*.lib.gz]
    read_liberty [glob $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_*.lib.gz]
    read_liberty [glob $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_*.lib.gz]
    read_liberty [glob $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_*.lib.gz]
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram_256x128} {
    read_liberty $lib_dir/$macro.lib
}

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
flow_source [file join [dict get $args platform] setRC.tcl]

# Scan flops come from the swap after the floorplan, so every register maps to
# a cell with a scan twin: DFFHQx4 and DFFLQx4 have Q, and no scan flop does.
# No clock gates are inferred; the RTL instantiates its own.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF*}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
set sources {}
set list [open [dict get $args files]]
foreach line [split [read $list] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} { lappend sources $line }
}
close $list
set includes {}
foreach folder [dict get $args include] { lappend includes -include $folder }
read_rtl -top [dict get $args top] {*}$includes {*}$sources

# Registers pair by name with the RTL for the equivalence and reset checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff [dict get $args sdc]

# Clock gate wrappers stay as written, also where a gate is always enabled.
set gates [get_cells -hierarchical *.u_icg]
if {[llength $gates]} { set_dont_touch $gates }
puts "Clock gates kept: [llength $gates]"

# ------------------------------------------------------------------------------
# Build and write
# ------------------------------------------------------------------------------
synthesize -stages $out/stages -removed $out/removed.tsv

write_netlist $out/synth.v
write_register_record $out/registers.tsv

report_results                > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage -flat       > $out/cells.txt
report_checks -path_count 20  > $out/paths.txt
report_self_check             > $out/self_check.txt

# ------------------------------------------------------------------------------
# Threshold voltage share
# ------------------------------------------------------------------------------
set counts [dict create L 0 R 0 SL 0 other 0]
foreach cell [get_cells *] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name] -> vt]} {
        dict incr counts $vt
    } else {
        dict incr counts other
    }
}
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
set report [open $out/vt.txt w]
dict for {vt count} $counts {
    puts $report [format "%-6s %8d  %5.1f%%" $vt $count [expr {$total ? 100.0 * $count / $total : 0}]]
}
close $report
