# Floorplan and scan target check

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "5_gplace"}]
set database $::env(BUILD_DIR)/$stage.odb
source flow/load.tcl
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {ok text} {
    if {$ok} {
        puts "pass: $text"
    } else {
        puts "FAIL: $text"
        incr ::failures
    }
}

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc overlaps {box x0 y0 x1 y1} {
    expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}
}

# Tell whether a cell passes its input on, as a buffer, a delay cell of
# hold repair or one of the inverter pairs of setup repair does.
proc is_buffer {inst} {
    regexp {^(BUF|HB\d|INV)} [[$inst getMaster] getName]
}

# Find the scan input that a net reaches, through buffers. A flop's output
# also feeds inverters of its logic, so every branch is tried, up to a
# dozen cells deep, since a scan input wire across a top takes repeaters.
proc scan_input {net {depth 0}} {
    if {$net eq "NULL" || $depth > 12} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return $iterm
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_buffer $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    set found [scan_input [$output getNet] [expr {$depth + 1}]]
                    if {$found ne ""} {
                        return $found
                    }
                }
            }
        }
    }
    return ""
}

puts "checking $database against the $level targets"
set core [$block getCoreArea]
set die [$block getDieArea]

# utilisation of cells, taps and macros over the core, and the SLVT share
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    # Filler and decap cells fill what is left, so they count neither as
    # area nor as cells.
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] ni {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST}} {
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
# The utilisation target holds where the level starts, up to detailed
# placement. The clock tree and repairs add to it later.
set starting [expr {[scan $stage %d] <= 7}]
if {[info exists utilisation] && $starting} {
    verdict [expr {abs($used - $utilisation) <= 2.0}] \
        [format "utilisation %.1f%%, target %d%% within 2" $used $utilisation]
} elseif {[info exists utilisation]} {
    puts [format "note: utilisation %.1f%% at %s, the target of %d%% holds up to detailed placement" $used $stage $utilisation]
} else {
    puts [format "note: utilisation %.1f%%, no target at this level" $used]
}
set share [expr {100.0 * $slvt / max($cells, 1)}]
verdict [expr {$share <= 25.0}] [format "SLVT %.1f%% of %d cells, at most 25%%" $share $cells]

# Each macro or block stands in its planned orientation, with its pins
# towards the middle of the core.
set middle_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
set halo [expr {round($macro_halo * $dbu)}]
set macro_boxes {}
set lane_boxes {}

# A memory laid as a pair of columns about a gap (macro_pairs) may stand in
# R0 or MY, and its pins must face at least pair_clearance um of core that
# no other macro takes, across the gap, rather than the core's middle.
set pair_clearance 5.0
set blocks_placed {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend blocks_placed [$inst getBBox]
    }
}
proc pin_clearance {box pins_x} {
    global core blocks_placed
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    if {$pins_x > $centre_x} {
        set clearance [expr {[$core xMax] - [$box xMax]}]
    } else {
        set clearance [expr {[$box xMin] - [$core xMin]}]
    }
    foreach other $blocks_placed {
        if {[$other yMax] <= [$box yMin] || [$other yMin] >= [$box yMax]} {
            continue
        }
        if {$pins_x > $centre_x && [$other xMin] >= [$box xMax]} {
            set clearance [expr {min($clearance, [$other xMin] - [$box xMax])}]
        } elseif {$pins_x <= $centre_x && [$other xMax] <= [$box xMin]} {
            set clearance [expr {min($clearance, [$box xMin] - [$other xMax])}]
        }
    }
    return $clearance
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set wanted ""
    foreach column $macro_columns {
        if {[lindex $column 0] eq [$master getName]} {
            set wanted [lindex $column 2]
        }
    }
    if {[info exists lane_master] && [$master getName] eq $lane_master} {
        set wanted [expr {$centre_y > $middle_y ? "R0" : "MX"}]
        lappend lane_boxes [list [$box xMin] [$box xMax] [expr {$centre_y > $middle_y}]]
    }
    set pins_x 0.0
    set pins_y 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [llength [set pin_box [$iterm getBBox]]]} {
            set pins_x [expr {$pins_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
            set pins_y [expr {$pins_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
            incr pins
        }
    }
    set facing 0
    if {$pins} {
        set facing [expr {($pins_x / $pins - $centre_x) * ($middle_x - $centre_x) \
            + ($pins_y / $pins - $centre_y) * ($middle_y - $centre_y) > 0}]
    }
    if {$pins && [info exists macro_pairs] && [lsearch -index 0 $macro_pairs [$master getName]] >= 0} {
        set wanted [expr {[$inst getOrient] in {R0 MY} ? [$inst getOrient] : "R0 or MY"}]
        set facing [expr {[pin_clearance $box [expr {$pins_x / $pins}]] >= $pair_clearance * $dbu}]
    }
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
        && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    set overlapping 0
    foreach other $macro_boxes {
        lassign $other x0 y0 x1 y1
        if {[overlaps $box [expr {$x0 + $halo}] [expr {$y0 + $halo}] [expr {$x1 - $halo}] [expr {$y1 - $halo}]]} {
            incr overlapping
        }
    }
    verdict [expr {[$inst getOrient] eq $wanted && $facing && $inside && !$overlapping \
        && [$inst getPlacementStatus] in {FIRM LOCKED}}] \
        "[$master getName] [$inst getName] [$inst getOrient], fixed inside the core, clear of other macros, pins towards the core or its pair's gap"
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

# At the top, channels between neighbouring lanes are at most 12 um, and
# the die is about twice as wide as tall.
if {[llength $lane_boxes]} {
    set widest 0.0
    foreach row {0 1} {
        set edges [lsort -integer -index 0 [lsearch -all -inline -index 2 $lane_boxes $row]]
        for {set i 1} {$i < [llength $edges]} {incr i} {
            set gap [microns [expr {[lindex $edges $i 0] - [lindex $edges [expr {$i - 1}] 1]}]]
            set widest [expr {max($widest, $gap)}]
        }
    }
    verdict [expr {$widest <= 12.0}] [format "channels between lanes at most 12 um, widest %.2f um" $widest]
    set aspect [expr {double([$die dx]) / [$die dy]}]
    verdict [expr {$aspect >= 1.8 && $aspect <= 2.2}] [format "die %.1f x %.1f um, %.2f to 1" \
        [microns [$die dx]] [microns [$die dy]] $aspect]
}

# Rows keep clear of each halo, and once placement is legal so do cells.
# Global placement may still overlap a halo.
set rows_in 0
foreach row [$block getRows] {
    foreach keep_out $macro_boxes {
        if {[overlaps [$row getBBox] {*}$keep_out]} {
            incr rows_in
        }
    }
}
verdict [expr {$rows_in == 0}] [format "no row within %.1f um of a macro, %d found" $macro_halo $rows_in]
if {$stage ne "5_gplace"} {
    set intruders 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        foreach keep_out $macro_boxes {
            if {[overlaps [$inst getBBox] {*}$keep_out]} {
                incr intruders
            }
        }
    }
    verdict [expr {$intruders == 0}] [format "no cell within %.1f um of a macro, %d found" $macro_halo $intruders]
}

# Every signal pin lies on its planned edge, on a pin layer.
if {[info exists pin_regions]} {
    set groups [lmap region $pin_regions {list [lindex $region 0] [lindex $region 2]}]
} else {
    set groups [list [list $pin_edge [concat $clock_pin {*}$pin_groups]]]
}
set layers [concat {*}$pin_layers]
set stray 0
set placed 0
foreach group $groups {
    lassign $group edge patterns
    foreach port [get_ports $patterns] {
        set bterm [$block findBTerm [get_full_name $port]]
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                switch $edge {
                    bottom {set on_edge [expr {[$box yMin] == [$die yMin]}]}
                    top {set on_edge [expr {[$box yMax] == [$die yMax]}]}
                    left {set on_edge [expr {[$box xMin] == [$die xMin]}]}
                    right {set on_edge [expr {[$box xMax] == [$die xMax]}]}
                }
                incr placed
                if {!$on_edge || [[$box getTechLayer] getName] ni $layers} {
                    puts "  [$bterm getName] on [[$box getTechLayer] getName] off the $edge edge"
                    incr stray
                }
            }
        }
    }
}
verdict [expr {$stray == 0 && $placed > 0}] "$placed signal pins on their edges on [join $layers /], $stray astray"
if {[info exists clock_pin]} {
    set clock_box [lindex [[lindex [[$block findBTerm $clock_pin] getBPins] 0] getBoxes] 0]
    set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2.0}]
    set off_middle [expr {abs($clock_x - ([$die xMin] + [$die xMax]) / 2.0) / [$die dx]}]
    verdict [expr {$off_middle < 0.05}] [format "clock pin %.1f%% of the edge from its middle" [expr {100 * $off_middle}]]
}

