# ==============================================================================
# report_control_fanout.tcl : largest fanout of datapath control registers
# ==============================================================================

source $env(FLOW_DIR)/setup.tcl

set limit 32

# ------------------------------------------------------------------------------
# Datapath control registers
# ------------------------------------------------------------------------------
# The units that carry the sample stream and its coefficients. Their datapath
# words are buses of 12 bits or more (samples are 12 bits, transform words,
# twiddles and coefficients 16); every narrower register is control: stage
# counters, twiddle addresses, bank and half selects, markers and valids.
set units     {^(g_pipe\[[0-9]+\]|u_inbuf|u_outbuf|u_coef|u_ctrl)\.}
set data_bits 12

# A register's bit is its name without the cell suffix, which copies made by
# cloning share, and its bus is the bit without the indices. A bus is as wide
# as its distinct bits, however many copies each has.
set buses [dict create]
set copies [dict create]
foreach inst [all_registers -edge_triggered -cells] {
    set name [get_full_name $inst]
    if {![regexp $units $name] || ![get_property $inst is_sequential] || [get_property $inst is_clock_gate]} continue
    regsub {\$.*$} $name "" bit
    regsub {(\[[0-9]+\])+$} $bit "" bus
    dict set buses $bus $bit 1
    dict lappend copies $bus $inst
}

# ------------------------------------------------------------------------------
# Fanout
# ------------------------------------------------------------------------------
# Loads count through buffers and inverters, since a repeater tree keeps the
# register's load and its spread; the direct load of the output net is shown
# beside it.
proc loads {net} {
    set count 0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                set next [get_nets -quiet -of_objects $output]
                if {[llength $next]} { incr count [loads $next] }
            }
        } else {
            incr count
        }
    }
    incr count [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    return $count
}

set rows {}
set control 0
dict for {bus bits} $buses {
    if {[dict size $bits] >= $data_bits} continue
    foreach inst [dict get $copies $bus] {
        incr control
        set direct 0
        set total 0
        foreach output [get_pins -of_objects $inst -filter "direction == output"] {
            set net [get_nets -quiet -of_objects $output]
            if {![llength $net]} continue
            incr direct [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            incr direct [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
            incr total [loads $net]
        }
        lappend rows [list [get_full_name $inst] $total $direct]
    }
}
set rows [lsort -integer -decreasing -index 1 $rows]

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set over 0
foreach row $rows { if {[lindex $row 1] > $limit} { incr over } }

set report [open $env(CHECK_REPORT) w]
puts $report "Fanout of datapath control registers in $env(FLOW_INPUT) ($env(CHECK_STAGE))"
puts $report "$control registers in buses under $data_bits bits, of [dict size $buses] buses in the datapath units"
puts $report ""
puts $report [format "%-64s %8s %8s" Register Loads Direct]
foreach row [lrange $rows 0 9] {
    lassign $row name total direct
    puts $report [format "%-64s %8d %8d" $name $total $direct]
}
puts $report ""
set ok [expr {$control > 0 && !$over}]
if {!$control} {
    puts $report "FAIL no datapath control register found"
} else {
    puts $report [format "%s largest fanout %d (at most %d), %d registers above" \
        [expr {$ok ? "PASS" : "FAIL"}] [lindex $rows 0 1] $limit $over]
}
close $report
exit [expr {$ok ? 0 : 1}]
