# ==============================================================================
# check_floorplan.tcl : placed layout against floorplan and scan targets
# ==============================================================================
# Reads CHECK_INPUT (.odb, or .def with the kit's LEF from PLATFORM_DIR),
# prints one line for each check and exits with 1 if any fails.

set input $env(CHECK_INPUT)
if {[string match *.odb $input]} {
    read_db $input
} else {
    set lef_dir $env(PLATFORM_DIR)/lef
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach vt {R L SL} { read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram_256x128} { read_lef $lef_dir/$macro.lef }
    read_def $input
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failed 0

proc result {name ok detail} {
    global failed
    puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr failed }
}

proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc plain_name {object} { string map {\\ ""} [$object getName] }
proc overlap {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
          [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}
proc grow {box by} {
    lassign $box x0 y0 x1 y1
    list [expr {$x0 - $by}] [expr {$y0 - $by}] [expr {$x1 + $by}] [expr {$y1 + $by}]
}
proc inst_box {inst} {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Targets of the specification and the floorplan
set target_utilization 54.0
set utilization_band   2.5
set keep_out           2.0
set hold_buffers       5
set hold_buffer        BUFx2_ASAP7_75t_R
set chains_by_clock    {clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} fab_clk {15}}
set macro_counts       {fakeram_256x64 2 fakeregfile_128x64 6 fakeram_256x128 2}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set points [[$block getDieAreaPolygon] getPoints]
set notch_x [$die xMin]
set notch_y [$die yMin]
foreach point $points {
    lassign $point x y
    if {$y == [$die yMax] && $x > $notch_x} { set notch_x $x }
    if {$x == [$die xMax] && $y > $notch_y} { set notch_y $y }
}
set notch [list $notch_x $notch_y [$die xMax] [$die yMax]]
set width_share  [expr {double([$die xMax] - $notch_x) / [$die dx]}]
set height_share [expr {double([$die yMax] - $notch_y) / [$die dy]}]
set aspect [expr {double([$die dx]) / [$die dy]}]
result outline [expr {[llength $points] >= 6 && abs($aspect - 1.5) < 0.01 && abs($width_share - 0.40) < 0.01
                      && abs($height_share - 0.45) < 0.01}] \
    [format "box %.2f x %.2f um, notch %.1f%% x %.1f%% at the northeast, %d vertices" \
        [um [$die dx]] [um [$die dy]] [expr {100 * $width_share}] [expr {100 * $height_share}] [llength $points]]

# ------------------------------------------------------------------------------
# Utilization of the L
# ------------------------------------------------------------------------------
# A placed design lacks the hold buffers at the macro inputs that the outline
# allows for, so they are added to it before the comparison. A database after
# hold repair holds them already (CHECK_HOLD_ALLOWANCE=0). Fill is no part of
# the utilization.
set hold_allowance 1
if {[info exists env(CHECK_HOLD_ALLOWANCE)]} { set hold_allowance $env(CHECK_HOLD_ALLOWANCE) }
set core [$block getCoreArea]
set notch_area [expr {double([$die xMax] - $notch_x) * ([$die yMax] - $notch_y)}]
set core_area [expr {(double([$core dx]) * [$core dy] - $notch_area) / $dbu / $dbu}]
set used 0.0
set macro_inputs 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && ![regexp {clk$} [$mterm getName]]} {
                incr macro_inputs
            }
        }
    }
}
set buffer [[ord::get_db] findMaster $hold_buffer]
set hold_area [expr {$hold_allowance * $macro_inputs * $hold_buffers * double([$buffer getWidth]) * [$buffer getHeight] / $dbu / $dbu}]
set placed_share [expr {100 * $used / $core_area}]
set expected_share [expr {100 * ($used + $hold_area) / $core_area}]
result utilization [expr {abs($expected_share - $target_utilization) <= $utilization_band}] \
    [format "%.1f%% placed, %.1f%% with %d hold buffers, target %.0f%% +- %.1f" \
        $placed_share $expected_share [expr {$hold_allowance * $macro_inputs * $hold_buffers}] $target_utilization $utilization_band]

# ------------------------------------------------------------------------------
# Macros: count, orientation, place, keep-outs
# ------------------------------------------------------------------------------
set macros {}
set counts [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        dict incr counts [[$inst getMaster] getName]
    }
}
set count_ok 1
dict for {master count} $macro_counts {
    if {![dict exists $counts $master] || [dict get $counts $master] != $count} { set count_ok 0 }
}
result macro_count [expr {$count_ok && [llength $macros] == 10}] "[llength $macros] macros: $counts"

set bad {}
foreach inst $macros {
    if {[$inst getOrient] ni {R0 MX MY R180}} { lappend bad "[plain_name $inst] [$inst getOrient]" }
}
result macro_orientation [expr {![llength $bad]}] [expr {[llength $bad] ? [join $bad ", "] : "R0, MX, MY or R180 only"}]

