# ECO netlist edits on spare gates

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
proc eco_find_registers {} {
    global block eco_registers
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
    return $registers
}

# spare cells by group
proc eco_find_groups {} {
    global block
    set groups {}
    foreach inst [$block getInsts] {
        if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
            dict lappend groups $group $inst
        }
    }
    return $groups
}

proc group_centre {insts} {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        lassign [centre $inst] x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $insts]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Take the spare group nearest to the registers, by the distance from their
# mean place to the middle of the group.
proc eco_nearest_group {registers groups} {
    set logic_centre [group_centre [dict values $registers]]
    set best ""
    foreach group [lsort [dict keys $groups]] {
        set distance [distance_um $logic_centre [group_centre [dict get $groups $group]]]
        if {$best eq "" || $distance < $best_distance} {
            set best $group
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

# A pin connects to a term of the base netlist, to the group's tie net
# (high, low), to the net that a register's D input had in the base
# (old:REGISTER), or to a new net (eco_*).
proc pin_net {value group} {
    global eco_term old_net block
    if {$value in {low high}} {
        return [tie_net $group $value]
    }
    if {[regexp {^old:(.*)$} $value -> register]} {
        return $old_net($register)
    }
    if {[string match eco_* $value]} {
        set net [$block findNet $value]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $value]
            lappend ::eco_new_nets $net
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

proc tie_net {group kind} {
    set net [$::block findNet spare_${group}_[dict get {low lo high hi} $kind]]
    if {$net eq "NULL"} {
        error "eco: group $group has no tie nets"
    }
    return $net
}

proc connect_pin {iterm net} {
    global touched lost_pins
    set old [$iterm getNet]
    if {$old eq $net} {
        return
    }
    lappend ::eco_undo [list $iterm $old]
    if {$old ne "NULL"} {
        $iterm disconnect
        dict set touched [$old getName] 1
        set box [$iterm getBBox]
        lappend lost_pins [list [$old getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    $iterm connect $net
    dict set touched [$net getName] 1
}

# Wire each gate of the patch on the first free spare of its master in the
# group that the mapping gives its function. A spare is free while its
# output has no net. Return each used spare with its function.
proc eco_apply {registers groups mapping} {
    global eco_gates eco_registers old_net touched lost_pins
    set touched {}
    set lost_pins {}
    set ::eco_undo {}
    set ::eco_new_nets {}

    # Keep the nets that the registers' D inputs have before the edits.
    dict for {name inst} $registers {
        set old_net($name) [[$inst findITerm D] getNet]
    }

    # Free the groups' tie nets for the edits.
    foreach group [lsort -unique [dict values $mapping]] {
        foreach kind {low high} {
            [tie_net $group $kind] setDoNotTouch 0
        }
    }

    set used {}
    foreach {function master_name pins} $eco_gates {
        set group [dict get $mapping $function]
        set gate ""
        foreach inst [dict get $groups $group] {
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
            error "eco: group $group has no free $master_name for $function"
        }
        dict set used [$gate getName] [list $function $group]
        $gate setDoNotTouch 0
        foreach {pin value} $pins {
            set iterm [$gate findITerm $pin]
            if {$iterm eq "NULL"} {
                error "eco: $master_name has no pin $pin"
            }
            connect_pin $iterm [pin_net $value $group]
        }
    }

    # Move each register's D input to its new net.
    foreach {name net_name} $eco_registers {
        connect_pin [[dict get $registers $name] findITerm D] [pin_net $net_name ""]
    }
    return $used
}

# Undo the last eco_apply, for a trial of another mapping.
proc eco_revert {} {
    foreach entry [lreverse $::eco_undo] {
        lassign $entry iterm old
        $iterm disconnect
        if {$old ne "NULL"} {
            $iterm connect $old
        }
    }
    foreach net $::eco_new_nets {
        odb::dbNet_destroy $net
    }
    set ::eco_undo {}
    set ::eco_new_nets {}
}
