# Lane port budgets of the 1.2 GHz grade

# Half the core period each way, as the 1.0 GHz grade gives 500 ps of its
# 1,000: the lane's logic keeps half and the top's wires and registers the
# other half.
set lane_budget 416

# Drive the inputs as the limits say, except while timing views are
# written, because a view would count the driver into every arc.
if {![info exists timing_views]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Count port delays from the mean clock arrival at the lane's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

proc port_budget {delay inputs outputs} {
    global outside
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $delay $inputs
        set_input_delay {*}$outside -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $delay $outputs
        set_output_delay {*}$outside -min 0 $outputs
    }
}

# switch in and out
port_budget $lane_budget [get_ports {sw_in_data* sw_in_valid}] [get_ports sw_in_ready]
port_budget $lane_budget [get_ports sw_out_ready] [get_ports {sw_out_data* sw_out_valid}]

# broadcast and SIMD group
port_budget $lane_budget [get_ports {bc_in_op* bc_in_valid}] [get_ports {bc_out_op* bc_out_valid}]
port_budget $lane_budget [get_ports grp_in*] [get_ports grp_out*]

# configuration
port_budget $lane_budget [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}] [get_ports {cfg_rdata* cfg_ack cfg_err}]

# run control, identity and interrupt
port_budget $lane_budget [get_ports {lane_run lane_id*}] [get_ports {lane_running lane_irq}]

# synchronous reset from the top
port_budget $lane_budget [get_ports rst_n] {}

# scan chains
port_budget $scan_budget [get_ports scan_in*] [get_ports scan_out*]
