# Design repair and detailed placement

source flow/load.tcl
read_db $build/6_spares.odb
read_sdc $sdc_func
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Put a buffer on each port, so that every port that switches is driven
# and loads a cell of its own.
buffer_ports -buffer_cell $port_buffer

# Free the scan enable while repairing, so that its net, which the mode
# holds constant, gets a buffer tree like any other large net.
unset_case_analysis [get_ports $scan_enable]
repair_design
set_case_analysis 0 [get_ports $scan_enable]

detailed_placement
check_placement -verbose
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS
estimate_parasitics -placement

# timing
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format end > $build/reports/7_paths.rpt
report_checks -path_delay max -fields {slew cap fanout} > $build/reports/7_worst.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/7_limits.rpt

write_db $build/7_dplace.odb
write_def $build/7_dplace.def
