# ==============================================================================
# fanout.tcl : register loads through buffers and inverters
# ==============================================================================

source $env(FLOW_DIR)/scan.tcl

# A register is a datapath control register unless its name ends in a data
# word (samples, twiddles, coefficients, the reciprocal estimate). Synchronizer
# stages are never copied, since two copies could resolve a late edge apart.
# The reset synchronizers' last stages drive the reset trees, which the repair
# buffers.
set control_limit    32
set data_word        {(_re|_im|data|step_r)$}
set synchronizer     {_sync(_[a-z]+)?\.stage[12]$}

proc register_name {inst} {
    set name [string map {\\ ""} [$inst getName]]
    regsub {\$_[A-Z]+_[A-Z0-9]+_} $name "" name
    return $name
}

proc is_buffering {inst} {
    regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
    regexp {^INV} [[$inst getMaster] getName]
}

# Loads of a net through buffers and inverters, as {object parity} pairs
# (ITerm or BTerm, and 1 behind an odd number of inverters), and the buffers
# and inverters passed.
proc fanout_tree {net {parity 0}} {
    set loads {}
    set cells {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffering $inst]} {
            lappend cells $inst
            set output [$inst findITerm Y]
            if {[$output getNet] eq "NULL"} continue
            lassign [fanout_tree [$output getNet] [expr {$parity ^ [is_inverter $inst]}]] more inner
            lappend loads {*}$more
            lappend cells {*}$inner
        } else {
            lappend loads [list $iterm $parity]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend loads [list $bterm $parity] }
    }
    list $loads $cells
}

# Datapath control registers and their load counts, as {inst loads} pairs.
proc control_registers {} {
    global data_word synchronizer
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set output [$inst findITerm QN]
        if {$output eq "NULL" || [$inst findITerm SI] eq "NULL" || [$output getNet] eq "NULL"} continue
        regsub -all {\[[0-9]+\]|_clone[0-9]+$} [register_name $inst] "" name
        if {[regexp $data_word $name] || [regexp $synchronizer $name]} continue
        lappend found [list $inst [llength [lindex [fanout_tree [$output getNet]] 0]]]
    }
    return $found
}

