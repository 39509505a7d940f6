# Sequencer ECO netlist edits on spare gates

source flow/load.tcl
read_db $eco_start
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $build/eco_terms.tcl
source eco/seq_patch.tcl
source flow/eco_edit.tcl
set groups [eco_find_groups]

# Find ir_kbuf and the gates whose inputs move, by their names in the base
# netlist.
set anchors {}
set inst [$block findInst [db_name $eco_anchor]]
if {$inst eq "NULL"} {
    error "eco: no register $eco_anchor"
}
dict set anchors $eco_anchor $inst
foreach {net_name pins} $eco_moves {
    foreach {name pin} $pins {
        set inst [$block findInst [db_name $name]]
        if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
            error "eco: no pin $name/$pin"
        }
        dict set anchors $name $inst
    }
}

# Put every gate in the group nearest to the register and the moved pins.
lassign [eco_nearest_group $anchors $groups] best best_distance
puts [format "eco: spare group %s, %.1f um from the logic" $best $best_distance]
set mapping {}
foreach {function master_name pins} $eco_gates {
    dict set mapping $function $best
}
set used [eco_apply {} $groups $mapping]
dict for {name entry} $used {
    puts "eco: [lindex $entry 0] on $name"
}

# Move the stall's pins from ir_kbuf to the new nets.
foreach {net_name pins} $eco_moves {
    foreach {name pin} $pins {
        connect_pin [[dict get $anchors $name] findITerm $pin] [pin_net $net_name ""]
        puts "eco: $name/$pin to $net_name"
    }
}

# Hold the used spares and the tie nets as the layout flow left them.
foreach name [dict keys $used] {
    [$block findInst $name] setDoNotTouch 1
}
foreach kind {low high} {
    [tie_net $best $kind] setDoNotTouch 1
}

# Keep the wires of nets that only gain a pin, for the router to extend. A
# net that loses a pin keeps its wire too, but the part at the lost pin on
# the ECO's layers is trimmed before the route (eco/trim_wires.py).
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

# Measure each used spare from the logic that it joins.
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
        if {[string match spare_*_lo [$net getName]] || [string match spare_*_hi [$net getName]]} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst || [$iterm isOutputSignal] == [$other isOutputSignal]} {
                continue
            }
            set farthest [expr {max($farthest, [distance_um [centre $inst] [centre [$other getInst]]])}]
        }
    }
    lassign [dict get $used $name] function group
    puts $channel [format "%s\t%s\t%s\t%.1f\t%s" $name $function $group $farthest [join $pins " "]]
    puts [format "eco: %s (%s) joins logic up to %.1f um away" $name $function $farthest]
}
close $channel

write_db $build/eco_connect.odb
write_def $build/eco_connect.def
