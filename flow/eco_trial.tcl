# Timing trial of the ECO's spare groups

source flow/load.tcl
read_db $eco_start
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $build/eco_terms.tcl
source eco/patch.tcl
source flow/eco_edit.tcl

set ::clock_tree_built 1
set mode $::env(MODE)
read_constraints [set sdc_$mode]
set delay [expr {$corner eq "fast" ? "min" : "max"}]
set registers [eco_find_registers]
set groups [eco_find_groups]

# Give the worst slack at each register's D input.
proc endpoint_slacks {} {
    global registers delay
    set result {}
    dict for {name inst} $registers {
        set path [find_timing_paths -path_delay $delay -to [get_pins [$inst getName]/D]]
        dict set result $name [format %.1f [expr {[get_property $path slack] * 1.0}]]
    }
    return $result
}
set channel [open $::env(TRIAL_OUT) w]
puts $channel "mode\tcorner\tcheck\tcandidate\tregister\tslack_ps\tdistance_um"
proc record {candidate slacks distance} {
    global channel mode corner delay
    dict for {name slack} $slacks {
        puts $channel "$mode\t$corner\t$delay\t$candidate\t$name\t$slack\t$distance"
    }
    flush $channel
}

# the base with its extracted wires, then with the placement estimate
read_spef [file join [file dirname $build] cluster_1200 final_$corner.spef]
record base_extracted [endpoint_slacks] 0
estimate_parasitics -placement
record base_estimated [endpoint_slacks] 0

# every group in turn, each gate of the patch in that group
set logic_centre [group_centre [dict values $registers]]
foreach group [lsort [dict keys $groups]] {
    set mapping {}
    foreach {function master_name pins} $eco_gates {
        dict set mapping $function $group
    }
    eco_apply $registers $groups $mapping
    estimate_parasitics -placement
    set distance [format %.1f [distance_um $logic_centre [group_centre [dict get $groups $group]]]]
    record group_$group [endpoint_slacks] $distance
    puts "trial: $mode $corner group $group ($distance um): [endpoint_slacks]"
    eco_revert
}
close $channel
