# ==============================================================================
# capture_map.tcl : scan chain order and clock gate fanout
# ==============================================================================

read_db $env(SCRIPT_INPUT)
source [file join [file dirname [info script]] .. .. flow scan.tcl]

set block  [ord::get_db_block]
set folder [file dirname $env(SCRIPT_OUTPUT)]

proc cell_name {inst} { [$inst getMaster] getName }

proc is_buffer {inst} { regexp {^(BUF|HB|INV)} [cell_name $inst] }

proc is_inverter {inst} { regexp {^INV} [cell_name $inst] }

proc is_gate {inst} { regexp {^ICG} [cell_name $inst] }

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# The source of a net behind buffers and inverters, as {port name parity} or
# {pin inst/pin parity}, or {none "" 0}
proc root_of {net} {
    set parity 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} { return [list port [$port getName] $parity] }
        }
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {![is_buffer $inst]} {
            return [list pin "[$inst getName]/[[$driver getMTerm] getName]" $parity]
        }
        set parity [expr {$parity ^ [is_inverter $inst]}]
        set net [[$inst findITerm A] getNet]
    }
    return {none "" 0}
}

# ------------------------------------------------------------------------------
# Chains, with the inversion from scan_in to each flop's SI pin
# ------------------------------------------------------------------------------
set chains [scan_walk_chains]
set faults {}
dict for {chain walk} $chains {
    if {[dict get $walk fault] ne ""} { lappend faults "chain $chain [dict get $walk fault]" }
}
if {[dict size $chains] != 16} { lappend faults "[dict size $chains] chains, not 16" }
if {[llength $faults]} {
    puts "FAIL scan chains of $env(SCRIPT_INPUT): [join $faults {; }]"
    exit 1
}

set output [open $folder/chains.txt w]
set chained 0
foreach chain [lsort -integer [dict keys $chains]] {
    set walk [dict get $chains $chain]
    set members [dict get $walk members]
    puts $output "chain $chain [dict get $walk clock] [llength $members] [dict get $walk inverts]"
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set parity 0
    set position 0
    foreach inst $members {
        set found [scan_reach $net $parity]
        set hit [lsearch -inline -exact -index 1 $found $inst]
        if {$hit eq ""} {
            puts "FAIL scan chain $chain: [$inst getName] not reached again"
            exit 1
        }
        set parity [lindex $hit 2]
        puts $output "flop $chain $position $parity [$inst getName]"
        set parity [expr {!$parity}]
        set net [[$inst findITerm QN] getNet]
        incr position
        incr chained
    }
}
close $output

set flops 0
foreach inst [$block getInsts] {
    if {[regexp {^SDF} [cell_name $inst]]} { incr flops }
}
if {$chained != $flops} {
    puts "FAIL [expr {$flops - $chained}] of $flops scan flops outside the chains"
    exit 1
}

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------
set gates [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} \
    [lmap inst [$block getInsts] { if {[is_gate $inst]} { set inst } else continue }]]
# The bench's probe vectors hold 256 gates
if {![llength $gates] || [llength $gates] > 256} {
    puts "FAIL [llength $gates] clock gates in $env(SCRIPT_INPUT), the bench takes 1 to 256"
    exit 1
}
set index_of [dict create]
set index 0
foreach gate $gates {
    dict set index_of $gate $index
    incr index
}

# Clock source of a gate: a port, or the gate whose GCLK reaches its CLK
proc clock_source {gate} {
    set net [[$gate findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} { return [list port [$port getName]] }
        }
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {[is_gate $inst]} { return [list gate $inst] }
        if {![is_buffer $inst]} { return [list logic $inst] }
        set net [[$inst findITerm A] getNet]
    }
    return {none ""}
}

# Input ports in the logic cone of a net, through every cell but registers
proc cone_ports {net} {
    set ports {}
    set visited [dict create]
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $visited [$net getName]]} continue
        dict set visited [$net getName] 1
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} { lappend ports [$port getName] }
        }
        set driver [driver_of $net]
        if {$driver eq ""} continue
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock] || [is_gate $inst]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [$iterm getNet] }
        }
    }
    lsort -unique $ports
}

