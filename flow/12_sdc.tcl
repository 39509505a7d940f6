# Constraints of a mode

set corners {slow typical fast}
source flow/load.tcl
read_db $build/11_finish.odb

# Read the routed wires of every corner before the constraints, so that the
# port budgets count from the extracted clock arrival at all three.
foreach each $corners {
    read_spef -corner $each $build/final_$each.spef
}
set mode $::env(MODE)
set ::clock_tree_built 1
read_constraints [set sdc_$mode]

file mkdir $build/final
set sdc $build/final/${top}_$mode.sdc
write_sdc -digits 3 $sdc

# Name the libraries as the SDC files do. The session reads a copy of each
# SRAM view renamed by corner, and write_sdc ties a driving cell to the
# slow library, so neither name would be found in another session.
set channel [open $sdc]
set lines [split [read $channel] "\n"]
close $channel
set written {}
set seen {}
foreach line $lines {
    regsub {^(set_driving_cell) -library \S+ } $line {\1 } line
    foreach master $macros {
        foreach each $corners {
            set line [string map [list "\{${master}_$each/" "\{*/"] $line]
        }
    }
    if {[string match set_timing_derate* $line]} {
        if {[dict exists $seen $line]} {
            continue
        }
        dict set seen $line 1
    }
    lappend written $line
}
set channel [open $sdc w]
puts -nonewline $channel [join $written "\n"]
close $channel
puts [format "sdc: %s mode from %s, %d lines" $mode [set sdc_$mode] [llength $written]]

# Report each clock's arrival at the registers at every corner, which the
# port budgets count from, and the spread of the tree.
set report $build/reports/12_clocks_$mode.rpt
set channel [open $report w]
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach each $corners {
        puts $channel [format "%s %s mean arrival %.1f" $name $each [mean_clock_arrival $name $each]]
    }
}
close $channel
foreach each $corners {
    set channel [open $report a]
    puts $channel "\ncorner $each"
    close $channel
    report_clock_latency -scene $each -digits 1 >> $report
}
