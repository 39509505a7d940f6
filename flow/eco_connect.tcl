# ECO netlist edits on spare gates

source flow/load.tcl
read_db $eco_start
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $build/eco_terms.tcl
source eco/patch.tcl

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Bus bits carry escaped brackets in the database's names.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc distance_um {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [expr {double(abs($ax - $bx) + abs($ay - $by)) / $::dbu}]
}

# Find each register of the patch by its name in the RTL, which synthesis
# extends with the flop's kind.
set registers {}
foreach {name net_name} $eco_registers {
    set found {}
    foreach inst [$block getInsts] {
        if {[string first "[db_name $name]\$" [$inst getName]] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco: register $name found [llength $found] times"
    }
    dict set registers $name [lindex $found 0]
}

# Take the spare group nearest to the registers, by the distance from their
# mean place to the middle of the group.
set sum_x 0
set sum_y 0
dict for {name inst} $registers {
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
}
set logic_centre [list [expr {$sum_x / [dict size $registers]}] [expr {$sum_y / [dict size $registers]}]]
set groups {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
        dict lappend groups $group $inst
    }
}
set best ""
foreach group [lsort [dict keys $groups]] {
    set sum_x 0
    set sum_y 0
    foreach inst [dict get $groups $group] {
        lassign [centre $inst] x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength [dict get $groups $group]]
    set distance [distance_um $logic_centre [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]]
    if {$best eq "" || $distance < $best_distance} {
        set best $group
        set best_distance $distance
    }
}
set prefix spare_$best
puts [format "eco: spare group %s, %.1f um from the registers" $best $best_distance]
set tie(low) [$block findNet ${prefix}_lo]
set tie(high) [$block findNet ${prefix}_hi]
if {$tie(low) eq "NULL" || $tie(high) eq "NULL"} {
    error "eco: group $best has no tie nets"
}

# Free the group's tie nets for the edits, and keep them dont-touch after.
foreach kind {low high} {
    $tie($kind) setDoNotTouch 0
}

# Keep the nets that the registers' D inputs have before the edits.
set touched {}
set lost_pins {}
dict for {name inst} $registers {
    set old_net($name) [[$inst findITerm D] getNet]
}

proc pin_net {value} {
    global eco_term old_net tie block
    if {[info exists tie($value)]} {
        return $tie($value)
    }
    if {[regexp {^old:(.*)$} $value -> register]} {
        return $old_net($register)
    }
    if {[string match eco_* $value]} {
        set net [$block findNet $value]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $value]
        }
        return $net
    }
    if {![info exists eco_term($value)]} {
        error "eco: no term $value"
    }
    set net [$block findNet [db_name $eco_term($value)]]
    if {$net eq "NULL"} {
        error "eco: term $value has no net $eco_term($value)"
    }
    return $net
}

proc connect_pin {iterm net} {
    global touched lost_pins
    set old [$iterm getNet]
    if {$old eq $net} {
        return
    }
    if {$old ne "NULL"} {
        $iterm disconnect
        dict set touched [$old getName] 1
        set box [$iterm getBBox]
        lappend lost_pins [list [$old getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    $iterm connect $net
    dict set touched [$net getName] 1
}

# Wire each gate of the patch on the first free spare of its master. A
# spare is free while its output has no net.
set used {}
foreach {function master_name pins} $eco_gates {
    set gate ""
    foreach inst [dict get $groups $best] {
        if {[[$inst getMaster] getName] ne $master_name || [dict exists $used [$inst getName]]} {
            continue
        }
        set free 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set free 0
            }
        }
        if {$free} {
            set gate $inst
            break
        }
    }
    if {$gate eq ""} {
        error "eco: group $best has no free $master_name for $function"
    }
    dict set used [$gate getName] $function
    $gate setDoNotTouch 0
    foreach {pin value} $pins {
        set iterm [$gate findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: $master_name has no pin $pin"
        }
        connect_pin $iterm [pin_net $value]
    }
    puts "eco: $function on [$gate getName]"
}

# Move each register's D input to its new net.
foreach {name net_name} $eco_registers {
    connect_pin [[dict get $registers $name] findITerm D] [pin_net $net_name]
}

# Hold the used spares and the tie nets as the layout flow left them.
foreach name [dict keys $used] {
    [$block findInst $name] setDoNotTouch 1
}
foreach kind {low high} {
    $tie($kind) setDoNotTouch 1
}

# Keep the wires of nets that only gain a pin, for the router to extend.
# A net that loses a pin keeps its wire too, but the part at the lost pin
# on the ECO's layers is trimmed before the route (eco/trim_wires.py).
set lost_nets [lsort -unique [lmap pin $lost_pins {lindex $pin 0}]]
set channel [open $build/eco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} {
        set kind new
    } elseif {$name in $lost_nets} {
        set kind trimmed
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            puts $channel "pin $name kept [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    } else {
        set kind kept
    }
    puts $channel "net $name $kind"
    puts "eco: $name, $kind"
}
foreach pin $lost_pins {
    puts $channel "pin [lindex $pin 0] lost [lrange $pin 1 end]"
}
close $channel

# Measure each used spare from the logic that it joins: the driver of each
# input's net and every load of its output.
set channel [open $build/reports/eco_spares.rpt w]
puts $channel "spare\tfunction\tgroup\tfarthest_um\tpins"
foreach name [lsort [dict keys $used]] {
    set inst [$block findInst $name]
    set farthest 0.0
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
            continue
        }
        lappend pins "[[$iterm getMTerm] getName]=[$net getName]"
        if {$net eq $tie(low) || $net eq $tie(high)} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst || [$iterm isOutputSignal] == [$other isOutputSignal]} {
                continue
            }
            set farthest [expr {max($farthest, [distance_um [centre $inst] [centre [$other getInst]]])}]
        }
    }
    puts $channel [format "%s\t%s\t%s\t%.1f\t%s" $name [dict get $used $name] $best $farthest [join $pins " "]]
    puts [format "eco: %s (%s) joins logic up to %.1f um away" $name [dict get $used $name] $farthest]
}
close $channel

write_db $build/eco_connect.odb
write_def $build/eco_connect.def
