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
