# Global routing

set corners {slow fast}
source flow/load.tcl
read_db $build/8_cts.odb
set ::clock_tree_built 1
read_constraints $sdc_func
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $build/reports/9_congestion.rpt -verbose

# Repair antennas where the rules find any. The kit's LEF has none today,
# so this normally finds nothing.
if {[check_antennas -report_file $build/reports/9_antennas.rpt]} {
    repair_antennas -jumper_only
    check_antennas -report_file $build/reports/9_antennas.rpt
}

# Repair timing on the routes, as the scan enable is free for hold, and
# route the changed nets again.
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/9_congestion_repair.rpt
check_placement -verbose
estimate_parasitics -global_routing

# timing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 10 -format end > $build/reports/9_paths.rpt
report_checks -path_delay max -fields {slew cap fanout} > $build/reports/9_worst.rpt
report_checks -path_delay min -fields {slew cap fanout} > $build/reports/9_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/9_limits.rpt
lassign [core_areas] cells blocks core_area
puts [format "grt: cell area %.1f um2, utilisation %.1f%%" $cells [expr {100.0 * ($cells + $blocks) / $core_area}]]

write_db $build/9_grt.odb
