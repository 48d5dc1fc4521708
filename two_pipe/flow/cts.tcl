# ==============================================================================
# cts.tcl : clock trees, SRAM clock pins and repair
# ==============================================================================

source $env(FLOW_DIR)/setup.tcl
source $env(FLOW_DIR)/report.tcl
source $env(FLOW_DIR)/fanout.tcl

set block [ord::get_db_block]
set out   $env(FLOW_OUTPUT)

proc microns {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

proc is_clock_buffer {inst} {
    regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]
}

proc is_register_clock {iterm} {
    set master [[$iterm getInst] getMaster]
    expr {[$master isSequential] && ![$master isBlock] && ![regexp {^ICG} [$master getName]]
          && [[$iterm getMTerm] getName] eq "CLK"}
}

# Nets below a clock net, through buffers and inverters, that reach register
# clock pins, as {net parity} pairs.
proc register_leaves {net {parity 0}} {
    set found {}
    set registers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register_clock $iterm]} {
            incr registers
        } elseif {[is_clock_buffer $inst] && [[$inst findITerm Y] getNet] ne "NULL"} {
            set inverting [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
            lappend found {*}[register_leaves [[$inst findITerm Y] getNet] [expr {$parity ^ $inverting}]]
        }
    }
    if {$registers} { lappend found [list $net $parity] }
    return $found
}

# Distance from a point to the nearest register clock pin on a net.
proc register_distance {net x y} {
    set nearest Inf
    foreach iterm [$net getITerms] {
        if {![is_register_clock $iterm]} continue
        lassign [[$iterm getInst] getLocation] register_x register_y
        set nearest [expr {min($nearest, abs($register_x - $x) + abs($register_y - $y))}]
    }
    return $nearest
}

# ------------------------------------------------------------------------------
# SRAM clock pins off the tree
# ------------------------------------------------------------------------------
# The tree builder would give the SRAMs a tree of their own, clocked well ahead
# of the registers, and their inputs would then need far more hold buffers.
# Their pins come off now and go onto the register tree once it is built.
#
# A clock gate that drives one SRAM clock pin alone comes off with it and
# later takes the place of that pin's leaf buffer, so that the SRAM keeps
# the insertion delay of its registers.
proc pin_gate {net} {
    set gate ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^ICG} [[[$iterm getInst] getMaster] getName]]} {
            set gate [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads == 1} { return $gate }
    return ""
}

set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[regexp {clk$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            set net  [$iterm getNet]
            set gate [pin_gate $net]
            if {$gate ne ""} {
                set clock_pin [$gate findITerm CLK]
                lappend sram_clocks [list $iterm [$clock_pin getNet] $gate]
                $clock_pin disconnect
            } else {
                lappend sram_clocks [list $iterm $net ""]
            }
            $iterm disconnect
        }
    }
}

# ------------------------------------------------------------------------------
# Root of the core clock
# ------------------------------------------------------------------------------
# clk enters on the west edge; its tree starts from a buffer in the middle of
# the main body, west of the notch. fab_clk keeps the root that the tree
# builder puts among its registers under the notch.
set die [$block getDieArea]
set notch_x [$die xMin]
foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$y == [$die yMax] && $x > $notch_x} { set notch_x $x }
}
set root_x [microns [expr {([$die xMin] + $notch_x) / 2}]]
set root_y [microns [expr {([$die yMin] + [$die yMax]) / 2}]]
set root [insert_buffer -net clk -buffer_cell BUFx24_ASAP7_75t_R -location [list $root_x $root_y] \
              -buffer_name clk_root -net_name clk_root]
set_dont_touch [$root getName]

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------
# Clock wires are estimated on M5, where most of the tree will run, instead of
# the platform's far higher resistance.
set_wire_rc -clock -layer M5
clock_tree_synthesis -max_skew 30

