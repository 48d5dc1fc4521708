# ==============================================================================
# check_handoff.tcl : abstract and timing model read back
# ==============================================================================

set dir    $env(HANDOFF_DIR)
set top    $env(DESIGN_TOP)
set tag    $env(HANDOFF_TAG)
set report [open $env(CHECK_REPORT) w]
set failed 0

proc verdict {pass text} {
    global report failed
    set line [format "%s %s" [expr {$pass ? "PASS" : "FAIL"}] $text]
    puts $report $line
    puts $line
    if {!$pass} { incr failed }
}

proc missing {items from} { lmap item $items { if {$item in $from} continue; set item } }

proc named {items} {
    if {![llength $items]} { return "" }
    set shown [lrange $items 0 7]
    if {[llength $items] > 8} { lappend shown "and [expr {[llength $items] - 8}] more" }
    return ": [join $shown {, }]"
}

# ------------------------------------------------------------------------------
# Ports of the routed netlist and outline of the routed DEF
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
set buses [lmap declaration $declarations { if {![regexp {\]\s+(\S+);} $declaration -> bus]} continue; set bus }]
verdict [expr {[llength $ports] > 0}] "netlist $top.v declares [llength $ports] port bits"

set stream [open $env(HANDOFF_DEF)]
set units 0
set outline {}
while {[gets $stream line] >= 0} {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
    if {[regexp {^DIEAREA (.*);} $line -> text]} {
        foreach {x y} [regexp -all -inline -- {-?\d+} $text] {
            lappend outline [list [expr {$x / double($units)}] [expr {$y / double($units)}]]
        }
        break
    }
}
close $stream
if {[llength $outline] == 2} {
    lassign $outline low high
    set outline [list $low [list [lindex $high 0] [lindex $low 1]] $high [list [lindex $low 0] [lindex $high 1]]]
}
if {$units == 0 || [llength $outline] < 4} { error "no die outline in $env(HANDOFF_DEF)" }

set xs [lmap point $outline { lindex $point 0 }]
set ys [lmap point $outline { lindex $point 1 }]
set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
set outline_area 0.0
set edges {}
foreach point $outline next [concat [lrange $outline 1 end] [lrange $outline 0 0]] {
    lassign $point x0 y0
    lassign $next x1 y1
    set outline_area [expr {$outline_area + $x0 * $y1 - $x1 * $y0}]
    lappend edges [list $x0 $y0 $x1 $y1]
}
set outline_area [expr {abs($outline_area) / 2}]

# A box lies in the outline when no edge of the outline crosses its inside and
# its centre is inside the outline.
proc inside_outline {x0 y0 x1 y1} {
    global edges
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    set crossings 0
    foreach edge $edges {
        lassign $edge a_x a_y b_x b_y
        if {$a_x == $b_x && $a_x > $x0 + 1e-6 && $a_x < $x1 - 1e-6 && max($a_y, $b_y) > $y0 + 1e-6 && min($a_y, $b_y) < $y1 - 1e-6} { return 0 }
        if {$a_y == $b_y && $a_y > $y0 + 1e-6 && $a_y < $y1 - 1e-6 && max($a_x, $b_x) > $x0 + 1e-6 && min($a_x, $b_x) < $x1 - 1e-6} { return 0 }
        if {$a_x == $b_x && $a_x > $x && min($a_y, $b_y) <= $y && $y < max($a_y, $b_y)} { incr crossings }
    }
    expr {$crossings % 2 == 1}
}

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
read_lef $env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $dir/$top.lef
set tech [ord::get_db_tech]
set dbu  [expr {double([$tech getDbUnitsPerMicron])}]
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} { error "$top.lef holds no macro $top" }

verdict [expr {[$master getType] eq "BLOCK"}] "abstract is a block ([$master getType])"
set width  [expr {[$master getWidth] / $dbu}]
set height [expr {[$master getHeight] / $dbu}]
verdict [expr {abs($width - [lindex $box 2]) < 0.001 && abs($height - [lindex $box 3]) < 0.001}] \
    [format "abstract size %.3f x %.3f um, die %.3f x %.3f um" $width $height [lindex $box 2] [lindex $box 3]]

