# ==============================================================================
# floorplan.tcl : L outline, macros, pins, taps and scan flops
# ==============================================================================

source $env(FLOW_DIR)/setup.tcl
source $env(FLOW_DIR)/scan.tcl

set core_margin  2.0

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc master_area {master} { expr {[microns [$master getWidth]] * [microns [$master getHeight]]} }
proc plain_name {object} { string map {\\ ""} [$object getName] }

# ------------------------------------------------------------------------------
# Outline that the netlist needs
# ------------------------------------------------------------------------------
# The outline is an L: a 3:2 box whose northeast corner, 40% of the width by
# 45% of the height, is outside the block. Its area follows from the netlist,
# grown by what later steps add, at the specification's utilization of the L.
set target_utilization 0.54
set hold_buffers       5
set hold_buffer        BUFx2_ASAP7_75t_R
# Repair and the clock trees grew the synthesized cells of release 1.2 by 5%
# at 889 ps.
set repair_growth      0.05
set tap_share          0.006

set cell_area    0.0
set scan_growth  0.0
set macro_area   0.0
set macro_inputs 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"
                && ![regexp {clk$} [$mterm getName]]} {
                incr macro_inputs
            }
        }
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    set twin [$db findMaster [scan_twin [$master getName]]]
    if {$twin ne "NULL"} {
        set scan_growth [expr {$scan_growth + [master_area $twin] - [master_area $master]}]
    }
}
set hold_area [expr {$macro_inputs * $hold_buffers * [master_area [$db findMaster $hold_buffer]]}]
# Spare field: one group of ten cells, about 1.0 um2, for every 1,000 cells
set spare_area [expr {[llength [$block getInsts]] / 1000.0 * 1.0}]
set placed_area [expr {$cell_area * (1 + $repair_growth) + $scan_growth + $hold_area + $spare_area + $macro_area}]
set core_needed [expr {$placed_area / ($target_utilization - $tap_share)}]

# Core area of the L for a box width, with the core inset on every edge.
proc l_core_area {width margin} {
    set height [expr {$width / 1.5}]
    expr {($width - 2 * $margin) * ($height - 2 * $margin) - 0.4 * $width * 0.45 * $height}
}
set low 10.0
set high 2000.0
while {$high - $low > 0.01} {
    set width [expr {($low + $high) / 2}]
    if {[l_core_area $width $core_margin] < $core_needed} { set low $width } else { set high $width }
}

# Widths on the site grid (0.054 um) and heights on the row grid (0.27 um),
# so that the notch edges fall between sites and rows.
set site_width 0.054
set row_height 0.27
set needed_width        [expr {ceil($high / ($site_width * 10)) * $site_width * 10}]
set needed_height       [expr {ceil($needed_width / 1.5 / $row_height) * $row_height}]
set needed_notch_width  [expr {round(0.4 * $needed_width / $site_width) * $site_width}]
set needed_notch_height [expr {round(0.45 * $needed_height / $row_height) * $row_height}]

# Until RTL freeze the outline is the one that the netlist needs.
set die_width    $needed_width
set die_height   $needed_height
set notch_width  $needed_notch_width
set notch_height $needed_notch_height

set report [open $env(FLOW_OUTPUT)/outline.txt w]
puts $report [format "%-28s %10.1f um2" "cells (synthesis)" $cell_area]
puts $report [format "%-28s %10.1f um2" "repair growth" [expr {$cell_area * $repair_growth}]]
puts $report [format "%-28s %10.1f um2" "scan flops over plain ones" $scan_growth]
puts $report [format "%-28s %10.1f um2" "hold buffers at macros" $hold_area]
puts $report [format "%-28s %10.1f um2" "spare cells" $spare_area]
puts $report [format "%-28s %10.1f um2" "macros" $macro_area]
puts $report [format "%-28s %10d"       "macro inputs" $macro_inputs]
puts $report [format "%-28s %10.1f um2" "core of the L needed" $core_needed]
puts $report [format "%-28s %10.3f x %.3f um" "box" $die_width $die_height]
puts $report [format "%-28s %10.3f x %.3f um" "notch" $notch_width $notch_height]
close $report

# ------------------------------------------------------------------------------
# Die and rows
# ------------------------------------------------------------------------------
# A polygon die and core: rows, cells, pins and the grid's straps stay out of
# the notch, which is no part of the layout.
set notch_x [expr {$die_width - $notch_width}]
set notch_y [expr {$die_height - $notch_height}]

set m $core_margin
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0  $die_width 0  $die_width $notch_y  $notch_x $notch_y  $notch_x $die_height  0 $die_height] \
    -core_area [list $m $m  [expr {$die_width - $m}] $m  [expr {$die_width - $m}] [expr {$notch_y - $m}] \
                     [expr {$notch_x - $m}] [expr {$notch_y - $m}]  [expr {$notch_x - $m}] [expr {$die_height - $m}] \
                     $m [expr {$die_height - $m}]]
