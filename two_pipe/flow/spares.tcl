# ==============================================================================
# spares.tcl : spare cell groups spread by cell density
# ==============================================================================

# ------------------------------------------------------------------------------
# Group contents
# ------------------------------------------------------------------------------
set spare_kinds {
    inv_0    INVx2_ASAP7_75t_R
    inv_1    INVx2_ASAP7_75t_R
    nand_0   NAND2x1_ASAP7_75t_R
    nand_1   NAND2x1_ASAP7_75t_R
    nor_0    NOR2x1_ASAP7_75t_R
    nor_1    NOR2x1_ASAP7_75t_R
    ao22_0   AO22x1_ASAP7_75t_R
    oai22_0  OAI22x1_ASAP7_75t_R
    buf_0    BUFx2_ASAP7_75t_R
}
set spare_tie          TIELOx1_ASAP7_75t_R
set spare_cells_per_group 1000
set spare_bin          20.0

# ------------------------------------------------------------------------------
# Spare groups, one for every 1,000 placed cells
# ------------------------------------------------------------------------------
# The core is cut into square bins, and each bin gets groups in proportion to
# the placed cells in it, by largest remainder. A group stands at the mean
# position of its bin's cells, and detailed placement legalizes it.
proc insert_spare_cells {report_file} {
    global spare_kinds spare_tie spare_cells_per_group spare_bin
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set dbu   [$block getDbUnitsPerMicron]
    set bin   [expr {round($spare_bin * $dbu)}]

    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
        lassign [$inst getLocation] x y
        set key [list [expr {$x / $bin}] [expr {$y / $bin}]]
        dict incr count $key
        dict lappend xs $key $x
        dict lappend ys $key $y
        incr cells
    }
    set groups [expr {max(1, round(double($cells) / $spare_cells_per_group))}]

    # Largest remainder over the bins
    set shares {}
    set given 0
    dict for {key number} $count {
        set exact [expr {double($number) * $groups / $cells}]
        set whole [expr {int($exact)}]
        dict set allotted $key $whole
        incr given $whole
        lappend shares [list $key [expr {$exact - $whole}]]
    }
    foreach entry [lrange [lsort -real -decreasing -index 1 $shares] 0 [expr {$groups - $given - 1}]] {
        dict incr allotted [lindex $entry 0]
    }

    set tie_master [$db findMaster $spare_tie]
    set step [expr {round(0.54 * $dbu)}]
    set group 0
    dict for {key number} $allotted {
        if {$number == 0} continue
        set x_list [dict get $xs $key]
        set y_list [dict get $ys $key]
        set center_x [expr {[tcl::mathop::+ {*}$x_list] / [llength $x_list]}]
        set center_y [expr {[tcl::mathop::+ {*}$y_list] / [llength $y_list]}]
        for {set copy 0} {$copy < $number} {incr copy} {
            set name "spare_${group}"
            set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
            set tie_net [odb::dbNet_create $block "${name}_low"]
            $tie_net setSigType SIGNAL
            odb::dbITerm_connect [$tie findITerm L] $tie_net
            $tie setLocation $center_x [expr {$center_y + $copy * 4 * $step}]
            $tie setPlacementStatus PLACED
            set offset 1
            foreach {kind master_name} $spare_kinds {
                set inst [odb::dbInst_create $block [$db findMaster $master_name] "${name}_$kind"]
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                        odb::dbITerm_connect $iterm $tie_net
                    }
                }
                $inst setLocation [expr {$center_x + $offset * $step}] [expr {$center_y + $copy * 4 * $step}]
                incr offset
                $inst setPlacementStatus PLACED
            }
            incr group
        }
    }

    set report [open $report_file w]
    puts $report [format "%-24s %8d" "placed cells" $cells]
    puts $report [format "%-24s %8d" "spare groups" $group]
    puts $report [format "%-24s %8d" "spare cells" [expr {$group * ([llength $spare_kinds] / 2 + 1)}]]
    close $report
    return $group
}