set signal_pins {}
set empty_pins {}
set pin_layers {}
set supplies [dict create]
foreach mterm [$master getMTerms] {
    set layers {}
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] { lappend layers [[$shape getTechLayer] getName] }
    }
    if {![llength $layers]} { lappend empty_pins [$mterm getName] }
    if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supplies [$mterm getName] [list [$mterm getSigType] [lsort -unique $layers]]
    } else {
        lappend signal_pins [$mterm getName]
        lappend pin_layers {*}$layers
    }
}
set absent [missing $ports $signal_pins]
set extra  [missing $signal_pins $ports]
verdict [expr {![llength $absent] && ![llength $extra]}] \
    "abstract has [llength $signal_pins] signal pins on [join [lsort -unique $pin_layers] {, }], the netlist's ports[named [concat $absent $extra]]"
verdict [expr {![llength $empty_pins]}] "every abstract pin has a shape[named $empty_pins]"
foreach {name type} {VDD POWER VSS GROUND} {
    set found [expr {[dict exists $supplies $name] ? [dict get $supplies $name] : {}}]
    verdict [expr {[lindex $found 0] eq $type && "M9" in [lindex $found 1]}] "supply pin $name ($type) on [join [lindex $found 1] {, }]"
}

# Every routing layer is blocked over the L and free over the notch.
set obstructions [dict create]
foreach shape [$master getObstructions] {
    dict lappend obstructions [[$shape getTechLayer] getName] \
        [list [expr {[$shape xMin] / $dbu}] [expr {[$shape yMin] / $dbu}] [expr {[$shape xMax] / $dbu}] [expr {[$shape yMax] / $dbu}]]
}
set unblocked {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set name [$layer getName]
    set area 0.0
    set contained 1
    foreach shape [expr {[dict exists $obstructions $name] ? [dict get $obstructions $name] : {}}] {
        lassign $shape x0 y0 x1 y1
        set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
        if {![inside_outline $x0 $y0 $x1 $y1]} { set contained 0 }
    }
    if {!$contained || abs($area - $outline_area) > 0.01} { lappend unblocked $name }
}
verdict [expr {![llength $unblocked]}] \
    [format "obstructions on every routing layer cover the L (%.1f um2) and leave the notch free%s" $outline_area [named $unblocked]]

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------
read_liberty $dir/${top}_$tag.lib
set cell [get_lib_cells -quiet ${top}_$tag/$top]
if {![llength $cell]} { error "${top}_$tag.lib holds no cell $top" }
set model_pins [lmap pin [get_lib_pins -of_objects $cell] { if {[get_name $pin] in $buses} continue; get_name $pin }]
set absent [missing $ports $model_pins]
set extra  [missing $model_pins $ports]
verdict [expr {![llength $absent] && ![llength $extra]}] \
    "model ${top}_$tag has [llength $model_pins] pins, the netlist's ports[named [concat $absent $extra]]"

# The model and the abstract are joined under a top of the same ports.
set wrapper [file join [file dirname $env(HANDOFF_TIMED)] ${top}_top_$tag.v]
set names [lsort -unique [lmap port $ports { regsub {\[\d+\]$} $port {} }]]
set stream [open $wrapper w]
puts $stream "module ${top}_top ([join $names {, }]);"
foreach declaration $declarations { puts $stream "  $declaration" }
puts $stream "  $top block ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
puts $stream "endmodule"
close $stream
read_verilog $wrapper
link_design ${top}_top
set instance [[ord::get_db_block] findInst block]
set unlinked [lmap port $ports { if {[llength [get_pins -quiet block/$port]]} continue; set port }]
verdict [expr {$instance ne "NULL" && [[$instance getMaster] getName] eq $top && ![llength $unlinked]}] \
    "model and abstract link as one instance of $top with every port[named $unlinked]"

# Ports with an arc in the model against ports with a timed path in the block
set stream [open $env(HANDOFF_TIMED)]
set timed [split [string trim [read $stream]] \n]
close $stream
set arcs {}
foreach port $ports {
    set pin [get_pins -quiet block/$port]
    if {![llength $pin]} continue
    set roles [lmap edge [concat [get_timing_edges -from $pin] [get_timing_edges -to $pin]] { $edge role }]
    if {[llength [lsearch -all -inline -not -exact $roles wire]]} { lappend arcs $port }
}
set absent [missing $timed $arcs]
set extra  [missing $arcs $timed]
verdict [expr {[llength $timed] > 0 && ![llength $absent] && ![llength $extra]}] \
    "model has arcs at the [llength $arcs] ports that the block times, of [llength $ports][named [concat $absent $extra]]"