source $platform/openRoad/make_tracks.tcl
set_layers

# The global router's cells straddle the notch's edges, so every metal also
# gets a routing blockage over the notch, which keeps detailed routes out. On
# M4 the smp_* pins end on the notch's inner edge, and a blockage that touches
# them is a short to the rule checker, so there it starts M4's wide-metal
# spacing (0.072 um) east of the edge.
set tech [ord::get_db_tech]
set pin_clearance 0.072
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        set left [expr {$notch_x + ([$layer getName] eq "M4" ? $pin_clearance : 0)}]
        odb::dbObstruction_create $block $layer [expr {round($left * $dbu)}] [expr {round($notch_y * $dbu)}] \
            [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]
    }
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# The SRAM pins all lie on the west edge (M4) in R0, and MY turns them east.
# Macros keep R0 or a mirror of it, never a rotation.
set halo 2.0

proc macros_of {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [plain_name $inst]]} {
            lappend found [list [plain_name $inst] $inst]
        }
    }
    lmap entry [lsort -index 0 $found] { lindex $entry 1 }
}

proc one_macro {master pattern} {
    set found [macros_of $master $pattern]
    if {[llength $found] != 1} { error "expected one $master under $pattern, found [llength $found]" }
    lindex $found 0
}

proc macro_size {inst} {
    set master [$inst getMaster]
    list [microns [$master getWidth]] [microns [$master getHeight]]
}

