# ==============================================================================
# check_handoff.tcl : hand-off views read back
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

proc finish {} {
    global report failed
    close $report
    exit [expr {$failed ? 1 : 0}]
}

# Ports of a netlist, as bits with their directions, and its declarations
proc netlist_ports {file} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    set ports {}
    set directions [dict create]
    set declarations {}
    foreach {line kind msb lsb name} [regexp -all -line -inline {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $text] {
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
    list $ports $directions $declarations
}

# ------------------------------------------------------------------------------
# Ports of the routed netlist
# ------------------------------------------------------------------------------
lassign [netlist_ports $dir/$top.v] ports directions declarations
set buses [lmap declaration $declarations { if {![regexp {\]\s+(\S+);} $declaration -> bus]} continue; set bus }]
verdict [expr {[llength $ports] > 0}] "netlist $top.v declares [llength $ports] port bits"

read_lef $env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $dir/$top.lef
set tech [ord::get_db_tech]
set dbu  [expr {double([$tech getDbUnitsPerMicron])}]
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} { error "$top.lef holds no macro $top" }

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

# The edge of the outline that a pin shape inside it touches: west, east,
# south and north on the box, notch on the others.
proc pin_edge {x0 y0 x1 y1} {
    global edges box
    lassign $box low_x low_y high_x high_y
    foreach edge $edges {
        lassign $edge a_x a_y b_x b_y
        if {$a_x == $b_x && (abs($x0 - $a_x) < 1e-6 || abs($x1 - $a_x) < 1e-6)
            && $y0 >= min($a_y, $b_y) - 1e-6 && $y1 <= max($a_y, $b_y) + 1e-6} {
            if {$a_x == $low_x} { return west }
            if {$a_x == $high_x} { return east }
            return [format "notch x = %.3f" $a_x]
        }
        if {$a_y == $b_y && (abs($y0 - $a_y) < 1e-6 || abs($y1 - $a_y) < 1e-6)
            && $x0 >= min($a_x, $b_x) - 1e-6 && $x1 <= max($a_x, $b_x) + 1e-6} {
            if {$a_y == $low_y} { return south }
            if {$a_y == $high_y} { return north }
            return [format "notch y = %.3f" $a_y]
        }
    }
    return ""
}

# Every pin has the layer and shapes of the routed DEF's pin, and a signal
# pin lies on an edge of the L.
proc same_shapes {a b} {
    if {[llength $a] != [llength $b]} { return 0 }
    foreach shape [lsort $a] other [lsort $b] {
        if {[lindex $shape 0] ne [lindex $other 0]} { return 0 }
        foreach value [lrange $shape 1 end] expected [lrange $other 1 end] {
            if {abs($value - $expected) > 0.0005} { return 0 }
        }
    }
    return 1
}