# Signals route up to the top layer of the specification, and supplies up
# to the layer of their pins.
set tech [[ord::get_db] getTech]
set signal_top [lindex [split $signal_layers -] 1]
verdict [expr {$signal_top eq $routing_top_layer}] "signal layers $signal_layers, top $routing_top_layer"
set supply_level [[$tech findLayer $supply_pin_layer] getRoutingLevel]
set high 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [expr {[$wire isVia] ? [[$wire getBlockVia] getTopLayer] : [$wire getTechLayer]}]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_level} {
                incr high
            }
        }
    }
}
verdict [expr {$high == 0}] "no supply shape above $supply_pin_layer, $high found"

# Tell whether a net reaches a port of the given name, through buffers and
# the gate that holds a scan output low.
proc reaches_port {net {name ""}} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach bterm [$net getBTerms] {
        if {$name eq "" || [$bterm getName] eq $name} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && ([is_buffer $inst] || [[$inst getMaster] getName] eq $::scan_out_gate)} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [reaches_port [$output getNet] $name]} {
                    return 1
                }
            }
        }
    }
    return 0
}

# Each stitched chain holds flops of its own clock only, no synchroniser
# stage, and at most the planned length, and ends at its own scan output.
set chains 0
set unstitched {}
foreach chain_set $scan_chains {
    lassign $chain_set clock indexes
    foreach index $indexes {
        set iterm [scan_input [[$block findBTerm [format $scan_in_pattern $index]] getNet]]
        if {$iterm eq ""} {
            lappend unstitched $index
            continue
        }
        incr chains
        set length 0
        set plain 0
        set foreign 0
        while {$iterm ne ""} {
            set inst [$iterm getInst]
            incr length
            if {[clock_root [$inst findITerm CLK]] ne $clock} {
                incr foreign
            }
            foreach pattern $sync_cells {
                if {[string match $pattern [$inst getName]]} {
                    incr plain
                }
            }
            set iterm [scan_input [[$inst findITerm QN] getNet]]
        }
        set output [format $scan_out_pattern $index]
        set reached [reaches_port [[$inst findITerm QN] getNet] $output]
        verdict [expr {$length <= $scan_limit && $plain == 0 && $foreign == 0 && $reached}] \
            "chain $index on $clock: $length flops, at most $scan_limit, $foreign on other clocks, $plain synchroniser stages, [expr {$reached ? "ends" : "does not end"}] at $output"
    }
}
if {!$chains} {
    puts "note: chains are not stitched yet"
} else {
    verdict [expr {![llength $unstitched]}] "every chain starts at its scan input, [llength $unstitched] without flops ([join $unstitched " "])"
}