# Loads of a gated clock through clock buffers, as {kind inst pin}
proc clock_loads {net} {
    set loads {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [$inst getMaster]
            if {[is_buffer $inst]} {
                lappend queue [[$inst findITerm Y] getNet]
            } elseif {[is_gate $inst] && $pin eq "CLK"} {
                lappend loads [list gate $inst $pin]
            } elseif {[$master isBlock]} {
                lappend loads [list macro $inst $pin]
            } elseif {[$master isSequential]} {
                lappend loads [list flop $inst $pin]
            } else {
                lappend loads [list other $inst $pin]
            }
        }
    }
    return $loads
}

# Flops below a gate, each with the nested gate it hangs from ("-" for none)
proc gate_flops {gate via} {
    set found {}
    foreach load [clock_loads [[$gate findITerm GCLK] getNet]] {
        lassign $load kind inst pin
        switch $kind {
            flop { lappend found [list $inst $via] }
            gate { lappend found {*}[gate_flops $inst [expr {$via eq "-" ? [$inst getName] : $via}]] }
        }
    }
    return $found
}

set output [open $folder/gates.txt w]
foreach gate $gates {
    set index [dict get $index_of $gate]
    lassign [clock_source $gate] kind source
    set parent [expr {$kind eq "gate" ? [$source getName] : ($kind eq "port" ? "port:$source" : "none")}]
    set enable [root_of [[$gate findITerm ENA] getNet]]
    set test [cone_ports [[$gate findITerm SE] getNet]]
    set loads [clock_loads [[$gate findITerm GCLK] getNet]]
    set reached [gate_flops $gate -]
    set direct [llength [lsearch -all -exact -index 1 $reached -]]
    set macros [lsearch -all -inline -exact -index 0 $loads macro]
    set others [lsearch -all -inline -exact -index 0 $loads other]
    puts $output [format "gate %d %s %s %s %d %d %d %d" $index [$gate getName] $parent \
        [expr {[llength $test] ? [join $test +] : "none"}] $direct [expr {[llength $reached] - $direct}] \
        [llength $macros] [llength $others]]

    # A macro input pin with the source of the gate's enable
    foreach load $macros {
        lassign $load kind macro clock_pin
        set shared {}
        foreach iterm [$macro getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[root_of [$iterm getNet]] eq $enable} { lappend shared [[$iterm getMTerm] getName] }
        }
        puts $output "macro $index [$macro getName] $clock_pin [expr {[llength $shared] ? [join $shared ,] : "-"}]"
    }
    foreach load $others {
        puts $output "other $index [[lindex $load 1] getName] [lindex $load 2]"
    }
    foreach entry $reached {
        lassign $entry inst via
        puts $output "reach $index [$inst getName] $via"
    }
}
close $output

# ------------------------------------------------------------------------------
# Probe module for the bench
# ------------------------------------------------------------------------------
# Verilog names of the layout netlist: a name with brackets or dots is escaped.
proc verilog_name {name} {
    set name [string map {\\ ""} $name]
    if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} { return $name }
    return "\\$name "
}

set output [open $folder/probes.sv w]
puts $output "// Generated by tests/capture/capture_map.tcl from $env(SCRIPT_INPUT)"
puts $output ""
puts $output "module txpe_capture_probes ("
puts $output "  output int           count,"
puts $output "  output logic \[255:0\] clock,"
puts $output "  output logic \[255:0\] enable,"
puts $output "  output logic \[255:0\] test_enable,"
puts $output "  output logic \[255:0\] gated"
puts $output ");"
puts $output ""
puts $output "  assign count = [llength $gates];"
foreach gate $gates {
    set index [dict get $index_of $gate]
    set path "txpe_capture_tb.dut.[verilog_name [$gate getName]]"
    puts $output "  assign clock\[$index\]       = $path.CLK;"
    puts $output "  assign enable\[$index\]      = $path.ENA;"
    puts $output "  assign test_enable\[$index\] = $path.SE;"
    puts $output "  assign gated\[$index\]       = $path.GCLK;"
}
puts $output ""
puts $output "endmodule"
close $output

set output [open $env(SCRIPT_OUTPUT) w]
puts $output [format "%-22s %7d" "scan flops" $flops]
puts $output [format "%-22s %7d" "chains" [dict size $chains]]
puts $output [format "%-22s %7d" "clock gates" [llength $gates]]
close $output
