# Lane outline, macros and pins of release 4.2: the six-lane lane's
# floorplan, with the utilisation and aspect that give its core of
# core_rows by core_sites whatever the cell area, and its pins.
#
# The six-lane floorplan takes the core area from the utilisation and the
# rows from the aspect, rounding both up to whole rows and sites. Here the
# area is that of half a site less than core_sites in width, and the aspect
# gives half a row less than core_rows in height, so that the rounding
# lands on both.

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
set target_area [expr {($core_sites - 0.5) * $site_width * $core_rows * $row_height}]
set utilisation [expr {100.0 * ($cell_area + $macro_area) / $target_area}]
set core_aspect [expr {$target_area / pow(($core_rows - 0.5) * $row_height, 2)}]
puts [format "floorplan: utilisation %.2f%% and aspect %.4f for the core of %d rows of %d sites" \
    $utilisation $core_aspect $core_rows $core_sites]
source flow/lane6/floorplan.tcl

set core [$block getCoreArea]
set rows_made [expr {int(round(double([$core yMax] - [$core yMin]) / $dbu / $row_height))}]
set sites_made [expr {int(round(double([$core xMax] - [$core xMin]) / $dbu / $site_width))}]
if {$rows_made != $core_rows || $sites_made != $core_sites} {
    error "floorplan: the core has $rows_made rows of $sites_made sites, not $core_rows of $core_sites"
}

# Put the pins where release 4.0 has them.
source flow/pins_from_def.tcl
pins_from_def $build/$pin_source
