# Lane outline, macros and pins of release 4.0

# Count each flop at the size of its scan twin, which the swap brings in
# before placement, so that the utilisation holds after it.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin $inst]
    if {$twin ne ""} {
        set master $twin
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The core takes the area of the utilisation, core_aspect times as wide as
# tall, in whole rows and sites.
foreach lib [[ord::get_db] getLibs] {
    if {[set site [$lib findSite $site_name]] ne "NULL"} {
        break
    }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set core_area [expr {($cell_area + $macro_area) * 100.0 / $utilisation}]
set rows [expr {int(ceil(sqrt($core_area / $core_aspect) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set sites [expr {int(ceil($core_area / $core_height / $site_width))}]
set core_width [expr {$sites * $site_width}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%.2f to 1)" \
    $cell_area $macro_area $core_width $core_height [expr {$core_width / $core_height}]]

initialize_floorplan -site $site_name -rows $rows -sites $sites -core_space $core_margin
source $platform/openRoad/make_tracks.tcl
align_tracks

set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# the instances of a master, in the order of their names
proc instances_of {master} {
    global block
    set names {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend names [$inst getName]
        }
    }
    return [lmap name [lsort -dictionary $names] {$block findInst $name}]
}

# Place each memory's banks as a pair of columns facing a gap, from the
# north edge down, at the corner that its edge names. The kit's banks have
# their pins on their west side in R0, so the west column is mirrored (MY)
# and the east one not, and the pins of both face the gap. Each column
# stacks its banks with a gap between them, each bank on the M4 track pitch
# so that its pins lie on tracks, inside the core.
foreach pair $macro_pairs {
    lassign $pair master edge per_column gap
    set banks [instances_of $master]
    if {[llength $banks] != 2 * $per_column} {
        error "floorplan: [llength $banks] banks of $master, the pair of columns takes [expr {2 * $per_column}]"
    }
    set width [expr {double([[[lindex $banks 0] getMaster] getWidth]) / $dbu}]
    set height [expr {double([[[lindex $banks 0] getMaster] getHeight]) / $dbu}]
    if {$edge eq "west"} {
        set columns [list $core_left [expr {$core_left + $width + $gap}]]
    } else {
        set columns [list [expr {$core_right - 2 * $width - $gap}] [expr {$core_right - $width}]]
    }
    foreach x $columns orientation {MY R0} column {0 1} {
        if {$edge eq "west"} {
            set x [expr {$macro_pitch * ceil($x / $macro_pitch - 1e-6)}]
        } else {
            set x [expr {$macro_pitch * floor($x / $macro_pitch + 1e-6)}]
        }
        set y $core_top
        foreach inst [lrange $banks [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]] {
            set y [expr {$macro_pitch * floor(($y - $height) / $macro_pitch + 1e-6)}]
            place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
            $inst setPlacementStatus FIRM
            puts [format "floorplan: %s %s at %.3f %.3f %s" $master [$inst getName] $x $y $orientation]
            set y [expr {$y - $macro_gap}]
        }
    }
}

# Pins on the south edge, which faces the spine: the clock in the middle,
# and each group a stretch of the edge in proportion to its size, from east
# to west in the order of the data flow, so that the stream pins lie under
# the stream buffer's gap.
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
place_pin -pin_name $clock_pin -layer [lindex $pin_layers 1] \
    -location [list $middle [expr {double([$die yMin]) / $dbu}]] -force_to_die_boundary

set counts {}
foreach group $pin_groups {
    lappend counts [llength [get_ports $group]]
}
set total [tcl::mathop::+ {*}$counts]
set x $core_right
foreach group $pin_groups count $counts {
    set start [expr {$x - ($core_right - $core_left) * $count / $total}]
    set_io_pin_constraint -pin_names [get_ports $group] -region [format "%s:%.3f-%.3f" $pin_edge $start $x]
    set x $start
}
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1]