# ------------------------------------------------------------------------------
# Arcs at the ports
# ------------------------------------------------------------------------------
# Clocks, port clocks and loads come from the block's written constraints; the
# port delays are zero, so that slack gives the model's own arcs. Clocks are
# propagated, or an ideal clock would count the block's insertion delay out.
set stream [open $dir/${top}_func.sdc]
set constraints [split [read $stream] \n]
close $stream
set periods [dict create]
set port_clocks [dict create]
set unparsed {}
foreach line $constraints {
    if {[regexp {^create_clock -name (\S+) -period (\S+) .*\[get_ports \{(\S+)\}\]$} $line -> clock period source]} {
        create_clock -name $clock -period $period [get_ports $source]
        dict set periods $clock $period
    } elseif {[regexp {^set_(input|output)_delay \S+ -clock \[get_clocks \{(\S+)\}\] .*\[get_ports \{(\S+)\}\]$} $line -> side clock port]} {
        dict set port_clocks $port $clock
    } elseif {[regexp {^set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]$} $line -> load port]} {
        set_load $load [get_ports $port]
    } elseif {[regexp {^(create_clock|set_input_delay|set_output_delay|set_load)} $line]} {
        lappend unparsed $line
    }
}
verdict [expr {[dict size $periods] > 0 && [dict size $port_clocks] > 0 && ![llength $unparsed]}] \
    "constraints ${top}_func.sdc give [dict size $periods] clocks and [dict size $port_clocks] port clocks[named $unparsed]"
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous {*}[concat {*}[lmap clock [dict keys $periods] { list -group [get_clocks $clock] }]]
dict for {port clock} $port_clocks {
    if {[dict get $directions $port] eq "input"} {
        set_input_delay 0 -clock $clock [get_ports $port]
    } else {
        set_output_delay 0 -clock $clock [get_ports $port]
    }
}

# Inputs give setup and hold, outputs the latest and earliest clock to output.
set interfaces {
    "blocks in"    input  {blk_*}
    "blocks out"   output {blk_*}
    "samples out"  output {smp_*}
    "reports in"   input  {fab_rpt_*}
    "reports out"  output {fab_rpt_*}
    "control in"   input  {fab_h*}
    "control out"  output {fab_h* fab_irq}
    "scan in"      input  {scan_in*}
    "scan out"     output {scan_out*}
}
puts $report ""
puts $report [format "%-14s %-9s %6s %6s %10s %10s" interface clock ports timed "setup/late" "hold/early"]
set lost {}
foreach {interface kind patterns} $interfaces {
    set members {}
    foreach port $ports {
        if {[dict get $directions $port] ne $kind || ![dict exists $port_clocks $port]} continue
        foreach pattern $patterns { if {[string match $pattern $port]} { lappend members $port; break } }
    }
    set late {}
    set early {}
    set clocks {}
    foreach port $members {
        set clock [dict get $port_clocks $port]
        set period [dict get $periods $clock]
        set object [expr {$kind eq "input" ? [get_pins -quiet block/$port] : [get_ports $port]}]
        if {![llength $object]} {
            lappend lost $port
            continue
        }
        set slack_max [get_property $object slack_max]
        set slack_min [get_property $object slack_min]
        if {$slack_max eq "INF" || $slack_min eq "INF"} {
            if {$port in $timed} { lappend lost $port }
            continue
        }
        lappend clocks $clock
        if {$kind eq "input"} {
            lappend late [expr {$period - $slack_max}]
            lappend early [expr {-$slack_min}]
        } else {
            lappend late [expr {$period - $slack_max}]
            lappend early $slack_min
        }
    }
    if {![llength $late]} {
        puts $report [format "%-14s %-9s %6d %6d %10s %10s" $interface - [llength $members] 0 - -]
        continue
    }
    set worst_early [expr {$kind eq "input" ? [tcl::mathfunc::max {*}$early] : [tcl::mathfunc::min {*}$early]}]
    puts $report [format "%-14s %-9s %6d %6d %10.1f %10.1f" $interface [join [lsort -unique $clocks] ,] \
        [llength $members] [llength $late] [tcl::mathfunc::max {*}$late] $worst_early]
}
puts $report ""
verdict [expr {![llength $lost]}] "every port that the block times has a timed path through the model[named $lost]"

close $report
exit [expr {$failed ? 1 : 0}]
