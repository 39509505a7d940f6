# Time a routed level of release 1.1 at another period, before any change
# for the grade: every endpoint's worst slack with its unit and kind of
# path, and the same with the cells of the failing paths in SLVT.
#
# Environment: FLOW_LEVEL, BUILD_DIR and CORNER as for a layout stage;
# START_SDC the constraints to time against; START_MODE the mode's name;
# START_OUT the folder of the reports; START_SWAP a file of instances to put
# in SLVT before timing, or the name of a file to write them to at the slow
# corner (START_SWAP_WRITE=1).

source flow/load.tcl
read_db $build/11_finish.odb
set ::clock_tree_built 1
read_constraints $::env(START_SDC)
read_spef $build/final_$corner.spef

set out $::env(START_OUT)
set mode $::env(START_MODE)
file mkdir $out
set side [expr {$corner eq "fast" ? "min" : "max"}]
set check [expr {$side eq "max" ? "setup" : "hold"}]

# The unit of a pin: the first two parts of its instance's name, or the
# port. The kind of path: where it starts and where it ends.
proc unit_of {pin} {
    if {[get_property $pin is_port]} {
        return "(port)"
    }
    set name [get_full_name [get_cells -of_objects $pin]]
    set parts [split $name .]
    if {[llength $parts] == 1} {
        return "(top)"
    }
    return [join [lrange $parts 0 [expr {min(1, [llength $parts] - 2)}]] .]
}
proc end_kind {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram* $ref]} {
        return macro
    }
    if {[string match slc_* $ref]} {
        return block
    }
    if {[string match ICG* $ref]} {
        return gate
    }
    return flop
}

# Put the given instances in the SLVT flavour of their cell, where the kit
# has one.
proc swap_slvt {names} {
    set swapped 0
    foreach name $names {
        set cell [get_cells -quiet $name]
        if {![llength $cell]} {
            continue
        }
        set ref [get_property $cell ref_name]
        if {[regsub {_ASAP7_75t_L$} $ref {_ASAP7_75t_SL} twin] && [llength [get_lib_cells -quiet */$twin]]} {
            replace_cell $cell $twin
            incr swapped
        }
    }
    return $swapped
}

proc write_endpoints {file} {
    global side
    set paths [find_timing_paths -path_delay $side -group_path_count 200000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint -slack_max 1e6]
    set channel [open $file w]
    puts $channel "slack_ps\tunit\tstart_kind\tend_kind\tstart\tend"
    set worst 1e9
    foreach path $paths {
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        set slack [get_property $path slack]
        set worst [expr {min($worst, $slack)}]
        puts $channel [format "%.1f\t%s\t%s\t%s\t%s\t%s" $slack [unit_of $end] [end_kind $start] [end_kind $end] \
            [get_full_name $start] [get_full_name $end]]
    }
    close $channel
    return [list [llength $paths] $worst]
}

lassign [write_endpoints $out/${mode}_${corner}_base.tsv] count worst
puts [format "start: %s %s %s, %d endpoints, worst %.1f ps" $mode $corner $check $count $worst]
report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
    > $out/${mode}_${corner}_base.rpt

# The SLVT trial: at the slow corner, every cell on a failing path; at the
# fast one, the same cells as the slow corner's trial chose.
if {[info exists ::env(START_SWAP)]} {
    set names {}
    if {[info exists ::env(START_SWAP_WRITE)]} {
        set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
            -unique_paths_to_endpoint -slack_max 0]
        set seen [dict create]
        foreach path $paths {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {![get_property $pin is_port]} {
                    dict set seen [get_full_name [get_cells -of_objects $pin]] 1
                }
            }
        }
        set names [dict keys $seen]
        set channel [open $::env(START_SWAP) w]
        puts $channel [join $names "\n"]
        close $channel
    } else {
        set channel [open $::env(START_SWAP)]
        set names [split [string trim [read $channel]] "\n"]
        close $channel
    }
    set swapped [swap_slvt $names]
    set total [llength [get_cells -filter "is_hierarchical == 0" *]]
    set slvt [llength [get_cells -filter "ref_name =~ *_ASAP7_75t_SL" *]]
    puts [format "start: SLVT trial, %d cells swapped, %d of %d cells SLVT (%.1f%%)" \
        $swapped $slvt $total [expr {100.0 * $slvt / $total}]]
    lassign [write_endpoints $out/${mode}_${corner}_slvt.tsv] count worst
    puts [format "start: %s %s %s with the SLVT trial, %d endpoints, worst %.1f ps" $mode $corner $check $count $worst]
    report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
        > $out/${mode}_${corner}_slvt.rpt
}
