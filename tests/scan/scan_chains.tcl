# ==============================================================================
# scan_chains.tcl : chain lengths and inversions of a layout database
# ==============================================================================

read_db $env(SCRIPT_INPUT)
source [file join [file dirname [info script]] .. .. flow scan.tcl]

set block  [ord::get_db_block]
set folder [file dirname $env(SCRIPT_OUTPUT)]

# ------------------------------------------------------------------------------
# Walk from each scan_in
# ------------------------------------------------------------------------------
set chains [scan_walk_chains]
set faults {}
set chained 0
dict for {chain walk} $chains {
    if {[dict get $walk fault] ne ""} { lappend faults "chain $chain [dict get $walk fault]" }
    incr chained [llength [dict get $walk members]]
}
set flops 0
foreach inst [$block getInsts] {
    if {[regexp {^SDF} [[$inst getMaster] getName]]} { incr flops }
}
if {$chained != $flops} { lappend faults "[expr {$flops - $chained}] of $flops scan flops outside the chains" }
if {[dict size $chains] != 16} { lappend faults "[dict size $chains] chains, not 16" }
if {[llength $faults]} {
    puts "FAIL scan chains of $env(SCRIPT_INPUT): [join $faults {; }]"
    exit 1
}

# ------------------------------------------------------------------------------
# Files for the bench
# ------------------------------------------------------------------------------
# One line a chain, in hex: its number of flops, and 1 where it inverts.
set lengths    [open $folder/lengths.hex w]
set inversions [open $folder/inversions.hex w]
set report     [open $env(SCRIPT_OUTPUT) w]
puts $report [format "%-6s %-8s %7s %7s %8s" chain clock length copies inverts]
set copies_in_all 0
foreach chain [lsort -integer [dict keys $chains]] {
    set walk [dict get $chains $chain]
    set members [dict get $walk members]
    set copies [llength [lsearch -all -regexp [lmap inst $members { $inst getName }] {_clone[0-9]+$}]]
    incr copies_in_all $copies
    puts $lengths    [format %x [llength $members]]
    puts $inversions [format %x [dict get $walk inverts]]
    puts $report [format "%-6s %-8s %7d %7d %8d" $chain [dict get $walk clock] [llength $members] $copies [dict get $walk inverts]]
}
puts $report ""
puts $report [format "%-22s %7d" "scan flops" $flops]
puts $report [format "%-22s %7d" "register copies" $copies_in_all]
close $lengths
close $inversions
close $report
