# ==============================================================================
# metal_eco.tcl : test enable from scan_en alone, metal only
# ==============================================================================

set ::clock_tree_built 1
source $env(FLOW_DIR)/setup.tcl
source $env(FLOW_DIR)/report.tcl

set block [ord::get_db_block]
set out   $env(FLOW_OUTPUT)

proc eco_fail {message} {
    puts "ECO FAIL $message"
    error "ECO: $message"
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc is_buffer {inst} {
    regexp {^(BUF|INV)x} [[$inst getMaster] getName]
}

proc inverts {inst} {
    regexp {^INV} [[$inst getMaster] getName]
}

# ------------------------------------------------------------------------------
# Clock gates by kind
# ------------------------------------------------------------------------------
set gates {}
foreach inst [$block getInsts] {
    if {[regexp {^ICG} [[$inst getMaster] getName]]} { lappend gates $inst }
}
set kinds [dict create unit 0 macro 0 spare 0 line 0]
foreach gate $gates {
    set name [$gate getName]
    if {[string match *g_word* $name]} {
        dict incr kinds line
    } elseif {[string match *g_spare* $name]} {
        dict incr kinds spare
    } elseif {[regexp {u_sram\.|g_gates\.} $name]} {
        dict incr kinds macro
    } else {
        dict incr kinds unit
    }
}
if {$kinds ne [dict create unit 7 macro 8 spare 16 line 70]} {
    eco_fail "clock gates by kind are $kinds, not 7 unit, 8 macro, 16 spare and 70 line"
}

# ------------------------------------------------------------------------------
# Source of the test enable
# ------------------------------------------------------------------------------
# Back from every SE pin through buffers and inverters to the first other
# cell, which must be one and the same for all gates.
set sources {}
foreach gate $gates {
    set net [[$gate findITerm SE] getNet]
    set parity 0
    while 1 {
        set driver [net_driver $net]
        if {$driver eq ""} { eco_fail "[$gate getName]/SE has no driving cell" }
        set inst [$driver getInst]
        if {![is_buffer $inst]} break
        if {[inverts $inst]} { set parity [expr {!$parity}] }
        set net [[$inst findITerm A] getNet]
    }
    if {$parity} { eco_fail "[$gate getName]/SE is inverted from its source" }
    lappend sources [$inst getName]
}
set sources [lsort -unique $sources]
if {[llength $sources] != 1} { eco_fail "the gates' SE pins come from [llength $sources] cells: $sources" }
set source [$block findInst [lindex $sources 0]]
if {![regexp {^OR2x} [[$source getMaster] getName]]} {
    eco_fail "the test enable comes from [[$source getMaster] getName], not a two-input OR"
}

# Forward from the OR2: its tree reaches SE pins and nothing else
set tree_cells 0
set sinks 0
set queue [list [[$source findITerm Y] getNet]]
while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            incr tree_cells
            lappend queue [[$inst findITerm Y] getNet]
        } elseif {[regexp {^ICG} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SE"} {
            incr sinks
        } else {
            eco_fail "the test enable also reaches [$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    if {[llength [$net getBTerms]] > 0} { eco_fail "the test enable reaches a port" }
}
if {$sinks != [llength $gates]} { eco_fail "the OR2 reaches $sinks SE pins, not [llength $gates]" }

# The pin on test_mode, directly or behind a port buffer, moves onto the
# net of the other pin, which must come from scan_en.
proc port_source {net} {
    set hops 0
    while 1 {
        set ports [$net getBTerms]
        if {[llength $ports] == 1} { return [[lindex $ports 0] getName] }
        set driver [net_driver $net]
        if {$driver eq "" || ![is_buffer [$driver getInst]] || [inverts [$driver getInst]] || [incr hops] > 4} { return "" }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

set test_pin  ""
set enable_pin ""
foreach pin {A B} {
    set iterm [$source findITerm $pin]
    switch -- [port_source [$iterm getNet]] {
        test_mode { set test_pin $iterm }
        scan_en   { set enable_pin $iterm }
    }
}
if {$test_pin eq "" || $enable_pin eq ""} {
    eco_fail "[$source getName] does not have one input from test_mode and one from scan_en"
}
set test_net   [$test_pin getNet]
set enable_net [$enable_pin getNet]

set report [open $out/eco_pins.txt w]
puts $report [format "%-28s %s" "clock gates" [llength $gates]]
dict for {kind count} $kinds { puts $report [format "  %-26s %d" $kind $count] }
puts $report [format "%-28s %s (%s)" "test enable source" [$source getName] [[$source getMaster] getName]]
puts $report [format "%-28s %d" "tree buffers and inverters" $tree_cells]
puts $report [format "%-28s %d" "SE pins reached" $sinks]
puts $report [format "%-28s %s/%s: %s -> %s" "pin moved" [$source getName] [[$test_pin getMTerm] getName] \
    [$test_net getName] [$enable_net getName]]

# ------------------------------------------------------------------------------
# Timing through the two nets before the change
# ------------------------------------------------------------------------------
proc net_timing {nets file} {
    global modes corners
    set stream [open $file w]
    puts $stream [format "%-16s %-16s %12s %12s" net scene "setup ps" "hold ps"]
    foreach name $nets {
        foreach {mode sdc} $modes {
            foreach corner $corners {
                set scene ${mode}_$corner
                set figures {}
                foreach check {max min} {
                    set paths [find_timing_paths -path_delay $check -through [get_nets $name] -scenes $scene]
                    lappend figures [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "untimed"}]
                }
                puts $stream [format "%-16s %-16s %12s %12s" $name $scene {*}$figures]
            }
        }
    }
    close $stream
}

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set changed [list [$test_net getName] [$enable_net getName]]
net_timing $changed $out/net_timing_before.txt
stage_summary $out/summary_before.txt
set micron [$block getDbUnitsPerMicron]
foreach name $changed {
    dict set length_before $name [expr {[[[$block findNet $name] getWire] getLength] / double($micron)}]
}

# ------------------------------------------------------------------------------
# Reconnection and incremental route
# ------------------------------------------------------------------------------
# No cell is placed, moved or resized, so neither legalization nor repair
# runs. Both nets lose their wires, because the old branch of test_mode ends
# on the moved pin.
set start_cells [llength [$block getInsts]]
global_route -start_incremental
$test_pin disconnect
$test_pin connect $enable_net
foreach name $changed {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $out/congestion.rpt
detailed_route -output_drc $out/drc.rpt -verbose 1
check_antennas -report_file $out/antenna.txt

if {[llength [$block getInsts]] != $start_cells} { eco_fail "the cell count changed" }
if {[$test_pin getNet] ne $enable_net} { eco_fail "the moved pin is not on [$enable_net getName]" }
foreach pin {A B} {
    if {[[$source findITerm $pin] getNet] ne $enable_net} { eco_fail "[$source getName]/$pin is not on [$enable_net getName]" }
}

# ------------------------------------------------------------------------------
# Timing through the two nets after the change
# ------------------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
net_timing $changed $out/net_timing_after.txt

puts $report ""
puts $report [format "%-16s %12s %12s" "wire of net" "before um" "after um"]
foreach name $changed {
    puts $report [format "%-16s %12.3f %12.3f" $name [dict get $length_before $name] \
        [expr {[[[$block findNet $name] getWire] getLength] / double($micron)}]]
}
close $report

write_db      $out/route.odb
write_def     $out/route.def
write_verilog $out/route.v

stage_summary $out/summary.txt