# ------------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ------------------------------------------------------------------------------
# Each SRAM gets a leaf buffer of its own on its branch (the same gate, if
# any): a copy of the driver of the leaf net that has a register nearest to
# the SRAM's clock pin, fed from that driver's input net. An SRAM clock pin
# loads as much as 25 registers, so on a register leaf it slows the edges of
# all of them. A pin with a gate of its own gets that gate in the buffer's
# place.
set sram_buffers [dict create]
set gate_feeds {}
set report [open $out/sram_clocks.txt w]
puts $report [format "%-44s %-6s %-44s %-36s %8s" macro pin net "copy of" distance]
foreach entry $sram_clocks {
    lassign $entry iterm branch gate
    set inst [$iterm getInst]
    set key [list [$inst getName] [$branch getName] $gate]
    if {![dict exists $sram_buffers $key]} {
        set box [$iterm getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set nearest ""
        set distance Inf
        foreach leaf [register_leaves $branch] {
            lassign $leaf net parity
            if {$parity || $net eq $branch} continue
            set far [register_distance $net $pin_x $pin_y]
            if {$far < $distance} {
                set distance $far
                set nearest $net
            }
        }
        if {$nearest eq ""} { error "no buffered register leaf on [$branch getName] for [$inst getName]" }
        foreach driver [$nearest getITerms] {
            if {[$driver isOutputSignal]} { set leaf_driver [$driver getInst] }
        }
        if {$gate ne ""} {
            # The gate now drives the pin's load of some 25 registers, as the
            # leaf buffer would. Its clock pin loads as much as ten buffer
            # inputs, which on the leaf driver's input net would slow every
            # leaf of that net: the gate gets a copy of that net's driver of
            # its own, fed from the driver's input net and placed beside it.
            $gate swapMaster [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_R]
            set feed_net [[$leaf_driver findITerm A] getNet]
            set parent ""
            foreach driver [$feed_net getITerms] {
                if {[$driver isOutputSignal]} { set parent [$driver getInst] }
            }
            if {$parent ne "" && [is_clock_buffer $parent] && [$parent getName] ne "clk_root"} {
                set name "[string map {\\ "" . _ \[ _ \] _} [$gate getName]]_feed"
                set feed [odb::dbInst_create $block [$parent getMaster] ${name}_buffer]
                [$feed findITerm A] connect [[$parent findITerm A] getNet]
                set feed_net [odb::dbNet_create $block $name]
                [$feed findITerm Y] connect $feed_net
                lassign [$parent getLocation] parent_x parent_y
                $feed setLocation $parent_x $parent_y
                $feed setPlacementStatus PLACED
                lappend gate_feeds [list [$gate getName] [$feed getName] [$parent getName] [[$parent getMaster] getName]]
            } elseif {$parent ne ""} {
                lappend gate_feeds [list [$gate getName] - [$parent getName] [[$parent getMaster] getName]]
            } else {
                lappend gate_feeds [list [$gate getName] - - -]
            }
            [$gate findITerm CLK] connect $feed_net
            set net [[$gate findITerm GCLK] getNet]
            set buffer $gate
        } else {
            # The buffer and its net need names apart, or a netlist reader
            # refuses a cell and a wire of one name.
            set name "[string map {\\ "" . _ \[ _ \] _} [$inst getName]]_clock"
            set buffer [odb::dbInst_create $block [$leaf_driver getMaster] ${name}_buffer]
            [$buffer findITerm A] connect [[$leaf_driver findITerm A] getNet]
            set net [odb::dbNet_create $block $name]
            [$buffer findITerm Y] connect $net
        }
        $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
        $buffer setPlacementStatus PLACED
        dict set sram_buffers $key [list $net $leaf_driver $distance]
    }
    lassign [dict get $sram_buffers $key] net leaf_driver distance
    $iterm connect $net
    puts $report [format "%-44s %-6s %-44s %-36s %8.1f" [$inst getName] [[$iterm getMTerm] getName] \
        [$net getName] [$leaf_driver getName] [microns $distance]]
}
close $report

# Each SRAM pin's gate with the copy that feeds it, or '-' where the driver
# above its leaf is no buffer and the gate stays on that driver's input net
set report [open $out/sram_gate_feeds.txt w]
puts $report [format "%-44s %-52s %-36s %s" gate feed "copy of" cell]
foreach feed $gate_feeds { puts $report [format "%-44s %-52s %-36s %s" {*}$feed] }
close $report

# ------------------------------------------------------------------------------
# Gated branches
# ------------------------------------------------------------------------------
# Every gate must reach its registers through a tree; the builder sizes up a
# gate that drives one cluster of registers itself.
set report [open $out/gated_branches.txt w]
puts $report [format "%-44s %-12s %9s %8s %6s" gate cell registers buffers leaves]
foreach inst [$block getInsts] {
    if {![regexp {^ICG} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    set leaves [register_leaves $net]
    set registers 0
    foreach leaf $leaves {
        foreach iterm [[lindex $leaf 0] getITerms] { incr registers [is_register_clock $iterm] }
    }
    lassign [fanout_tree $net] loads cells
    puts $report [format "%-44s %-12s %9d %8d %6d" [$inst getName] [[$inst getMaster] getName] \
        $registers [llength $cells] [llength $leaves]]
}
close $report

# ------------------------------------------------------------------------------
# Port budgets follow the tree
# ------------------------------------------------------------------------------
set ::clock_tree_built 1
read_constraints

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
# Repair stops at 35 ps of setup slack rather than 0, 10 ps above the 25 ps
# that every stage must keep at sign-off, so that the worst paths keep room
# for detailed routing and the sign-off extraction.
repair_timing -setup_margin 35 -hold_margin 10

# Register copies whose loads the repair moved back, and their hold buffers
set report [open $out/clones.txt w]
puts $report [format "%-70s %6s %7s" register loads copies]
close $report
if {[limit_control_fanout $out/clones.txt]} {
    repair_timing -setup_margin 35 -hold_margin 10
}
detailed_placement
check_placement

write_db  $out/cts.odb
write_def $out/cts.def

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -placement
report_cts -out_file $out/cts.txt
foreach scene {func_slow func_fast shift_slow shift_fast} {
    report_checks -path_delay max -scenes $scene -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/setup_$scene.txt
    report_checks -path_delay min -scenes $scene -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/hold_$scene.txt
    report_clock_skew -scenes $scene -digits 1 > $out/skew_$scene.txt
    report_clock_latency -scenes $scene -digits 1 > $out/latency_$scene.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
stage_summary $out/summary.txt

# Test control trees: buffers, and the largest fanout of any net in them
set report [open $out/test_trees.txt w]
puts $report [format "%-10s %7s %8s %14s" port loads buffers "largest fanout"]
foreach port {scan_en test_mode} {
    set net [[$block findBTerm $port] getNet]
    lassign [fanout_tree $net] loads cells
    set largest [llength [$net getITerms]]
    foreach cell $cells {
        set largest [expr {max($largest, [llength [[[$cell findITerm Y] getNet] getITerms]] - 1)}]
    }
    puts $report [format "%-10s %7d %8d %14d" $port [llength $loads] [llength $cells] $largest]
}
close $report
