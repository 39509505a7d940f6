# Static drop trial of a power grid

# A quick estimate for comparing grids before routing, not the sign-off
# figure: each hardened block draws its own power, the top's cells are left
# out, and the feed points are the lines that feed_points.tcl prints.
if {[info exists ::env(FLOW_LEVEL)]} {
    source flow/load.tcl
}
read_db $::env(TRIAL_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# sheet resistance per square and resistance per cut, as the kit's
# extraction rules give them
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
                      M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3 Pad 0.401} {
    if {[info exists ::env(TRIAL_SCALE)] && [dict exists $::env(TRIAL_SCALE) $layer]} {
        set ohms [expr {$ohms * [dict get $::env(TRIAL_SCALE) $layer]}]
    }
    [$tech findLayer $layer] setResistance $ohms
}

# read the feed points
set channel [open $::env(TRIAL_SOURCES)]
set sources {}
foreach line [split [read $channel] "\n"] {
    if {[regexp {^sources\.(\w+) = \[(.*)\]$} $line -> net_name points]} {
        regsub -all {[\[\],"]} $points " " points
        dict set sources $net_name $points
    }
}
close $channel

# block power
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
set block_watts [expr {$::env(TRIAL_BLOCK_MW) / 1000.0}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        if {[llength [info commands set_pdnsim_inst_power]]} {
            set_pdnsim_inst_power -inst [$inst getName] -power $block_watts
        } else {
            psm::set_inst_power $inst [sta::cmd_scene] $block_watts
        }
    }
}

# Feed each net at its points only: the net's own pins become wires.
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set wire [odb::dbSWire_create $net ROUTED]
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $pin
        }
    }
    set port [lindex [$net getBTerms] 0]
    if {$port eq ""} {
        set port [odb::dbBTerm_create $net feed]
    }
    set pin [odb::dbBPin_create $port]
    foreach {layer x y} [dict get $sources $net_name] {
        set x [expr {round($x * $dbu)}]
        set y [expr {round($y * $dbu)}]
        odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - $dbu}] [expr {$y - $dbu}] [expr {$x + $dbu}] [expr {$y + $dbu}]
    }
    $pin setPlacementStatus FIRM
    analyze_power_grid -net $net_name -voltage_file $::env(TRIAL_OUT)/$net_name.voltage.csv
}
