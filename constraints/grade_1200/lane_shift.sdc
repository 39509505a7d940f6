# Lane of the 1.2 GHz grade, scan shift mode

# core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan_en high, so every scan flip-flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# ports
set scan_budget 4000
source constraints/grade_1200/lane_ports.sdc

# variation
source constraints/derates.sdc

# The SRAM macros have a typical view only, so they take a wider derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_*]
