# ==============================================================================
# scan.tcl : scan flop swap and chain stitching by location
# ==============================================================================

# Chains by clock domain. The constraints time scan_in and scan_out of each
# chain on its clock, so the two lists change together.
set scan_chains_by_clock {
    clk     {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
    fab_clk {15}
}

# The scan twin of a plain flop; ASAP7's scan flops have only QN, like the
# plain ones that synthesis uses.
proc scan_twin {master_name} {
    if {[regexp {^DFF([HL])QN(x[123])_ASAP7_75t_(L|R|SL)$} $master_name -> edge size vt]} {
        return SDF$edge${size}_ASAP7_75t_$vt
    }
    return ""
}

proc scan_net_of_port {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} { error "no port $name" }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# ------------------------------------------------------------------------------
# Swap, after the floorplan
# ------------------------------------------------------------------------------
# Every flop with a scan twin takes it, with its enable on scan_en.
proc scan_swap_flops {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [scan_net_of_port scan_en]
    set swapped 0
    set kept {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential]} continue
        set twin [scan_twin [$master getName]]
        if {$twin eq ""} {
            lappend kept [$master getName]
            continue
        }

        # The twin has two pins more, so the cell is made anew under its name.
        set name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { lappend pins [[$iterm getMTerm] getName] [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
        foreach {pin net} $pins { [$scan findITerm $pin] connect $net }
        [$scan findITerm SE] connect $enable
        incr swapped
    }
    puts "Scan flops swapped: $swapped; sequential cells kept: [llength $kept] ([lsort -unique $kept])"
}

# ------------------------------------------------------------------------------
# Clock domains and synchronizers
# ------------------------------------------------------------------------------
# The driver of a net, through buffers, inverters and clock gates.
proc scan_source {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} { return [list port [$port getName]] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return {none ""} }
        set inst [$driver getInst]
        set master [$inst getMaster]
        set name [$master getName]
        if {[regexp {^(BUF|INV|HB|CKINV)} $name]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^ICG} $name]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[$master isSequential] || [$master isBlock]} {
            return [list register $inst]
        } else {
            return [list logic $inst]
        }
    }
    return {none ""}
}

# Clock port of each sequential cell, and the flops whose data come straight
# from a register of another domain or from a reset port: the synchronizers'
# first stages.
set scan_reset_ports {rst_n fab_rst_n}

proc scan_domains {} {
    set domain [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential]} continue
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL"} continue
        lassign [scan_source [$clock getNet]] kind source
        if {$kind eq "port"} { dict set domain $inst $source }
    }
    return $domain
}

proc scan_first_stages {domain} {
    set first [dict create]
    dict for {inst clock} $domain {
        set data [$inst findITerm D]
        if {$data eq "NULL"} continue
        lassign [scan_source [$data getNet]] kind source
        if {$kind eq "register" && [dict exists $domain $source] && [dict get $domain $source] ne $clock} {
            dict set first $inst 1
        }
        if {$kind eq "port" && $source in $::scan_reset_ports} {
            dict set first $inst 1
        }
    }
    return $first
}