set bad {}
foreach inst $macros {
    set box [inst_box $inst]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend bad "[plain_name $inst] [$inst getPlacementStatus]" }
    if {[overlap $box $notch] || [lindex $box 0] < [$core xMin] || [lindex $box 1] < [$core yMin]
        || [lindex $box 2] > [$core xMax] || [lindex $box 3] > [$core yMax]} {
        lappend bad "[plain_name $inst] outside the core of the L"
    }
}
result macro_place [expr {![llength $bad]}] [expr {[llength $bad] ? [join $bad ", "] : "fixed, inside the core of the L"}]

set keep_out_dbu [expr {round($keep_out * $dbu)}]
set zones [lmap inst $macros { grow [inst_box $inst] $keep_out_dbu }]
set intruders 0
set example ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [inst_box $inst]
    foreach zone $zones {
        if {[overlap $box $zone]} {
            incr intruders
            set example [plain_name $inst]
            break
        }
    }
}
result macro_keep_out [expr {!$intruders}] [format "%d cells within %.1f um of a macro %s" $intruders $keep_out $example]

# ------------------------------------------------------------------------------
# Pins: sides by interface, none on a macro
# ------------------------------------------------------------------------------
# blk_*, clk and rst_n on the west edge level with the input banks; smp_* on the
# notch's inner vertical edge; fab_* under the foot of the L; scan_* and
# test_mode on the south edge.
set banks [lmap inst $macros {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} { inst_box $inst } else continue
}]
set banks_low  [tcl::mathfunc::min {*}[lmap box $banks { lindex $box 1 }]]
set banks_high [tcl::mathfunc::max {*}[lmap box $banks { lindex $box 3 }]]

proc side {name} {
    if {[regexp {^(blk_|clk$|rst_n$)} $name]} { return west }
    if {[regexp {^smp_} $name]} { return notch }
    if {[regexp {^fab_} $name]} { return foot }
    if {[regexp {^(scan_|test_mode$)} $name]} { return south }
    return unknown
}

set wrong {}
set on_macro {}
set pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            incr pins
            set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            lassign $box x0 y0 x1 y1
            switch [side $name] {
                west  { set ok [expr {$x0 == [$die xMin] && $y0 >= $banks_low && $y1 <= $banks_high}] }
                notch { set ok [expr {$x1 == $notch_x && $y0 >= $notch_y}] }
                foot  { set ok [expr {$y0 == [$die yMin] && $x0 >= $notch_x}] }
                south { set ok [expr {$y0 == [$die yMin]}] }
                default { set ok 0 }
            }
            if {!$ok} { lappend wrong $name }
            foreach zone $zones {
                if {[overlap $box $zone]} { lappend on_macro $name }
            }
        }
    }
}
result pin_sides [expr {![llength $wrong]}] \
    [expr {[llength $wrong] ? "[llength $wrong] off their side: [lrange $wrong 0 4]" : "$pins pins on their sides"}]
result pin_macro_clear [expr {![llength $on_macro]}] \
    [expr {[llength $on_macro] ? "over a macro or its keep-out: [lrange $on_macro 0 4]" : "no pin over a macro or its keep-out"}]

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------
# A database keeps the flow's routing layers; a DEF keeps only the pins.
set top_level [$block getMaxRoutingLayer]
set high {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            if {[[$shape getTechLayer] getRoutingLevel] > 7} { lappend high [$bterm getName] }
        }
    }
}
if {$top_level > 0} {
    set top [[[ord::get_db_tech] findRoutingLayer $top_level] getName]
    result routing_layers [expr {$top_level <= 7 && ![llength $high]}] "signal routing up to $top, signal pins on M7 or below"
} else {
    result routing_layers [expr {![llength $high]}] "signal pins on M7 or below (a DEF holds no routing layer setting)"
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# Loads reached from a net through buffers and inverters, with the number of
# inversions on the way.
proc reach {net parity {depth 0}} {
    set found {}
    if {$net eq "NULL" || $depth > 12} { return $found }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName] $parity] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
            lappend found [list flop $inst $parity]
        } elseif {[regexp {^(BUF|HB)} $cell]} {
            lappend found {*}[reach [[$inst findITerm Y] getNet] $parity [expr {$depth + 1}]]
        } elseif {[regexp {^INV} $cell]} {
            lappend found {*}[reach [[$inst findITerm Y] getNet] [expr {1 - $parity}] [expr {$depth + 1}]]
        }
    }
    return $found
}

# Driver of a net through buffers, inverters and clock gates.
proc source_of {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return {none ""} }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV)} $cell]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^ICG} $cell]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[[$inst getMaster] isSequential]} {
            return [list register $inst]
        } else {
            return [list logic $inst]
        }
    }
    return {none ""}
}

proc clock_of {inst} {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} { return "" }
    lassign [source_of [$pin getNet]] kind name
    expr {$kind eq "port" ? $name : ""}
}

set scan_flops [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^SDF} [[$inst getMaster] getName]]} { dict set scan_flops $inst 0 }
}

