# Spare cells

source flow/load.tcl
read_db $build/6_scan_stitch.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# row and site sizes
foreach lib [[ord::get_db] getLibs] {
    if {[set site [$lib findSite $site_name]] ne "NULL"} {
        break
    }
}
set row_height [$site getHeight]
set site_width [$site getWidth]
set core [$block getCoreArea]

# Count the level's own logic before the spares: every cell but taps and
# hardened blocks or macros.
proc logic_cells {} {
    set count 0
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
            continue
        }
        incr count
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    return [list $count $area]
}
lassign [logic_cells] count_before area_before
lassign [core_areas] cells blocks core_area
set used_before [expr {100.0 * ($cells + $blocks) / $core_area}]

# Find the macros and hardened blocks with their halos, which no group may
# overlap.
set keepouts {}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}

# Put each group in the middle of its grid cell, on the nearest row and
# site, with its cells in two rows side by side.
set centres {}
foreach region $spare_regions {
    lassign $region x0 y0 x1 y1 columns rows
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {round(($x0 + ($x1 - $x0) * ($column + 0.5) / $columns) * $dbu)}]
            set y [expr {round(($y0 + ($y1 - $y0) * ($row + 0.5) / $rows) * $dbu)}]
            lappend centres [list $x $y]
        }
    }
}

set tie_low [[ord::get_db] findMaster $spare_tie_low]
set tie_high [[ord::get_db] findMaster $spare_tie_high]
set spares {}
set group 0
foreach centre $centres {
    lassign $centre x y
    foreach box $keepouts {
        lassign $box bx0 by0 bx1 by1
        if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
            error [format "spare group at %.2f %.2f um lies over a macro" \
                [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        }
    }
    set prefix [format "spare_%02d" $group]

    # tie cells and their nets
    set low [odb::dbNet_create $block ${prefix}_lo]
    set high [odb::dbNet_create $block ${prefix}_hi]
    set members {}
    foreach {master net kind} [list $tie_low $low tielo $tie_high $high tiehi] {
        set inst [odb::dbInst_create $block $master ${prefix}_$kind]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $net
            }
        }
        lappend members $inst
    }

    # logic cells with every input on a tie net
    set index 0
    foreach cell $spare_cells {
        lassign $cell master_name level
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            error "no spare cell master $master_name"
        }
        set kind [string tolower [lindex [split $master_name _] 0]]
        set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect [expr {$level eq "high" ? $high : $low}]
            }
        }
        lappend members $inst
        incr index
    }

    # two rows of cells about the centre
    set half [expr {([llength $members] + 1) / 2}]
    set row_y [expr {[$core yMin] + $row_height * round(double($y - [$core yMin]) / $row_height - 1)}]
    foreach part [list [lrange $members 0 [expr {$half - 1}]] [lrange $members $half end]] {
        set width 0
        foreach inst $part {
            incr width [[$inst getMaster] getWidth]
        }
        set place_x [expr {[$core xMin] + $site_width * round(double($x - $width / 2 - [$core xMin]) / $site_width)}]
        foreach inst $part {
            $inst setLocation $place_x $row_y
            $inst setPlacementStatus PLACED
            incr place_x [[$inst getMaster] getWidth]
        }
        incr row_y $row_height
    }
    lappend spares {*}$members
    incr group
}
global_connect

# Keep the optimiser off the spares and their tie nets. The flops stay free,
# because the tree builder stops on a register that it may not touch; they
# sit on tie nets, outside every clock, chain and timing path.
foreach inst $spares {
    if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}

# Give each unit the distance from its farthest cell to the nearest group,
# and stop where a cell inside the spare regions lies beyond the reach.
set reach [dict create]
set beyond 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [string match spare_* [$inst getName]]} {
        continue
    }
    lassign [$inst getLocation] cx cy
    set nearest 1e12
    foreach centre $centres {
        lassign $centre x y
        set nearest [expr {min($nearest, hypot($cx - $x, $cy - $y))}]
    }
    set nearest [expr {$nearest / $dbu}]
    set unit [lindex [split [$inst getName] .] 0]
    if {![regexp {^u_|^g_} $unit]} {
        set unit "(top level)"
    }
    if {![dict exists $reach $unit] || [dict get $reach $unit] < $nearest} {
        dict set reach $unit $nearest
    }
    foreach region $spare_regions {
        lassign $region x0 y0 x1 y1
        set ux [expr {double($cx) / $dbu}]
        set uy [expr {double($cy) / $dbu}]
        if {$ux >= $x0 && $ux <= $x1 && $uy >= $y0 && $uy <= $y1 && $nearest > $spare_reach} {
            incr beyond
        }
    }
}
foreach unit [lsort [dict keys $reach]] {
    puts [format "spares: %-24s farthest cell %.1f um from a group" $unit [dict get $reach $unit]]
}
if {$beyond} {
    error "$beyond cells inside the spare regions lie more than $spare_reach um from a group"
}

# counts, area and utilisation
lassign [logic_cells] count_after area_after
lassign [core_areas] cells blocks core_area
set used_after [expr {100.0 * ($cells + $blocks) / $core_area}]
set spare_area [expr {($area_after - $area_before) / $dbu / $dbu}]
puts [format "spares: %d groups, %d cells, %.1f um2, %.2f%% of %d logic cells" \
    $group [llength $spares] $spare_area [expr {100.0 * [llength $spares] / $count_before}] $count_before]
puts [format "spares: logic cells %d before, %d after; utilisation %.2f%% before, %.2f%% after" \
    $count_before $count_after $used_before $used_after]

write_db $build/6_spares.odb
