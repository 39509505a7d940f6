# Cluster of the 1.2 GHz grade, scan shift mode

# core and APB clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# Hold scan_en and scan_mode high, so every scan flip-flop takes its scan
# input and the resets come straight from their pins.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# ports
set scan_budget 4000
source constraints/cluster_ports.sdc

# clock crossings
source constraints/grade_1200/cluster_crossings.sdc

# variation
source constraints/derates.sdc