set chain_errors {}
set chain_of [dict create]
set lengths [dict create]
set ends_on_first_stage {}
dict for {clock chains} $chains_by_clock {
    foreach chain $chains {
        set port [$block findBTerm "scan_in\[$chain\]"]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            lappend chain_errors "scan_in\[$chain\] unconnected"
            continue
        }
        set net [$port getNet]
        set parity 0
        set length 0
        set last ""
        set clocks {}
        while 1 {
            set found [reach $net $parity]
            set flops [lmap item $found { if {[lindex $item 0] eq "flop"} { set item } else continue }]
            set exits [lmap item $found { if {[lindex $item 1] eq "scan_out\[$chain\]"} { set item } else continue }]
            if {[llength $flops] == 1} {
                lassign [lindex $flops 0] kind inst parity
                if {[dict get $scan_flops $inst]} {
                    lappend chain_errors "chain $chain meets [plain_name $inst] twice"
                    break
                }
                dict set scan_flops $inst 1
                dict set chain_of $inst $chain
                lappend clocks [clock_of $inst]
                set last $inst
                incr length
                set parity [expr {1 - $parity}]
                set net [[$inst findITerm QN] getNet]
            } elseif {[llength $flops] == 0 && [llength $exits] == 1} {
                set parity [lindex $exits 0 2]
                break
            } else {
                lappend chain_errors "chain $chain forks or breaks after $length flops"
                break
            }
        }
        dict set lengths $chain $length
        if {[lsort -unique $clocks] ne [list $clock]} {
            lappend chain_errors "chain $chain mixes or misses its clock: [lsort -unique $clocks]"
        }
        if {$parity} { lappend chain_errors "chain $chain inverts" }

        # A synchronizer's first stage takes its data from a register of the
        # other clock, or from a reset port.
        if {$last ne ""} {
            lassign [source_of [[$last findITerm D] getNet]] kind driver
            if {$kind eq "register" && [clock_of $driver] ne "" && [clock_of $driver] ne $clock} {
                lappend ends_on_first_stage $chain
            }
            if {$kind eq "port" && $driver in {rst_n fab_rst_n}} {
                lappend ends_on_first_stage $chain
            }
        }
    }
}
set left_out [llength [lmap {inst used} $scan_flops { if {!$used} { set inst } else continue }]]
set count [llength [dict keys $lengths]]
result scan_chains [expr {$count == 16 && ![llength $chain_errors] && !$left_out}] \
    [format "%d chains, %d scan flops outside them%s" $count $left_out \
        [expr {[llength $chain_errors] ? ": [join [lrange $chain_errors 0 3] {; }]" : ", one clock each, none inverting"}]]

set spread {}
dict for {clock chains} $chains_by_clock {
    set sizes [lmap chain $chains { dict get $lengths $chain }]
    lappend spread "$clock [tcl::mathfunc::min {*}$sizes]-[tcl::mathfunc::max {*}$sizes]"
    if {[tcl::mathfunc::max {*}$sizes] - [tcl::mathfunc::min {*}$sizes] > 1} { set unbalanced 1 }
}
result scan_balance [expr {![info exists unbalanced]}] "lengths by clock: [join $spread {, }]"
result scan_chain_ends [expr {![llength $ends_on_first_stage]}] \
    [expr {[llength $ends_on_first_stage] ? "chains ending on a synchronizer's first stage: $ends_on_first_stage" : "no chain ends on a synchronizer's first stage"}]

# A copy of a control register carries its original's name with _clone and a
# number after it.
set chain_clock [dict create]
dict for {clock chains} $chains_by_clock {
    foreach chain $chains { dict set chain_clock $chain $clock }
}
set copies_by_chain [dict create]
set stray {}
dict for {inst used} $scan_flops {
    if {![regexp {^(.*)_clone[0-9]+$} [$inst getName] -> original_name]} continue
    set original [$block findInst $original_name]
    if {![dict exists $chain_of $inst]} {
        lappend stray "[plain_name $inst] outside the chains"
    } elseif {$original eq "NULL" || [clock_of $original] ne [dict get $chain_clock [dict get $chain_of $inst]]} {
        lappend stray "[plain_name $inst] in chain [dict get $chain_of $inst], not of its original's clock"
    } else {
        dict incr copies_by_chain [dict get $chain_of $inst]
    }
}
set placed_copies [tcl::mathop::+ 0 {*}[dict values $copies_by_chain]]
set by_chain [lmap chain [lsort -integer [dict keys $copies_by_chain]] { format "%d:%d" $chain [dict get $copies_by_chain $chain] }]
result scan_copies [expr {![llength $stray]}] \
    [expr {[llength $stray] ? "[llength $stray] register copies astray: [join [lrange $stray 0 2] {; }]"
           : "$placed_copies register copies, each in a chain of its original's clock[expr {$placed_copies ? " (chain:copies [join $by_chain { }])" : ""}]"}]

puts [expr {$failed ? "FLOORPLAN CHECK FAILED ($failed)" : "FLOORPLAN CHECK PASSED"}]
exit [expr {$failed ? 1 : 0}]