# Each block's chains reach their scan outputs, through buffers.

foreach {master count} $block_chains {
    set joined 0
    set blocks 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} {
            continue
        }
        incr blocks
        for {set chain 0} {$chain < $count} {incr chain} {
            if {[reaches_port [[$inst findITerm [format $scan_out_pattern $chain]] getNet]]} {
                incr joined
            }
        }
    }
    if {$chains} {
        verdict [expr {$joined == $blocks * $count}] "$joined of [expr {$blocks * $count}] $master chains reach scan outputs"
    }
}

# Keep this level's figures for the table of both levels, which the top's
# run prints.
set figures [dict create stage $stage starting $starting cells $cells slvt $slvt used $used \
    utilisation [expr {[info exists utilisation] ? $utilisation : 0}]]
if {[info exists ::env(TARGETS_SUMMARY)]} {
    set channel [open $::env(TARGETS_SUMMARY) w]
    puts $channel $figures
    close $channel
}

if {[info exists ::env(TARGETS_LANE_SUMMARY)] && [llength $lane_boxes]} {
    set channel [open $::env(TARGETS_LANE_SUMMARY)]
    set lane [read $channel]
    close $channel
    set lane_count [llength $lane_boxes]
    set total_cells [expr {[dict get $lane cells] * $lane_count + $cells}]
    set total_slvt [expr {[dict get $lane slvt] * $lane_count + $slvt}]
    set total_share [expr {100.0 * $total_slvt / max($total_cells, 1)}]
    set lane_share [expr {100.0 * [dict get $lane slvt] / max([dict get $lane cells], 1)}]
    set lane_used [dict get $lane used]
    set lane_target [dict get $lane utilisation]
    set die_width [microns [$die dx]]
    set die_height [microns [$die dy]]
    set aspect [expr {$die_width / $die_height}]
    verdict [expr {$lane_count >= 6 && $lane_count <= 8}] "N_LANES $lane_count, 6 to 8"
    verdict [expr {$total_share <= 25.0}] [format "SLVT %.1f%% of all %d placed cells, at most 25%%" $total_share $total_cells]

    # Mark each row against its target; the lane's own run judged its rows.
    proc row {target limit measured {ok ""}} {
        set mark [expr {$ok eq "" ? "" : ($ok ? "met" : "MISSED")}]
        puts [string trimright [format "  %-30s %-18s %-34s %s" $target $limit $measured $mark]]
    }
    puts ""
    puts "targets of both levels, lane at [dict get $lane stage], top at $stage"
    puts [format "  %-30s %-18s %-34s %s" target limit measured verdict]
    row "lanes (N_LANES)" "6 to 8" $lane_count [expr {$lane_count >= 6 && $lane_count <= 8}]
    row "placed cells, lane" "" [dict get $lane cells]
    row "placed cells, top" "" $cells
    row "placed cells, total" "" $total_cells
    if {[dict get $lane starting]} {
        row "utilisation, lane" "$lane_target% within 2" [format "%.1f%%" $lane_used] \
            [expr {abs($lane_used - $lane_target) <= 2.0}]
    } else {
        row "utilisation, lane" "$lane_target% at the start" [format "%.1f%% at %s" $lane_used [dict get $lane stage]]
    }
    row "utilisation, top" "" [format "%.1f%%" $used]
    row "die" "" [format "%.1f x %.1f um, %.4f mm2" $die_width $die_height \
        [expr {$die_width * $die_height / 1e6}]]
    row "die aspect ratio" "1.8 to 2.2" [format "%.2f to 1" $aspect] [expr {$aspect >= 1.8 && $aspect <= 2.2}]
    row "widest channel between lanes" "at most 12 um" [format "%.2f um" $widest] [expr {$widest <= 12.0}]
    row "SLVT share, lane" "at most 25%" [format "%.1f%%" $lane_share] [expr {$lane_share <= 25.0}]
    row "SLVT share, top" "at most 25%" [format "%.1f%%" $share] [expr {$share <= 25.0}]
    row "SLVT share, total" "at most 25%" [format "%.1f%%" $total_share] [expr {$total_share <= 25.0}]
    row "switch hop latency" "at most 6 cycles" "by the testbench"
    puts ""
}

if {$failures} {
    puts "targets: $failures failed"
    exit 1
}
puts "targets: all pass"
