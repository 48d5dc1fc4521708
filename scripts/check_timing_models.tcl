# ==============================================================================
# check_timing_models.tcl : timing model arcs against flat routed timing
# ==============================================================================

set dir     $env(HANDOFF_DIR)
set top     $env(DESIGN_TOP)
set tag     $env(MODEL_TAG)
set side    $env(MODEL_SIDE)
set figures $env(MODEL_FIGURES)

# ------------------------------------------------------------------------------
# Ports of the routed netlist
# ------------------------------------------------------------------------------
set stream [open $dir/$top.v]
set netlist [read $stream]
close $stream
set ports {}
set directions [dict create]
set declarations {}
foreach {line kind msb lsb name} [regexp -all -line -inline {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $netlist] {
    lappend declarations [string trim $line]
    if {$msb eq ""} {
        set bits [list $name]
    } else {
        set bits {}
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} { lappend bits "$name\[$bit\]" }
    }
    foreach bit $bits {
        lappend ports $bit
        dict set directions $bit $kind
    }
}
unset netlist
if {![llength $ports]} { error "no ports in $dir/$top.v" }

# ------------------------------------------------------------------------------
# Design at one corner
# ------------------------------------------------------------------------------
# Flat: the routed netlist with the kit's libraries of the corner, as the flow
# reads them, and the hand-off SPEF. Model: the Liberty model under a top of
# the same ports.
set lef_dir $env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
if {$side eq "flat"} {
    set lib_dir $env(PLATFORM_DIR)/lib/NLDM
    set corner_tag [string toupper $tag]
    foreach vt {LVT RVT SLVT} {
        foreach group {INVBUF SIMPLE AO OA} {
            read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_2*.lib.gz]] 0]
        }
        read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_*.lib]
    }
    foreach vt {R L SL} {
        read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram_256x128} {
        read_lef $lef_dir/$macro.lef
        read_liberty $lib_dir/$macro.lib
    }
    read_verilog $dir/$top.v
    link_design $top
    read_spef $dir/${top}_$tag.spef
} elseif {$side eq "model"} {
    read_lef $dir/$top.lef
    read_liberty $dir/${top}_$tag.lib
    set wrapper [file rootname $figures].v
    set names [lsort -unique [lmap port $ports { regsub {\[\d+\]$} $port {} }]]
    set stream [open $wrapper w]
    puts $stream "module ${top}_top ([join $names {, }]);"
    foreach declaration $declarations { puts $stream "  $declaration" }
    puts $stream "  $top block ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
    puts $stream "endmodule"
    close $stream
    read_verilog $wrapper
    link_design ${top}_top
} else {
    error "MODEL_SIDE is flat or model, not $side"
}

# ------------------------------------------------------------------------------
# Constraints of both sides
# ------------------------------------------------------------------------------
# Clocks, uncertainty, case analysis, derates and loads come from the block's
# written func constraints. Every port gets a zero delay on its own clock and
# no driver, so that slack gives the arcs themselves. Clock groups take the
# crossings out, since the model keeps no exception.
set stream [open $dir/${top}_func.sdc]
set constraints [split [read $stream] \n]
close $stream
set periods [dict create]
set uncertainty [dict create]
set port_clocks [dict create]
foreach line $constraints {
    if {[regexp {^create_clock -name (\S+) -period (\S+) } $line -> clock period]} {
        dict set periods $clock $period
        eval $line
    } elseif {[regexp {^set_clock_uncertainty -(setup|hold) (\S+) (\S+)$} $line -> check value clock]} {
        dict set uncertainty $clock $check $value
        eval $line
    } elseif {[regexp {^(set_propagated_clock|set_case_analysis|set_load) } $line]} {
        eval $line
    } elseif {[regexp {^set_timing_derate } $line]} {
        if {$side eq "model" && [string match *get_lib_cells* $line]} continue
        eval $line
    } elseif {[regexp {^set_(input|output)_delay \S+ -clock \[get_clocks \{(\S+)\}\] .*\[get_ports \{(\S+)\}\]$} $line -> kind clock port]} {
        dict set port_clocks $port $clock
    }
}
if {![dict size $periods] || ![dict size $port_clocks]} { error "no clocks or port delays in ${top}_func.sdc" }
set_clock_groups -asynchronous {*}[concat {*}[lmap clock [dict keys $periods] { list -group [get_clocks $clock] }]]
dict for {port clock} $port_clocks {
    if {[dict get $directions $port] eq "input"} {
        set_input_delay 0 -clock $clock [get_ports $port]
    } else {
        set_output_delay 0 -clock $clock [get_ports $port]
    }
}

