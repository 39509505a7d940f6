# Flat timing of the cluster

# Write a placed level's netlist and the wires estimated from its placement,
# for the flat run and the scan simulation, and stop. The libraries set the
# units of the wire values.
if {[info exists ::env(EXPORT_DB)]} {
    foreach lib $::env(FLAT_LIBS) {
        read_liberty $lib
    }
    read_db $::env(EXPORT_DB)
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement -spef_file $::env(EXPORT_SPEF)
    write_verilog $::env(EXPORT_NETLIST)
    puts "export: wrote $::env(EXPORT_NETLIST), and $::env(EXPORT_SPEF) with wires estimated from the placement"
    exit
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set routed $::env(FLAT_ROUTED)
puts "flat timing: $mode mode, $corner corner, [expr {$routed ? "routed" : "placed"}] levels"
foreach path [concat $::env(FLAT_LIBS) $::env(FLAT_NETLISTS) $::env(FLAT_SPEFS)] {
    if {![file readable $path]} {
        puts "error: cannot read $path"
        puts "flat timing: $mode $corner FAIL"
        exit 1
    }
}

# both levels, the lanes as their own netlists
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
link_design slc_cluster
set lanes [get_cells -filter "ref_name == slc_lane && is_hierarchical == 1" *]
puts "flat timing: [llength $lanes] lanes linked as netlists"
if {![llength $lanes]} {
    puts "error: no lane is linked as a netlist"
    puts "flat timing: $mode $corner FAIL"
    exit 1
}

# The top's constraints count port budgets from the clock tree's mean
# arrival, so they need the built tree before they are read.
# FLAT_SDC_DIR names the folder of another grade's constraints.
set ::clock_tree_built $routed
set sdc_dir [expr {[info exists ::env(FLAT_SDC_DIR)] ? $::env(FLAT_SDC_DIR) : "constraints"}]
read_sdc $sdc_dir/cluster_$mode.sdc
if {$routed} {
    set_propagated_clock [all_clocks]
}

# The top's constraints name no SRAM macro, because the top has none of its
# own. Give the lanes' macros the wider derate of their typical-only view.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_*]

# parasitics of the top and of each lane
lassign $::env(FLAT_SPEFS) lane_spef cluster_spef
read_spef $cluster_spef
foreach lane $lanes {
    read_spef -path [get_full_name $lane] $lane_spef
}
puts "flat timing: parasitics of the top and of [llength $lanes] lanes read"

# Stop where a driven net has no parasitics, as a file that matches the
# netlist only in part would leave it. Tie cells and pins without loads
# need none.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set missing {}
foreach line [lrange [split [string trim $text] "\n"] 1 end] {
    set name [string trim $line]
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        continue
    }
    if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    puts "error: [llength $missing] driven nets have no parasitics, such as [join [lrange $missing 0 4] ", "]"
    puts "flat timing: $mode $corner FAIL"
    exit 1
}

# results
set row [format "%-6s %-5s" $mode $corner]
set negative 0
foreach {check side} {setup max hold min} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    append row [format " %10.1f %10.1f" $worst $total]
    puts [format "flat timing: %s %s %s worst slack %.1f ps, total negative slack %.1f ps" \
        $mode $corner $check $worst $total]
    if {$worst < 0} {
        incr negative
    }
}
set report $::env(FLAT_REPORT)
report_checks -path_delay max -group_path_count 5 -format end > $report.setup.rpt
report_checks -path_delay max -fields {slew cap fanout} >> $report.setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $report.hold.rpt
report_checks -path_delay min -fields {slew cap fanout} >> $report.hold.rpt
# FLAT_ENDPOINTS=1 lists every endpoint's worst path too, for a plan.
if {[info exists ::env(FLAT_ENDPOINTS)]} {
    set side [expr {$corner eq "fast" ? "min" : "max"}]
    set channel [open $report.endpoints.tsv w]
    puts $channel "slack_ps\tstart\tend"
    foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
            -unique_paths_to_endpoint -slack_max 1e6] {
        puts $channel [format "%.1f\t%s\t%s" [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    close $channel
}
set channel [open $report.txt w]
puts $channel $row
close $channel
if {$negative} {
    puts "flat timing: $mode $corner FAIL, see $report.setup.rpt and $report.hold.rpt"
    exit 1
}
puts "flat timing: $mode $corner pass"