proc place {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

set input_banks [macros_of fakeram_256x64  {^u_inbuf\.}]
set coef_banks  [macros_of fakeram_256x128 {^u_coef\.}]
if {[llength $input_banks] != 2 || [llength $coef_banks] != 2} {
    error "expected two input banks and two coefficient banks"
}
foreach pipe {0 1} {
    set ct0($pipe)    [one_macro fakeregfile_128x64 "^g_pipe\\\[$pipe\\\]\\.u_fwd\\."]
    set mirror($pipe) [one_macro fakeregfile_128x64 "^g_pipe\\\[$pipe\\\]\\.u_mirror\\."]
    set ct1($pipe)    [one_macro fakeregfile_128x64 "^g_pipe\\\[$pipe\\\]\\.u_inv\\."]
}
lassign [macro_size [lindex $input_banks 0]] bank_width bank_height
lassign [macro_size [lindex $coef_banks 0]] coef_width coef_height
lassign [macro_size $ct0(0)] regfile_width regfile_height

# Macro columns repeat the columns that routed clean in release 1.3, up to
# whole periods of 10.8 um: two pitches of the M5 straps, which is also a
# whole number of M5 tracks (225). One strap pitch alone is 112.5 tracks, and
# register files moved by an odd number of strap pitches left router markers
# at every pin. The phases are those of the 1.3 mirror buffer (8.664 um) for
# a register file in R0 and of the 1.3 coefficient banks (8.524 and 0.444
# um) for a 256x128 bank in MY and R0.
set column_period 10.8
proc on_phase {x phase} {
    global column_period
    expr {floor(($x - $phase) / $column_period) * $column_period + $phase}
}

# X runs along the north arm and a strip of the main body below it, Y along
# the rest of the south band and into the foot. The lanes meet 10% of the
# box height below the notch's lower edge, which evens out their areas.
set lane_y [expr {$notch_y - 0.10 * $die_height}]

# Input banks, on the west edge between the lanes, 10 um inside the core,
# pins east. The column at the west holds port buffers, the beat registers
# and the clock entry. The banks stand 1 um apart: abutted, the wire from the
# lower bank's lowest pin breaks M4's wide-metal spacing to the other.
set inbuf_x [expr {$m + 10.0}]
set bank_gap 1.0
place [lindex $input_banks 0] $inbuf_x [expr {$lane_y + $bank_gap / 2}] MY
place [lindex $input_banks 1] $inbuf_x [expr {$lane_y - $bank_gap / 2 - $bank_height}] MY

# Corner turns CT0, east of the input banks: X's at the north edge, Y's at
# the south edge.
set ct0_x [on_phase [expr {$inbuf_x + $bank_width + 24.0}] 8.664]
place $ct0(0) $ct0_x [expr {$die_height - $m - $halo - $regfile_height}] R0
place $ct0(1) $ct0_x [expr {$m + $halo}] R0

# Coefficient banks, centred on the lane boundary in the middle of the main
# body, with their pins facing each other across the channel of the shared
# read. The mirror buffers stand on the channel's axis, X's above the banks
# and Y's below them, so the read register lies between the two bin
# multiplies.
set read_channel 20.0
set middle_x [expr {$notch_x / 2}]
set coef_y [expr {$lane_y - $coef_height / 2}]
set coef_west_x [on_phase [expr {$middle_x - $read_channel / 2 - $coef_width}] 8.524]
set coef_east_x [on_phase [expr {$middle_x + $read_channel / 2 + $column_period}] 0.444]
place [lindex $coef_banks 0] $coef_west_x $coef_y MY
place [lindex $coef_banks 1] $coef_east_x $coef_y R0

set mirror_x [on_phase [expr {$middle_x - $regfile_width / 2}] 8.664]
set mirror_low  [expr {$coef_y - 2 * $halo - $regfile_height}]
set mirror_high [expr {$coef_y + $coef_height + 2 * $halo}]
if {$mirror_low < $m + $halo || $mirror_high + $regfile_height > $die_height - $m - $halo} {
    error "the mirror buffers do not fit beside the coefficient banks"
}
place $mirror(0) $mirror_x $mirror_high R0
place $mirror(1) $mirror_x $mirror_low R0

# Corner turns CT1 at the east end of each lane: X's against the notch's
# inner corner, Y's in the foot right under the notch. The channel to the
# notch edge holds the output merge and the smp_* pins.
set ct1_x [on_phase [expr {$notch_x - $m - 12.0 - $regfile_width}] 8.664]
place $ct1(0) $ct1_x [expr {$notch_y + $halo}] R0
set ct1_y_x [on_phase [expr {$notch_x + 12.0}] 8.664]
place $ct1(1) $ct1_y_x [expr {$notch_y - $m - $halo - $regfile_height}] R0

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# Samples out on the notch's inner vertical edge, in bit order from the corner.
set samples [list [get_ports smp_out_valid] [get_ports smp_out_pol]]
for {set bit 0} {$bit < 128} {incr bit} { lappend samples [get_ports "smp_out_data\[$bit\]"] }
set first [expr {$notch_y + 2.0}]
set pitch [expr {floor(($die_height - 2.0 - $first) / [llength $samples] / 0.048) * 0.048}]
set track [expr {ceil(($first - 0.012) / 0.048) * 0.048 + 0.012}]
foreach port $samples {
    place_pin -pin_name [get_name $port] -layer M4 -location [list [expr {$notch_x - 0.042}] $track] -pin_size {0.084 0.024}
    set track [expr {$track + $pitch}]
}

# Blocks in, clock and reset on the west edge, level with the input banks as
# placed on the track grid.
set inbuf_bottom [tcl::mathfunc::min {*}[lmap inst $input_banks { microns [[$inst getBBox] yMin] }]]
set inbuf_top    [tcl::mathfunc::max {*}[lmap inst $input_banks { microns [[$inst getBBox] yMax] }]]
set west_ports [concat [get_ports blk_*] [get_ports {clk rst_n}]]
set_io_pin_constraint -pin_names [lmap port $west_ports { get_name $port }] \
    -region [format "left:%.3f-%.3f" $inbuf_bottom $inbuf_top]

# Reports, control and the fabric clock under the foot of the L; test ports on
# the south edge of the main body.
set fabric_ports [get_ports fab_*]
set_io_pin_constraint -pin_names [lmap port $fabric_ports { get_name $port }] \
    -region [format "bottom:%.2f-%.2f" [expr {$notch_x + 2.0}] [expr {$die_width - 2.0}]]
set test_ports [concat [get_ports scan_*] [get_ports test_mode]]
set_io_pin_constraint -pin_names [lmap port $test_ports { get_name $port }] \
    -region [format "bottom:%.2f-%.2f" [expr {$m + 2.0}] [expr {$notch_x - 2.0}]]

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------
# The kit allows 30 um from a tap along each well; taps 25 um apart in
# alternate rows keep every cell well within it.
set tap_master TAPCELL_ASAP7_75t_R
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $halo -halo_width_y $halo

# Rows beside macros that are too short for tapcell get a tap at each end.
set tap_cell [$db findMaster $tap_master]
set taps_by_row [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        lassign [$inst getLocation] x y
        dict lappend taps_by_row $y $x
    }
}
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set xs [expr {[dict exists $taps_by_row $y] ? [dict get $taps_by_row $y] : {}}]
    set covered 0
    foreach x $xs {
        if {$x >= [$box xMin] && $x < [$box xMax]} { set covered 1 }
    }
    if {$covered} continue
    foreach x [list [$box xMin] [expr {[$box xMax] - [$tap_cell getWidth]}]] {
        set tap [odb::dbInst_create $block $tap_cell "TAP_SHORT_ROW_[incr added]"]
        $tap setOrient [$row getOrient]
        $tap setLocation $x $y
        $tap setPlacementStatus LOCKED
    }
}
puts "Taps added on short rows: $added"

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------
scan_swap_flops

write_db  $env(FLOW_OUTPUT)/floorplan.odb
write_def $env(FLOW_OUTPUT)/floorplan.def
