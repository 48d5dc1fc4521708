# ==============================================================================
# check_constraints.tcl : unconstrained endpoints and unclocked registers
# ==============================================================================

source $env(FLOW_DIR)/setup.tcl

set mode   [lindex [split [file rootname [file tail $env(SDC_FILE)]] _] end]
set report $env(CHECK_REPORT)
set raw    [file rootname $report].setup.txt

check_setup -verbose -unconstrained_endpoints -no_clock > $raw

# ------------------------------------------------------------------------------
# Warnings by kind
# ------------------------------------------------------------------------------
# Each warning gives a count and, with -verbose, one indented line per object.
# Any other line is a form that this script does not know, and fails.
set counts [dict create]
set examples [dict create]
set unparsed {}
set kind ""
set file [open $raw]
foreach line [split [read $file] \n] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Warning: There (?:are|is) ([0-9]+) (.+?)\.?$} $line -> count what]} {
        set kind $what
        dict set counts $kind $count
    } elseif {$kind ne "" && [regexp {^\s+(\S.*)$} $line -> object]} {
        if {![dict exists $examples $kind] || [llength [dict get $examples $kind]] < 5} {
            dict lappend examples $kind $object
        }
    } else {
        lappend unparsed $line
    }
}
close $file

set out [open $report w]
puts $out "Constraint check, mode $mode, on $env(FLOW_INPUT)"
puts $out ""
set failed 0
dict for {kind count} $counts {
    puts $out [format "FAIL %6d %s" $count $kind]
    if {[dict exists $examples $kind]} {
        foreach object [dict get $examples $kind] { puts $out "            $object" }
    }
    incr failed
}
foreach line [lrange $unparsed 0 9] {
    puts $out "FAIL unparsed: $line"
    incr failed
}
if {!$failed} {
    puts $out "PASS no unconstrained endpoint and no unclocked register"
}
close $out

set file [open $report]
puts -nonewline [read $file]
close $file
exit [expr {$failed ? 1 : 0}]
