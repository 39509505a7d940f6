# Lane outline, macros and pins of the 1.2 GHz grade: the lane's own
# floorplan, with the utilisation that gives the core of release 1.1.
#
# The lane's floorplan sizes the core width by the utilisation; here the
# utilisation is derived from the grade's cell area so that the width comes
# out at core_sites sites, and the height, macros and pins follow as there.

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
foreach lib [[ord::get_db] getLibs] {
    if {[set site [$lib findSite $site_name]] ne "NULL"} {
        break
    }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set stack_height 0.0
foreach column $macro_columns {
    lassign $column master edge orientation
    set height [expr {-$macro_gap}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            set height [expr {$height + double([[$inst getMaster] getHeight]) / $dbu + $macro_gap}]
        }
    }
    set stack_height [expr {max($stack_height, $height)}]
}
set rows [expr {int(ceil(($stack_height + $port_band) / $row_height))}]

# half a site short of the width, so that the lane's rounding up lands on it
set width [expr {($core_sites - 0.5) * $site_width}]
set utilisation [expr {100.0 * ($cell_area + $macro_area) / ($width * $rows * $row_height)}]
puts [format "floorplan: utilisation %.2f%% for the core of %d sites" $utilisation $core_sites]
source flow/lane/floorplan.tcl

# Put the pins where release 1.1 has them.
source flow/pins_from_def.tcl
pins_from_def $build/$pin_source