# ------------------------------------------------------------------------------
# Split loads by place
# ------------------------------------------------------------------------------
proc load_location {load} {
    set object [lindex $load 0]
    if {[string match *dbBTerm $object]} {
        set box [$object getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    [$object getInst] getLocation
}

# Cuts the loads into groups of at most the limit by halving along the wider
# spread, each half taking its share of the groups.
proc split_loads {loads groups} {
    if {$groups <= 1} { return [list $loads] }
    set xs [lmap load $loads { lindex [load_location $load] 0 }]
    set ys [lmap load $loads { lindex [load_location $load] 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set keyed [lmap load $loads { list [lindex [load_location $load] $axis] $load }]
    set sorted [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]
    set first_groups [expr {$groups / 2}]
    set cut [expr {round(double([llength $sorted]) * $first_groups / $groups)}]
    concat [split_loads [lrange $sorted 0 [expr {$cut - 1}]] $first_groups] \
           [split_loads [lrange $sorted $cut end] [expr {$groups - $first_groups}]]
}

proc centre {loads} {
    set x 0.0
    set y 0.0
    foreach load $loads {
        lassign [load_location $load] load_x load_y
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
    }
    list [expr {round($x / [llength $loads])}] [expr {round($y / [llength $loads])}]
}

# ------------------------------------------------------------------------------
# Clone one register
# ------------------------------------------------------------------------------
# The buffers and inverters behind the register are taken out, each group of
# loads gets its own copy (the register itself keeps the group nearest to it),
# and loads behind an odd number of inverters get one inverter at their copy.
# A copy shares the clock, data and scan enable of the register, so it holds
# the same value in functional operation. Its scan input is left open for the
# chains to take it in, next to the nearest chain flop of its clock, and each
# copy keeps one load free for the flop that follows it there. The register
# keeps its own place in the chain, with the scan input or scan_out that
# follows it.
proc clone_register {inst} {
    global control_limit
    set block [ord::get_db_block]
    set inverter [[ord::get_db] findMaster INVx2_ASAP7_75t_R]
    set output_net [[$inst findITerm QN] getNet]
    lassign [fanout_tree $output_net] loads cells

    foreach load $loads { [lindex $load 0] disconnect }
    set tree_nets {}
    foreach cell $cells {
        set net [[$cell findITerm Y] getNet]
        if {$net ne "NULL"} { lappend tree_nets $net }
        odb::dbInst_destroy $cell
    }
    foreach net $tree_nets { odb::dbNet_destroy $net }

    # Scan links stay on the register, so that the chain keeps its order.
    set chain {}
    set functional {}
    foreach load $loads {
        set object [lindex $load 0]
        if {[string match *dbITerm $object] && [[$object getMTerm] getName] eq "SI"
            || [string match *dbBTerm $object] && [string match scan_out* [$object getName]]} {
            lappend chain $load
        } else {
            lappend functional $load
        }
    }
    lassign [$inst getLocation] x y
    set groups [expr {int(ceil(double([llength $loads]) / $control_limit))}]
    while 1 {
        set parts [split_loads $functional $groups]
        set nearest 0
        set best Inf
        for {set i 0} {$i < [llength $parts]} {incr i} {
            lassign [centre [lindex $parts $i]] part_x part_y
            set distance [expr {abs($part_x - $x) + abs($part_y - $y)}]
            if {$distance < $best} {
                set best $distance
                set nearest $i
            }
        }
        lset parts $nearest [concat $chain [lindex $parts $nearest]]
        set largest 0
        for {set i 0} {$i < [llength $parts]} {incr i} {
            set largest [expr {max($largest, [llength [lindex $parts $i]] + ($i != $nearest))}]
        }
        if {$largest <= $control_limit} break
        incr groups
    }

    set name [$inst getName]
    set copies 0
    set index 0
    for {set i 0} {$i < [llength $parts]} {incr i} {
        set part [lindex $parts $i]
        if {$i == $nearest} {
            set driver $inst
            set net $output_net
            lassign [$inst getLocation] part_x part_y
        } else {
            lassign [centre $part] part_x part_y
            while {[$block findInst "${name}_clone[incr index]"] ne "NULL"} {}
            set driver [odb::dbInst_create $block [$inst getMaster] "${name}_clone$index"]
            incr copies
            foreach pin {CLK D SE} {
                [$driver findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "[$driver getName]_q"]
            [$driver findITerm QN] connect $net
            $driver setLocation $part_x $part_y
            $driver setPlacementStatus PLACED
        }

        set inverted {}
        foreach load $part {
            if {[lindex $load 1]} {
                lappend inverted [lindex $load 0]
            } else {
                [lindex $load 0] connect $net
            }
        }
        if {[llength $inverted]} {
            set cell [odb::dbInst_create $block $inverter "[$driver getName]_inverter"]
            [$cell findITerm A] connect $net
            set inverted_net [odb::dbNet_create $block "[$driver getName]_q_n"]
            [$cell findITerm Y] connect $inverted_net
            foreach object $inverted { $object connect $inverted_net }
            $cell setLocation $part_x $part_y
            $cell setPlacementStatus PLACED
        }
    }
    return $copies
}

# ------------------------------------------------------------------------------
# Every register over the limit
# ------------------------------------------------------------------------------
# Repairs can move loads between a register and its copies, which carry the
# same signal in functional operation, so each stage that repairs calls this
# again. New copies then join the chains, whose lengths go to scan_chains.txt
# beside the report. Returns the number of copies and scan links made.
proc limit_control_fanout {report_file} {
    global control_limit
    set report [open $report_file a]
    set added 0
    foreach entry [lsort -integer -decreasing -index 1 [control_registers]] {
        lassign $entry inst loads
        if {$loads <= $control_limit} break
        set copies [clone_register $inst]
        incr added $copies
        puts $report [format "%-70s %6d %7d" [register_name $inst] $loads $copies]
    }
    close $report
    incr added [scan_insert_flops [file join [file dirname $report_file] scan_chains.txt]]
    return $added
}