# As in the block's constraints, the reset ports have no hold relation.
set_false_path -hold -from [get_ports {rst_n fab_rst_n}]

# ------------------------------------------------------------------------------
# Arcs at every port
# ------------------------------------------------------------------------------
# Worst slack of the paths that start at an input or end at an output, or
# nothing where no path is timed. The timer gives a port without paths (a
# constant or an unused input) a slack of exactly 0, so such a port is taken
# as untimed once its cone is seen to be empty.
proc worst_slack {port delay} {
    global directions
    set object [get_ports $port]
    set slack [get_property $object slack_$delay]
    if {$slack eq "INF"} { return "" }
    if {$slack == 0} {
        if {[dict get $directions $port] eq "input"} {
            set ends [get_fanout -from $object -endpoints_only]
        } else {
            set ends [get_fanin -to $object -startpoints_only]
        }
        if {![llength [lmap pin $ends { if {[get_property $pin is_port]} continue; set pin }]]} { return "" }
    }
    return $slack
}

# Ports whose paths start or end at an SRAM, whose views are typical only
set memory_ports {}
if {$side eq "flat"} {
    set memories [get_cells -filter "is_memory == 1" *]
    if {![llength $memories]} { error "no SRAM in the flat netlist" }
    set memory_inputs  [get_pins -of_objects $memories -filter "direction == input"]
    set memory_outputs [get_pins -of_objects $memories -filter "direction == output"]
    foreach pin [concat [get_fanin -to $memory_inputs -startpoints_only] [get_fanout -from $memory_outputs -endpoints_only]] {
        if {[get_property $pin is_port]} { lappend memory_ports [get_name $pin] }
    }
    set memory_data [lmap port [lsort -unique $memory_ports] { if {![dict exists $port_clocks $port]} continue; set port }]
    puts "[llength $memories] SRAMs, [llength $memory_data] data ports with paths through them"
}

# Inputs give setup and hold, outputs the latest and earliest clock to output,
# in ps from the clock edge at the clock port and without the uncertainty.
set stream [open $figures w]
dict for {port clock} $port_clocks {
    set period [dict get $periods $clock]
    set setup_margin [expr {[dict exists $uncertainty $clock setup] ? [dict get $uncertainty $clock setup] : 0}]
    set hold_margin  [expr {[dict exists $uncertainty $clock hold] ? [dict get $uncertainty $clock hold] : 0}]
    set slack_max [worst_slack $port max]
    set slack_min [worst_slack $port min]
    set late  [expr {$slack_max eq "" ? "-" : $period - $setup_margin - $slack_max}]
    if {[dict get $directions $port] eq "input"} {
        set early [expr {$slack_min eq "" ? "-" : -$slack_min - $hold_margin}]
    } else {
        set early [expr {$slack_min eq "" ? "-" : $slack_min + $hold_margin}]
    }
    puts $stream [list $port $clock $late $early [expr {$port in $memory_ports}]]
}
close $stream
puts "wrote $figures"

# Both hand-off constraint files must read on the hand-off netlist alone.
if {$side eq "flat"} {
    foreach mode {func shift} {
        read_sdc $dir/${top}_$mode.sdc
        puts "read ${top}_$mode.sdc on $top.v"
    }
    exit 0
}

# ------------------------------------------------------------------------------
# Model against flat timing
# ------------------------------------------------------------------------------
# Differences count positive where the model is pessimistic: a later setup or
# hold requirement at an input, a later latest or an earlier earliest clock to
# output.
proc read_figures {file} {
    set stream [open $file]
    set figures [dict create]
    foreach line [split [string trim [read $stream]] \n] {
        if {[llength $line] != 5} { error "unparsed line in $file: $line" }
        dict set figures [lindex $line 0] [lrange $line 1 end]
    }
    close $stream
    return $figures
}
set flat  [read_figures $env(MODEL_FLAT)]
set model [read_figures $figures]
set optimism  $env(MODEL_OPTIMISM)
set pessimism $env(MODEL_PESSIMISM)
set report [open $env(CHECK_REPORT) w]
set failed 0

proc verdict {pass text} {
    global report failed
    set line [format "%s %s" [expr {$pass ? "PASS" : "FAIL"}] $text]
    puts $report $line
    if {!$pass} { incr failed }
}

