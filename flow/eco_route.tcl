# Route of the ECO's changed nets alone

# The router moves wires of other nets to make way, so this session holds
# them. It reads the edited design from its DEF, makes every other net
# special with its shapes as special wires, routes the changed nets on the
# lowest layers, and then gives the held nets their own wires back.
source flow/load.tcl
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
foreach master $macros {
    read_lef [macro_view $master lef]
}
foreach {master view} $block_views {
    read_lef $build/$view.lef
}
# Cut the wire of each net that lost a pin back from that pin, on the ECO's
# layers, so that it does not end on a pin of another net.
# Where the level asks, a wire whose lost pin lies on its way to a kept pin
# loses only its branch to the lost pin, so that its upper wires stay.
puts [exec python3 eco/trim_wires.py $build/eco_connect.def $build/eco_nets.txt \
    [lindex [split $eco_signal_layers -] end] $build/eco_trim.def \
    {*}[expr {[info exists eco_trim_prune] && $eco_trim_prune ? "prune" : ""}]]
read_def $build/eco_trim.def
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $sdc_func

# changed nets
set changed {}
set channel [open $build/eco_nets.txt]
foreach line [split [string trim [read $channel]] "\n"] {
    if {[lindex $line 0] eq "net"} {
        dict set changed [lindex $line 1] [lindex $line 2]
    }
}
close $channel

# Hold every other routed net as special wires, and set its own wire aside.
proc hold_wire {net} {
    global shape shapes boxes
    set wire [$net getWire]
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            if {[set via [$shape getTechVia]] ne "NULL"} {
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                odb::dbSBox_create $special [$shape getVia] $x $y NONE
            }
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr boxes
    }
    $wire detach
    return [list $net $wire $special]
}
set held {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set boxes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    if {![dict exists $changed [$net getName]]} {
        lappend held [hold_wire $net]
        $net setSpecial
    }
}
puts "eco route: [llength $held] nets held as $boxes special shapes"

# Route the changed nets without timing, since every other wire is held
# where it is. The layers of the level stay set, so that the router keeps
# the upper wires of a changed net, and the changed nets get the ECO's own
# layers for their new wires.
set_routing_layers -signal $signal_layers -clock $clock_layers
eco_net_layers $eco_signal_layers [dict keys $changed]
# Where the level gives a keep-out, block the layers above the ECO's in it
# for this route alone.
set keepouts {}
if {[info exists eco_keepout]} {
    lassign $eco_keepout layers box
    set tech [[ord::get_db] getTech]
    lassign [lmap value $box {expr {round($value * [$block getDbUnitsPerMicron])}}] x1 y1 x2 y2
    foreach name $layers {
        lappend keepouts [odb::dbObstruction_create $block [$tech findLayer $name] $x1 $y1 $x2 $y2]
    }
    puts "eco route: [llength $keepouts] keep-outs on $layers over $box um"
}
global_route -critical_nets_percentage 0
set_thread_count $route_threads
detailed_route -no_timing -output_drc $build/reports/eco_route_drc.rpt -droute_end_iter $route_iterations
set_thread_count $::env(THREADS)

foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
}

# Give the held nets their own wires back.
foreach entry $held {
    lassign $entry net wire special
    odb::dbSWire_destroy $special
    $net clearSpecial
    $wire attach $net
}

# Report the layers that each changed net uses.
foreach name [lsort [dict keys $changed]] {
    set net [$block findNet $name]
    set layers {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                set layer_name [expr {$via ne "NULL" ? [$via getName] : [[$shape getVia] getName]}]
            } else {
                set layer_name [[$shape getTechLayer] getName]
            }
            dict set layers $layer_name 1
        }
    }
    puts "eco route: $name ([dict get $changed $name]) on [lsort [dict keys $layers]]"
}

# Where the level asks, put back the wires above the ECO's layers that the
# route took off changed nets, so that those masks stay as they were.
if {[info exists eco_keep_upper] && $eco_keep_upper} {
    write_def $build/eco_route_raw.def
    puts [exec python3 eco/keep_upper.py $build/eco_connect.def $build/eco_route_raw.def $build/eco_nets.txt \
        [lindex [split $eco_signal_layers -] end] $build/eco_route.def]
} else {
    write_def $build/eco_route.def
}