# ------------------------------------------------------------------------------
# Order by location
# ------------------------------------------------------------------------------
# Index of a point on a Hilbert curve over a 2^order grid: flops that are near
# on the curve are near on the die, so consecutive pieces of it are compact.
proc scan_hilbert {order x y} {
    set index 0
    for {set size [expr {1 << ($order - 1)}]} {$size > 0} {set size [expr {$size >> 1}]} {
        set rx [expr {($x & $size) > 0}]
        set ry [expr {($y & $size) > 0}]
        incr index [expr {$size * $size * ((3 * $rx) ^ $ry)}]
        if {!$ry} {
            if {$rx} {
                set x [expr {$size - 1 - $x}]
                set y [expr {$size - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

# ------------------------------------------------------------------------------
# Stitch, after a first global placement
# ------------------------------------------------------------------------------
# Each domain's flops are cut into balanced pieces of the Hilbert order. No
# chain ends on a synchronizer's first stage. Each scan flop inverts (QN), so a
# chain of odd length ends in an inverter and every chain shifts its input
# unchanged to scan_out.
proc scan_stitch_chains {report_file} {
    global scan_chains_by_clock
    set block [ord::get_db_block]
    set db [ord::get_db]
    set die [$block getDieArea]
    set span [expr {max([$die dx], [$die dy])}]
    set order 10
    set cells [expr {1 << $order}]

    set domain [scan_domains]
    set first_stages [scan_first_stages $domain]
    set flops_by_clock [dict create]
    dict for {inst clock} $domain {
        if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
        if {![dict exists $scan_chains_by_clock $clock]} { error "no chains for clock $clock" }
        lassign [$inst getLocation] x y
        set key [scan_hilbert $order [expr {$x * $cells / ($span + 1)}] [expr {$y * $cells / ($span + 1)}]]
        dict lappend flops_by_clock $clock [list $key [$inst getName] $inst]
    }

    set inverter [$db findMaster INVx2_ASAP7_75t_R]
    set report [open $report_file w]
    puts $report [format "%-6s %-8s %7s %9s  %s" chain clock length inverter "first and last flop"]
    set listing {}
    dict for {clock chains} $scan_chains_by_clock {
        if {![dict exists $flops_by_clock $clock]} { error "clock $clock has no scan flops" }
        set flops [lmap entry [lsort -integer -index 0 [lsort -index 1 [dict get $flops_by_clock $clock]]] { lindex $entry 2 }]
        set count [llength $flops]
        set start 0
        foreach chain $chains {
            set length [expr {$count / [llength $chains] + ([lsearch $chains $chain] < $count % [llength $chains])}]
            set members [lrange $flops $start [expr {$start + $length - 1}]]
            incr start $length

            # A synchronizer's first stage moves from the end to the middle.
            if {[dict exists $first_stages [lindex $members end]]} {
                for {set i [expr {$length - 2}]} {$i >= 0} {incr i -1} {
                    if {![dict exists $first_stages [lindex $members $i]]} break
                }
                if {$i < 0} { error "chain $chain holds only synchronizer first stages" }
                set last [lindex $members $i]
                set members [concat [lreplace $members $i $i] [list $last]]
            }

            set net [scan_net_of_port "scan_in\[$chain\]"]
            foreach inst $members {
                [$inst findITerm SI] connect $net
                set output [$inst findITerm QN]
                set net [$output getNet]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $block "scan_net_[$inst getName]"]
                    $output connect $net
                }
                lappend listing "$chain [$inst getName]"
            }

            set inverted [expr {$length % 2}]
            if {$inverted} {
                set cell [odb::dbInst_create $block $inverter "scan_out_inverter_$chain"]
                lassign [[lindex $members end] getLocation] x y
                $cell setLocation $x $y
                $cell setPlacementStatus PLACED
                [$cell findITerm A] connect $net
                set net [odb::dbNet_create $block "scan_out_net_$chain"]
                [$cell findITerm Y] connect $net
            }

            # scan_out leaves the constant that the RTL gives it; its buffer or
            # tie cell goes with it.
            set port [$block findBTerm "scan_out\[$chain\]"]
            set old [$port getNet]
            if {$old ne "NULL"} {
                $port disconnect
                set loads [lmap iterm [$old getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
                if {![llength $loads] && ![llength [$old getBTerms]]} {
                    foreach iterm [$old getITerms] {
                        set driver [$iterm getInst]
                        if {[regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
                    }
                    odb::dbNet_destroy $old
                }
            }
            $port connect $net

            puts $report [format "%-6s %-8s %7d %9s  %s %s" $chain $clock $length \
                [expr {$inverted ? "added" : "-"}] [[lindex $members 0] getName] [[lindex $members end] getName]]
        }
    }
    close $report

    set order_file [open [file rootname $report_file].order w]
    puts $order_file [join $listing \n]
    close $order_file
}

# ------------------------------------------------------------------------------
# Chains as they stand
# ------------------------------------------------------------------------------
# Scan inputs and ports reached from a net through buffers and inverters, as
# {flop inst parity} and {port name parity}.
proc scan_reach {net parity {depth 0}} {
    set found {}
    if {$net eq "NULL" || $depth > 12} { return $found }
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "OUTPUT"} { lappend found [list port [$port getName] $parity] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst $parity]
        } elseif {[regexp {^(BUF|HB|INV)} $cell]} {
            set inverting [regexp {^INV} $cell]
            lappend found {*}[scan_reach [[$inst findITerm Y] getNet] [expr {$parity ^ $inverting}] [expr {$depth + 1}]]
        }
    }
    return $found
}

# Each chain from its scan_in port, as a dict of chain number to its clock,
# members, inversion at scan_out and fault (empty for a whole chain).
proc scan_walk_chains {} {
    global scan_chains_by_clock
    set block [ord::get_db_block]
    set chains [dict create]
    set seen [dict create]
    dict for {clock numbers} $scan_chains_by_clock {
        foreach chain $numbers {
            set members {}
            set inverts 0
            set fault ""
            set port [$block findBTerm "scan_in\[$chain\]"]
            set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
            set parity 0
            while 1 {
                if {$net eq "NULL"} {
                    set fault "open after [llength $members] flops"
                    break
                }
                set found [scan_reach $net $parity]
                set flops [lsearch -all -inline -exact -index 0 $found flop]
                set exits [lsearch -all -inline -exact -index 1 $found "scan_out\[$chain\]"]
                if {[llength $flops] == 1 && ![llength $exits]} {
                    lassign [lindex $flops 0] kind inst parity
                    if {[dict exists $seen $inst]} {
                        set fault "meets [$inst getName] twice"
                        break
                    }
                    dict set seen $inst $chain
                    lappend members $inst
                    set parity [expr {!$parity}]
                    set net [[$inst findITerm QN] getNet]
                } elseif {![llength $flops] && [llength $exits] == 1} {
                    set inverts [lindex $exits 0 2]
                    break
                } else {
                    set fault "forks or breaks after [llength $members] flops"
                    break
                }
            }
            dict set chains $chain [dict create clock $clock members $members inverts $inverts fault $fault]
        }
    }
    return $chains
}

# ------------------------------------------------------------------------------
# Flops added after stitching
# ------------------------------------------------------------------------------
proc scan_distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

proc scan_output_net {inst} {
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} { $output connect [scan_new_net "scan_net_[$inst getName]"] }
    $output getNet
}

# The net that scan_in feeds, behind its port buffer if it has one.
proc scan_head_net {chain} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set output [[[lindex $loads 0] getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} { return [$output getNet] }
    }
    return $net
}

# The buffer that drives a port, or "" if none does.
proc scan_port_buffer {port} {
    set net [$port getNet]
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc scan_new_cell {master name x y} {
    set block [ord::get_db_block]
    while {[$block findInst $name] ne "NULL"} { append name _ }
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    return $cell
}

proc scan_new_net {name} {
    set block [ord::get_db_block]
    while {[$block findNet $name] ne "NULL"} { append name _ }
    odb::dbNet_create $block $name
}

# Ties scan_out to the last flop through its port buffer, and through an
# inverter where the chain has an odd length. A port buffer that cloning took
# out is put back. Returns the net left behind.
proc scan_tie_out {chain last length} {
    set port [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
    set buffer [scan_port_buffer $port]
    if {$buffer eq ""} {
        set old [$port getNet]
        $port disconnect
        set box [$port getBBox]
        set buffer [scan_new_cell BUFx2_ASAP7_75t_R "scan_out_buffer_$chain" [$box xMin] [$box yMin]]
        set net [scan_new_net "scan_out_$chain"]
        [$buffer findITerm Y] connect $net
        $port connect $net
    } else {
        set old [[$buffer findITerm A] getNet]
        [$buffer findITerm A] disconnect
    }

    set net [scan_output_net $last]
    if {$length % 2} {
        lassign [$last getLocation] x y
        set cell [scan_new_cell INVx2_ASAP7_75t_R "scan_out_inverter_$chain" $x $y]
        [$cell findITerm A] connect $net
        set net [scan_new_net "scan_out_net_$chain"]
        [$cell findITerm Y] connect $net
    }
    [$buffer findITerm A] connect $net
    return $old
}

# Takes out buffers and inverters left without loads, back to their source.
proc scan_prune {net_names} {
    set block [ord::get_db_block]
    set removed 0
    while {[llength $net_names]} {
        set net [$block findNet [lindex $net_names 0]]
        set net_names [lrange $net_names 1 end]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set driver ""
        set loaded 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { set loaded 1 }
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$loaded || $driver eq "" || [$driver isDoNotTouch]} continue
        if {![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} continue
        set source [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        if {$source ne "NULL"} { lappend net_names [$source getName] }
    }
    return $removed
}

# Each scan flop outside the chains (a register copy) goes next to the
# nearest flop of its clock in the order of that clock's chains. The order is
# then cut anew into balanced chains, so chain ends move along the curve, and
# only links that changed are wired again. No chain ends on a synchronizer's
# first stage. The report counts the changes of the whole session. Returns
# the number of links wired.
set scan_changes {flops 0 links 0 buffers 0}

proc scan_insert_flops {report_file} {
    global scan_chains_by_clock scan_changes
    set block [ord::get_db_block]

    set chains [scan_walk_chains]
    set chained [dict create]
    dict for {chain walk} $chains {
        if {[dict get $walk fault] ne ""} { error "scan chain $chain [dict get $walk fault]" }
        foreach inst [dict get $walk members] { dict set chained $inst $chain }
    }

    set domain [scan_domains]
    set first_stages [scan_first_stages $domain]
    set loose [dict create]
    foreach inst [$block getInsts] {
        if {![regexp {^SDF} [[$inst getMaster] getName]] || [dict exists $chained $inst]} continue
        if {![dict exists $domain $inst]} { error "scan flop [$inst getName] has no clock port" }
        set clock [dict get $domain $inst]
        if {![dict exists $scan_chains_by_clock $clock]} { error "no chains for clock $clock" }
        dict lappend loose $clock [list [$inst getName] $inst]
    }

    # Splice into the order of each clock
    set previous [dict create]
    set order_by_clock [dict create]
    dict for {clock numbers} $scan_chains_by_clock {
        set order {}
        foreach chain $numbers {
            set head [list port $chain]
            foreach inst [dict get $chains $chain members] {
                dict set previous $inst $head
                set head [list flop $inst]
                lappend order $inst
            }
        }
        if {[dict exists $loose $clock]} {
            foreach entry [lsort -index 0 [dict get $loose $clock]] {
                set inst [lindex $entry 1]
                set nearest 0
                set best Inf
                for {set i 0} {$i < [llength $order]} {incr i} {
                    set distance [scan_distance $inst [lindex $order $i]]
                    if {$distance < $best} {
                        set best $distance
                        set nearest $i
                    }
                }
                set here [lindex $order $nearest]
                set before $best
                set after $best
                if {$nearest > 0} {
                    set other [lindex $order [expr {$nearest - 1}]]
                    set before [expr {$best + [scan_distance $inst $other] - [scan_distance $here $other]}]
                }
                if {$nearest < [llength $order] - 1} {
                    set other [lindex $order [expr {$nearest + 1}]]
                    set after [expr {$best + [scan_distance $inst $other] - [scan_distance $here $other]}]
                }
                set order [linsert $order [expr {$before < $after ? $nearest : $nearest + 1}] $inst]
            }
        }
        dict set order_by_clock $clock $order
    }

    # Cut anew and wire what changed
    set stale {}
    set wired 0
    set report [open $report_file w]
    puts $report [format "%-6s %-8s %7s %7s %9s  %s" chain clock length copies inverter "first and last flop"]
    dict for {clock numbers} $scan_chains_by_clock {
        set order [dict get $order_by_clock $clock]
        set count [llength $order]
        set start 0
        foreach chain $numbers {
            set length [expr {$count / [llength $numbers] + ([lsearch $numbers $chain] < $count % [llength $numbers])}]
            set members [lrange $order $start [expr {$start + $length - 1}]]
            incr start $length
            if {[dict exists $first_stages [lindex $members end]]} {
                for {set i [expr {$length - 2}]} {$i >= 0} {incr i -1} {
                    if {![dict exists $first_stages [lindex $members $i]]} break
                }
                if {$i < 0} { error "chain $chain holds only synchronizer first stages" }
                set last [lindex $members $i]
                set members [concat [lreplace $members $i $i] [list $last]]
            }

            set head [list port $chain]
            foreach inst $members {
                if {![dict exists $previous $inst] || [dict get $previous $inst] ne $head} {
                    set pin [$inst findITerm SI]
                    if {[$pin getNet] ne "NULL"} {
                        lappend stale [[$pin getNet] getName]
                        $pin disconnect
                    }
                    $pin connect [expr {[lindex $head 0] eq "port" ? [scan_head_net $chain] : [scan_output_net [lindex $head 1]]}]
                    incr wired
                }
                set head [list flop $inst]
            }

            set old [dict get $chains $chain members]
            set port [$block findBTerm "scan_out\[$chain\]"]
            if {[lindex $old end] ne [lindex $members end] || ([llength $old] - $length) % 2
                || [scan_port_buffer $port] eq ""} {
                set net [scan_tie_out $chain [lindex $members end] $length]
                if {$net ne "NULL"} { lappend stale [$net getName] }
                incr wired
            }

            set copies [llength [lmap inst $members { if {[regexp {_clone[0-9]+$} [$inst getName]]} { set inst } else continue }]]
            puts $report [format "%-6s %-8s %7d %7d %9s  %s %s" $chain $clock $length $copies \
                [expr {$length % 2 ? "yes" : "-"}] [[lindex $members 0] getName] [[lindex $members end] getName]]
        }
    }
    set pruned [scan_prune $stale]

    # Whole, balanced and passing scan_in unchanged
    set chains [scan_walk_chains]
    set placed 0
    dict for {clock numbers} $scan_chains_by_clock {
        set lengths {}
        foreach chain $numbers {
            set walk [dict get $chains $chain]
            if {[dict get $walk fault] ne ""} { error "scan chain $chain [dict get $walk fault] after stitching" }
            if {[dict get $walk inverts]} { error "scan chain $chain inverts after stitching" }
            foreach inst [dict get $walk members] {
                if {[dict get $domain $inst] ne $clock} { error "scan chain $chain holds [$inst getName] of another clock" }
            }
            lappend lengths [llength [dict get $walk members]]
            incr placed [llength [dict get $walk members]]
        }
        if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
            error "scan chains of $clock unbalanced: $lengths"
        }
        puts $report [format "%-6s %-8s %7s" "" $clock [tcl::mathfunc::min {*}$lengths]-[tcl::mathfunc::max {*}$lengths]]
    }
    set flops [llength [lmap inst [$block getInsts] { if {[regexp {^SDF} [[$inst getMaster] getName]]} { set inst } else continue }]]
    if {$placed != $flops} { error "[expr {$flops - $placed}] scan flops outside the chains after stitching" }
    set added [llength [concat {*}[dict values $loose]]]
    dict incr scan_changes flops $added
    dict incr scan_changes links $wired
    dict incr scan_changes buffers $pruned
    puts $report ""
    puts $report [format "%-26s %6d" "flops added" [dict get $scan_changes flops]]
    puts $report [format "%-26s %6d" "links wired" [dict get $scan_changes links]]
    puts $report [format "%-26s %6d" "buffers removed" [dict get $scan_changes buffers]]
    close $report
    puts "Scan flops added to the chains: $added; links wired: $wired; buffers removed: $pruned"
    return $wired
}