set unmatched [concat [lmap port [dict keys $flat] { if {[dict exists $model $port]} continue; set port }] \
                      [lmap port [dict keys $model] { if {[dict exists $flat $port]} continue; set port }]]
verdict [expr {[dict size $flat] > 0 && ![llength $unmatched]}] \
    "flat timing and model ${top}_$tag time the same [dict size $flat] ports[expr {[llength $unmatched] ? ": [join [lrange $unmatched 0 7] {, }]" : ""}]"

set interfaces {
    "blocks in"    input  {blk_*}                 setup hold
    "blocks out"   output {blk_*}                 late  early
    "samples out"  output {smp_*}                 late  early
    "reports in"   input  {fab_rpt_*}             setup hold
    "reports out"  output {fab_rpt_*}             late  early
    "control in"   input  {fab_h*}                setup hold
    "control out"  output {fab_h*}                late  early
    "interrupt"    output {fab_irq}               late  early
    "scan in"      input  {scan_in* scan_en}      setup hold
    "scan out"     output {scan_out*}             late  early
    "resets"       input  {rst_n fab_rst_n}       setup hold
}
puts $report ""
puts $report [format "%-12s %-6s %5s %9s %9s %7s %7s  %-18s %s" interface arc ports "flat ps" "model ps" lowest highest "largest at" SRAM]
foreach {interface kind patterns late_name early_name} $interfaces {
    set members {}
    foreach port [dict keys $flat] {
        if {[dict get $directions $port] ne $kind} continue
        foreach pattern $patterns { if {[string match $pattern $port]} { lappend members $port; break } }
    }
    foreach arc [list $late_name $early_name] column {1 2} {
        set flat_values {}
        set model_values {}
        set differences {}
        set one_sided {}
        set worst_port ""
        set worst 0.0
        set memory 0
        foreach port $members {
            set flat_value [lindex [dict get $flat $port] $column]
            set model_value [expr {[dict exists $model $port] ? [lindex [dict get $model $port] $column] : "-"}]
            if {$flat_value eq "-" && $model_value eq "-"} continue
            if {$flat_value eq "-" || $model_value eq "-"} {
                lappend one_sided $port
                continue
            }
            if {[lindex [dict get $flat $port] 3]} { set memory 1 }
            lappend flat_values $flat_value
            lappend model_values $model_value
            set difference [expr {$arc eq "early" ? $flat_value - $model_value : $model_value - $flat_value}]
            lappend differences $difference
            if {$worst_port eq "" || abs($difference) > abs($worst)} {
                set worst $difference
                set worst_port $port
            }
        }
        if {![llength $flat_values]} {
            # Reset ports have no hold relation, by a false path of the block.
            if {$interface eq "resets" && $arc eq "hold" && ![llength $one_sided]} {
                puts $report [format "%-12s %-6s %5d %9s %9s %7s %7s  %-18s %s" $interface $arc 0 - - - - - -]
                continue
            }
            verdict 0 "$interface $arc has no port timed in both flat timing and the model[expr {[llength $one_sided] ? ", one side only: [join [lrange $one_sided 0 7] {, }]" : ""}]"
            continue
        }
        set pick [expr {$arc eq "early" ? "min" : "max"}]
        set lowest  [tcl::mathfunc::min {*}$differences]
        set highest [tcl::mathfunc::max {*}$differences]
        puts $report [format "%-12s %-6s %5d %9.1f %9.1f %+7.1f %+7.1f  %-18s %s" $interface $arc [llength $flat_values] \
            [tcl::mathfunc::$pick {*}$flat_values] [tcl::mathfunc::$pick {*}$model_values] $lowest $highest $worst_port \
            [expr {$memory ? "yes" : "no"}]]
        if {[llength $one_sided]} {
            verdict 0 "$interface $arc: ports timed on one side only: [join [lrange $one_sided 0 7] {, }]"
        }
        if {$lowest < -$optimism || $highest > $pessimism} {
            verdict 0 [format "%s %s differs by %+.1f to %+.1f ps, outside -%s to +%s ps" $interface $arc $lowest $highest $optimism $pessimism]
        }
    }
}
puts $report ""
verdict [expr {!$failed}] "model ${top}_$tag within -$optimism to +$pessimism ps of flat timing at every timed port"
close $report
exit [expr {$failed ? 1 : 0}]
