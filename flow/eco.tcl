# ==============================================================================
# eco.tcl : functional ECO on the routed database
# ==============================================================================

set ::clock_tree_built 1
source $env(FLOW_DIR)/setup.tcl
source $env(FLOW_DIR)/report.tcl

set block [ord::get_db_block]
set out   $env(FLOW_OUTPUT)

# ------------------------------------------------------------------------------
# Database lookups for the generated edits
# ------------------------------------------------------------------------------
proc eco_pin_net {name pin} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "ECO: no instance $name in the database" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "ECO: $name/$pin has no net" }
    return [$iterm getNet]
}

proc eco_port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "ECO: no port $name" }
    return [$bterm getNet]
}

proc is_sequential_master {master} {
    regexp {^(DFF|SDF|ICG|DHL|DLL|DLH|fake|TAPCELL|FILLER|DECAP)} [$master getName]
}

proc net_has_loads {net} {
    if {[llength [$net getBTerms]] > 0} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return 1 }
    }
    return 0
}

# ------------------------------------------------------------------------------
# Start state
# ------------------------------------------------------------------------------
# Every instance of the start keeps its place: the status of each is saved and
# set LOCKED while the new cells are legalized.
set start_status [dict create]
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}
set start_cells [dict size $start_status]

global_route -start_incremental

# ------------------------------------------------------------------------------
# New cones
# ------------------------------------------------------------------------------
source $env(ECO_EDITS)

set touched_nets {}
foreach net $eco_nets { lappend touched_nets [$net getName] }

# Changed endpoints and their register copies take the new sources
set old_nets {}
set report [open $out/endpoints.txt w]
foreach endpoint $eco_endpoints {
    lassign $endpoint name pin source
    set targets [list [$block findInst $name]]
    foreach inst [$block getInsts] {
        if {[string match "${name}_clone*" [$inst getName]]} { lappend targets $inst }
    }
    foreach inst $targets {
        if {$inst eq "NULL"} { error "ECO: no endpoint $name" }
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            lappend old_nets $old
            lappend touched_nets [$old getName]
        }
        $iterm disconnect
        $iterm connect $source
        lappend touched_nets [$source getName]
        puts $report [format "%-60s %-4s %-30s -> %s" [$inst getName] $pin [expr {$old eq "NULL" ? "-" : [$old getName]}] [$source getName]]
    }
}
close $report

# ------------------------------------------------------------------------------
# Dead gates
# ------------------------------------------------------------------------------
# Only cones that lost an endpoint are swept, from the old nets towards the
# registers, and a gate goes only when none of its outputs has a load.
set removed [open $out/removed.txt w]
set removed_cells 0
set queue {}
foreach net $old_nets { lappend queue [$net getName] }
while {[llength $queue] > 0} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [net_has_loads $net]} continue
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
    }
    foreach inst $drivers {
        if {[is_sequential_master [$inst getMaster]]} continue
        set dead 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [net_has_loads [$iterm getNet]]} { set dead 0 }
        }
        if {!$dead} continue
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {[$iterm isInputSignal] && $input ne "NULL"} {
                lappend queue [$input getName]
                lappend touched_nets [$input getName]
            }
        }
        puts $removed [format "%-40s %s" [$inst getName] [[$inst getMaster] getName]]
        odb::dbInst_destroy $inst
        incr removed_cells
    }
}

# Nets left with no pin at all
foreach name [lsort -unique $touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
close $removed

# ------------------------------------------------------------------------------
# Placement of the new cells
# ------------------------------------------------------------------------------
# Each new cell starts at the centre of the drivers of its inputs and the
# loads of its outputs, then the detailed placer legalizes it with every
# start cell locked. Other loads of an input net do not count, because a
# widely shared input would pull the cell away from its own cone.
set unplaced $eco_cells
for {set pass 0} {$pass < 10 && [llength $unplaced] > 0} {incr pass} {
    set waiting {}
    foreach inst $unplaced {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set driving [$iterm isOutputSignal]
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
                if {$driving ? ![$other isInputSignal] : ![$other isOutputSignal]} continue
                lassign [$neighbour getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs] == 0} {
            lappend waiting $inst
            continue
        }
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    set unplaced $waiting
}
if {[llength $unplaced] > 0} { error "ECO: [llength $unplaced] new cells have no placed neighbour" }

foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]] && [$inst isPlaced]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} {
        $inst setPlacementStatus [dict get $start_status $name]
    }
}
check_placement

# ------------------------------------------------------------------------------
# Incremental route
# ------------------------------------------------------------------------------
# Every net with a new or lost pin loses its wires, so that no old wire
# passes for a route to the new pins.
foreach inst $eco_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend touched_nets [$net getName] }
    }
}
set touched_nets [lsort -unique $touched_nets]
set rerouted [open $out/touched_nets.txt w]
foreach name $touched_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    puts $rerouted $name
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
close $rerouted

global_route -end_incremental -congestion_report_file $out/congestion.rpt
detailed_route -output_drc $out/drc.rpt -verbose 1
check_antennas -report_file $out/antenna.txt

# ------------------------------------------------------------------------------
# Extracted timing, and repair only where the ECO broke it
# ------------------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set worst_setup 1e9
set worst_hold  1e9
foreach {mode sdc} $modes {
    foreach corner $corners {
        set scene ${mode}_$corner
        set worst_setup [expr {min($worst_setup, [sta::worst_slack -max -scene $scene])}]
        set worst_hold  [expr {min($worst_hold,  [sta::worst_slack -min -scene $scene])}]
    }
}
set repair [open $out/repair.txt w]
puts $repair [format "%-12s %8.1f ps" "setup WNS" $worst_setup]
puts $repair [format "%-12s %8.1f ps" "hold WNS" $worst_hold]
if {$worst_setup < 0 || $worst_hold < 0} {
    puts $repair "repair: timing and hold are repaired, then placed and routed again"
    foreach inst [$block getInsts] {
        if {[dict exists $start_status [$inst getName]] && [$inst isPlaced]} {
            $inst setPlacementStatus LOCKED
        }
    }
    global_route -start_incremental
    repair_timing -setup_margin 0 -hold_margin 0
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_status $name]} {
            $inst setPlacementStatus [dict get $start_status $name]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $out/drc.rpt -verbose 1
    check_antennas -report_file $out/antenna.txt
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
    puts $repair "repair: none, every scene meets setup and hold"
}
close $repair

write_db  $out/route.odb
write_def $out/route.def

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
set report [open $out/eco_cells.txt w]
puts $report [format "%-24s %8d" "start cells" $start_cells]
puts $report [format "%-24s %8d" "cells added" [llength $eco_cells]]
puts $report [format "%-24s %8d" "cells removed" $removed_cells]
puts $report [format "%-24s %8d" "nets touched" [llength $touched_nets]]
close $report

foreach {mode sdc} $modes {
    foreach corner $corners {
        set scene ${mode}_$corner
        report_checks -path_delay max -scenes $scene -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/setup_$scene.txt
        report_checks -path_delay min -scenes $scene -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/hold_$scene.txt
    }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
stage_summary $out/summary.txt
