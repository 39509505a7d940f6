# Cluster of the 1.2 GHz grade, functional mode

# core and APB clocks
create_clock -name clk -period 833 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# Hold scan_en and scan_mode low, so the scan multiplexers pass functional
# data and the reset synchronisers are in the path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Nothing outside samples the scan ports in this mode, so they get a
# token outside delay.
set scan_budget 100
source constraints/cluster_ports.sdc

# clock crossings
source constraints/grade_1200/cluster_crossings.sdc

# variation
source constraints/derates.sdc
