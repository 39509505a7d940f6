# Supply feed points

# Lay the pads of each rail on a square pitch over the whole die, the VDD
# array from pad_origin and the VSS array shifted by pad_shift, keeping
# every pad that lies inside the die. Print a feed point on every M9 strap
# of the rail that lies wholly under a pad, at the pad's centre and near
# both its ends. The lines go under [power] of the top's sign-off
# configuration.
source flow/load.tcl
read_db $build/3_pdn.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# Give the centre line, half width and ends of a net's straps on a layer,
# in microns.
proc strap_lines {net layer} {
    set lines {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} {
                continue
            }
            lappend lines [list [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $::dbu}] \
                [expr {([$wire xMax] - [$wire xMin]) / 2.0 / $::dbu}] \
                [expr {double([$wire yMin]) / $::dbu}] [expr {double([$wire yMax]) / $::dbu}]]
        }
    }
    return $lines
}

# Give the pad centres along one axis of the die.
proc pad_centres {first length} {
    set centres {}
    set half [expr {$::pad_size / 2.0}]
    set at [expr {fmod($first, $::pad_pitch)}]
    while {$at + $half <= $length} {
        if {$at - $half >= 0} {
            lappend centres $at
        }
        set at [expr {$at + $::pad_pitch}]
    }
    return $centres
}

# Take another offset of the array from the environment, for a trial sweep.
foreach name {pad_origin pad_shift} {
    if {[info exists ::env([string toupper $name])]} {
        set $name $::env([string toupper $name])
    }
}
lassign $pad_origin origin_x origin_y
lassign $pad_shift shift_x shift_y
foreach net_name {VDD VSS} x0 [list $origin_x [expr {$origin_x + $shift_x}]] y0 [list $origin_y [expr {$origin_y + $shift_y}]] {
    set straps [strap_lines [$block findNet $net_name] $feed_layer]
    set points {}
    set pads 0
    foreach x [pad_centres $x0 $die_width] {
        foreach y [pad_centres $y0 $die_height] {
            incr pads
            foreach strap $straps {
                lassign $strap line half_width bottom top
                if {abs($line - $x) + $half_width > $pad_size / 2.0} {
                    continue
                }
                foreach offset [list [expr {-$pad_size / 2.0 + 1.0}] 0.0 [expr {$pad_size / 2.0 - 1.0}]] {
                    set at [expr {$y + $offset}]
                    if {$at > $bottom && $at < $top} {
                        lappend points [format {["%s", %.3f, %.3f]} $feed_layer $line $at]
                    }
                }
            }
        }
    }
    puts "feed: $net_name $pads pads, [llength $points] points"
    puts "sources.$net_name = \[[join $points {, }]\]"
}