if {$tag eq "views"} {
    # --------------------------------------------------------------------------
    # Views present
    # --------------------------------------------------------------------------
    set views [list $top.gds $top.lef $top.v ${top}_pg.v results.rst]
    foreach mode $env(HANDOFF_MODES) { lappend views ${top}_$mode.sdc }
    foreach spef_tag $env(HANDOFF_SPEF_TAGS) { lappend views ${top}_$spef_tag.spef }
    foreach model_tag $env(HANDOFF_MODEL_TAGS) { lappend views ${top}_$model_tag.lib }
    set absent [lmap view $views { if {[file exists $dir/$view] && [file size $dir/$view] > 0} continue; set view }]
    verdict [expr {![llength $absent]}] "every view is present in $dir ([llength $views] files)[named $absent]"

    set same 0
    if {[file exists $dir/results.rst]} {
        set stream [open $dir/results.rst]
        set copied [read $stream]
        close $stream
        set stream [open $env(HANDOFF_RESULTS)]
        set same [expr {$copied eq [read $stream]}]
        close $stream
    }
    verdict $same "results.rst is a copy of $env(HANDOFF_RESULTS)"

    # --------------------------------------------------------------------------
    # Netlist with supplies
    # --------------------------------------------------------------------------
    set supplied {}
    if {[file exists $dir/${top}_pg.v]} {
        lassign [netlist_ports $dir/${top}_pg.v] supplied
    }
    set absent [missing [concat $ports VDD VSS] $supplied]
    set extra  [missing $supplied [concat $ports VDD VSS]]
    verdict [expr {[llength $supplied] && ![llength $absent] && ![llength $extra]}] \
        "netlist ${top}_pg.v has the ports of $top.v and VDD, VSS[named [concat $absent $extra]]"

    # --------------------------------------------------------------------------
    # Outline and pins of the routed DEF
    # --------------------------------------------------------------------------
    # Pins are kept as {layer x0 y0 x1 y1} in um, each shape placed at its origin.
    set stream [open $env(HANDOFF_DEF)]
    set units 0
    set outline {}
    set def_pins [dict create]
    set unparsed {}
    set in_pins 0
    while {[gets $stream line] >= 0} {
        regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
        if {[regexp {^DIEAREA (.*);} $line -> text]} {
            foreach {x y} [regexp -all -inline -- {-?\d+} $text] {
                lappend outline [list [expr {$x / double($units)}] [expr {$y / double($units)}]]
            }
        } elseif {[regexp {^PINS \d+ ;} $line]} {
            set in_pins 1
        } elseif {[regexp {^END PINS} $line]} {
            break
        } elseif {$in_pins} {
            if {[regexp {^\s*- (\S+) } $line -> pin]} {
                set shapes {}
            } elseif {[regexp {^\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*$} $line -> layer x0 y0 x1 y1]} {
                lappend shapes [list $layer $x0 $y0 $x1 $y1]
            } elseif {[regexp {^\s*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N ;\s*$} $line -> x y]} {
                dict set def_pins $pin [lmap shape $shapes {
                    lassign $shape layer x0 y0 x1 y1
                    list $layer [expr {($x + $x0) / double($units)}] [expr {($y + $y0) / double($units)}] \
                        [expr {($x + $x1) / double($units)}] [expr {($y + $y1) / double($units)}]
                }]
            } elseif {![regexp {^\s*\+ PORT\s*$} $line]} {
                lappend unparsed [string trim $line]
            }
        }
    }
    close $stream
    if {[llength $outline] == 2} {
        lassign $outline low high
        set outline [list $low [list [lindex $high 0] [lindex $low 1]] $high [list [lindex $low 0] [lindex $high 1]]]
    }
    if {$units == 0 || [llength $outline] < 4} { error "no die outline in $env(HANDOFF_DEF)" }
    verdict [expr {[dict size $def_pins] > 0 && ![llength $unparsed]}] \
        "routed DEF gives [dict size $def_pins] pins and an outline of [llength $outline] corners[named $unparsed]"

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



    # --------------------------------------------------------------------------
    # Abstract
    # --------------------------------------------------------------------------
    verdict [expr {[$master getType] eq "BLOCK"}] "abstract is a block ([$master getType])"
    set width  [expr {[$master getWidth] / $dbu}]
    set height [expr {[$master getHeight] / $dbu}]
    verdict [expr {abs($width - [lindex $box 2]) < 0.001 && abs($height - [lindex $box 3]) < 0.001}] \
        [format "abstract size %.3f x %.3f um, die %.3f x %.3f um" $width $height [lindex $box 2] [lindex $box 3]]

    set signal_pins {}
    set empty_pins {}
    set pin_layers {}
    set lef_pins [dict create]
    set supplies [dict create]
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        set layers {}
        set shapes {}
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                set layer [[$shape getTechLayer] getName]
                lappend layers $layer
                lappend shapes [list $layer [expr {[$shape xMin] / $dbu}] [expr {[$shape yMin] / $dbu}] \
                    [expr {[$shape xMax] / $dbu}] [expr {[$shape yMax] / $dbu}]]
            }
        }
        dict set lef_pins $name $shapes
        if {![llength $layers]} { lappend empty_pins $name }
        if {[$mterm getSigType] in {POWER GROUND}} {
            dict set supplies $name [list [$mterm getSigType] [lsort -unique $layers]]
        } else {
            lappend signal_pins $name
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

    set moved {}
    set off_edge {}
    set pin_map [dict create]
    foreach pin [dict keys $lef_pins] {
        if {![dict exists $def_pins $pin] || ![same_shapes [dict get $lef_pins $pin] [dict get $def_pins $pin]]} {
            lappend moved $pin
        }
        if {$pin in $signal_pins} {
            set edge ""
            foreach shape [dict get $lef_pins $pin] {
                lassign $shape layer x0 y0 x1 y1
                set edge [pin_edge $x0 $y0 $x1 $y1]
                if {$edge ne ""} break
            }
            if {$edge eq ""} { lappend off_edge $pin; continue }
            dict lappend pin_map [list $edge $layer] [regsub {\[\d+\]$} $pin {}]
        }
    }
    verdict [expr {![llength $moved]}] "every abstract pin has the layer and shapes of the routed DEF's pin[named $moved]"
    verdict [expr {![llength $off_edge]}] "every signal pin lies on an edge of the outline[named $off_edge]"

    puts $report ""
    puts $report [format "%-18s %-5s %5s  %s" edge layer pins ports]
    foreach key [lsort [dict keys $pin_map]] {
        lassign $key edge layer
        set names [dict get $pin_map $key]
        puts $report [format "%-18s %-5s %5d  %s" $edge $layer [llength $names] [join [lsort -unique $names] {, }]]
    }
    puts $report ""

    # Pin map of the integration notes, section 2
    set expected_edges {smp_* notch blk_* west clk west rst_n west * south}
    set misplaced {}
    dict for {key names} $pin_map {
        lassign $key edge
        foreach name [lsort -unique $names] {
            foreach {pattern side} $expected_edges {
                if {[string match $pattern $name]} break
            }
            if {![string match $side* $edge]} { lappend misplaced "$name on $edge" }
        }
    }
    verdict [expr {![llength $misplaced]}] "smp_* pins on the notch, blk_*, clk and rst_n on the west edge, the rest on the south edge[named $misplaced]"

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

    # --------------------------------------------------------------------------
    # Constraints
    # --------------------------------------------------------------------------
    # A hand-off SDC stands alone: it sources nothing, uses no variable outside
    # braced names, names no file and gives every budget as a number.
    foreach mode $env(HANDOFF_MODES) {
        set file $dir/${top}_$mode.sdc
        if {![file exists $file]} {
            verdict 0 "constraints ${top}_$mode.sdc are present"
            continue
        }
        set stream [open $file]
        set lines [split [read $stream] \n]
        close $stream
        set foreign {}
        set budgets [dict create]
        set clocks {}
        foreach line $lines {
            set bare [regsub -all {\{[^\{\}]*\}} $line {}]
            if {[regexp {^\s*source\s} $line] || [regexp {\$|\[expr} $bare]
                || [regexp {(/opt/|/work/|/var/|/tmp/|/home/|/root/|\.tcl\M|\.sdc\M|\.lib\M|\.gz\M)} $line]} {
                lappend foreign [string trim $line]
            }
            if {[regexp {^create_clock .*\[get_ports \{(\S+)\}\]$} $line -> clock]} { lappend clocks $clock }
            if {[regexp {^set_(input|output)_delay (\S+) .*\[get_ports \{(\S+)\}\]$} $line -> kind value port]} {
                if {![string is double -strict $value]} { lappend foreign [string trim $line] }
                dict set budgets $port 1
            }
        }
        set unbudgeted [missing [missing $ports $clocks] [dict keys $budgets]]
        verdict [expr {![llength $foreign]}] "constraints ${top}_$mode.sdc stand alone, with budgets as numbers[named $foreign]"
        verdict [expr {[llength $clocks] == 2 && ![llength $unbudgeted]}] \
            "constraints ${top}_$mode.sdc give [llength $clocks] clocks and a budget at every other port[named $unbudgeted]"
    }

    # --------------------------------------------------------------------------
    # Parasitics
    # --------------------------------------------------------------------------
    set net_counts {}
    foreach spef_tag $env(HANDOFF_SPEF_TAGS) {
        set file $dir/${top}_$spef_tag.spef
        if {![file exists $file]} {
            verdict 0 "parasitics ${top}_$spef_tag.spef are present"
            continue
        }
        set stream [open $file]
        set design ""
        set spef_ports {}
        set nets 0
        set section ""
        while {[gets $stream line] >= 0} {
            if {[regexp {^\*DESIGN "(\S+)"} $line -> design]} continue
            if {[regexp {^\*(PORTS|D_NET|NAME_MAP)\M} $line -> section]} {
                if {$section eq "D_NET"} { incr nets }
                continue
            }
            if {$section eq "PORTS" && [regexp {^(\S+) [IOB]} $line -> port]} { lappend spef_ports $port }
        }
        close $stream
        set absent [missing $ports $spef_ports]
        set extra  [missing $spef_ports $ports]
        verdict [expr {$design eq $top && $nets > 0 && ![llength $absent] && ![llength $extra]}] \
            "parasitics ${top}_$spef_tag.spef of $design: [llength $spef_ports] ports, the netlist's, and $nets nets[named [concat $absent $extra]]"
        lappend net_counts $nets
    }
    verdict [expr {[llength [lsort -unique $net_counts]] == 1}] "every SPEF holds the same number of nets ([join $net_counts {, }])"

    finish
}

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------
if {![file exists $dir/${top}_$tag.lib]} {
    verdict 0 "model ${top}_$tag.lib is present"
    finish
}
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

# Clocks, port clocks and loads of the block's written constraints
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

# Arcs in the model against the paths that the block times: setup and hold at
# an input, and at an output the late and the early clock to output, which the
# model keeps as two arcs.
set stream [open $env(HANDOFF_TIMED)]
set timed [dict create]
foreach line [split [string trim [read $stream]] \n] { dict set timed [lindex $line 0] [lrange $line 1 2] }
close $stream
set arcs {}
foreach port $ports {
    set pin [get_pins -quiet block/$port]
    if {![llength $pin]} continue
    set roles [lmap edge [concat [get_timing_edges -from $pin] [get_timing_edges -to $pin]] { $edge role }]
    if {[llength [lsearch -all -inline -not -exact $roles wire]]} { lappend arcs $port }
}
set absent [missing [dict keys $timed] $arcs]
set extra  [missing $arcs [dict keys $timed]]
verdict [expr {[dict size $timed] > 0 && ![llength $absent] && ![llength $extra]}] \
    "model has arcs at the [llength $arcs] ports that the block times, of [llength $ports][named [concat $absent $extra]]"

set short {}
dict for {port checks} $timed {
    if {![dict exists $port_clocks $port]} continue
    lassign $checks late early
    set clock_pin [get_pins -quiet block/[dict get $port_clocks $port]]
    set pin [get_pins -quiet block/$port]
    if {![llength $clock_pin] || ![llength $pin]} {
        lappend short $port
        continue
    }
    set roles [lmap edge [get_timing_edges -from $clock_pin -to $pin] { $edge role }]
    if {[dict get $directions $port] eq "input"} {
        if {($late && "setup" ni $roles) || ($early && "hold" ni $roles)} { lappend short $port }
    } elseif {[llength [lsearch -all -exact $roles "Reg Clk to Q"]] < $late + $early} {
        lappend short $port
    }
}
verdict [expr {![llength $short]}] "every timed port has its setup and hold, or late and early clock to output, in the model[named $short]"

# ------------------------------------------------------------------------------
# Arcs at the ports
# ------------------------------------------------------------------------------
# The port delays are zero, so that slack gives the model's own arcs. Clocks
# are propagated, or an ideal clock would count the block's insertion delay
# out.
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
    "control out"  output {fab_h*}
    "interrupt"    output {fab_irq}
    "scan in"      input  {scan_in* scan_en}
    "scan out"     output {scan_out*}
}
puts $report ""
puts $report [format "%-14s %-11s %6s %6s %10s %10s" interface clock ports timed "setup/late" "hold/early"]
set lost {}
set arcless {}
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
            if {[dict exists $timed $port]} { lappend lost $port }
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
        puts $report [format "%-14s %-11s %6d %6d %10s %10s" $interface - [llength $members] 0 - -]
        lappend arcless $interface
        continue
    }
    set worst_early [expr {$kind eq "input" ? [tcl::mathfunc::max {*}$early] : [tcl::mathfunc::min {*}$early]}]
    puts $report [format "%-14s %-11s %6d %6d %10.1f %10.1f" $interface [join [lsort -unique $clocks] ,] \
        [llength $members] [llength $late] [tcl::mathfunc::max {*}$late] $worst_early]
}
puts $report ""
verdict [expr {![llength $arcless]}] "every interface has timed arcs in the model[named $arcless]"
verdict [expr {![llength $lost]}] "every port that the block times has a timed path through the model[named $lost]"

finish
