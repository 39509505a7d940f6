# Cluster clock crossings of the 1.2 GHz grade

set request [get_cells {u_apb.req_addr* u_apb.req_wdata* u_apb.req_write*}]
set answer [get_cells {u_cfg.ans_rdata* u_cfg.ans_err*}]
set into_pclk [get_pins {u_apb.u_ack_sync.stage1*/D u_apb.u_irq_sync.stage1*/D u_rst.u_core_ready_sync.stage1*/D}]
set into_clk [get_pins {u_cfg.u_req_sync.stage1*/D u_rst.u_apb_ready_sync.stage1*/D}]

# clk and pclk are asynchronous, so every crossing keeps a bound of one core
# period without clock latency in place of a setup check, and no hold check.

# The APB side holds address, write data and direction in pclk registers
# while its request is pending, and the core side reads them only after the
# request toggle has passed its synchroniser.
set_max_delay 833 -ignore_clock_latency -from $request -to [get_clocks clk]
# No hold check between unrelated edges; the request toggle qualifies the data.
set_false_path -hold -from $request -to [get_clocks clk]

# The core side holds the read data and error in clk registers until the
# acknowledge toggle has passed its synchroniser into pclk.
set_max_delay 833 -ignore_clock_latency -from $answer -to [get_clocks pclk]
# No hold check between unrelated edges; the acknowledge toggle qualifies the data.
set_false_path -hold -from $answer -to [get_clocks pclk]

# The acknowledge and request toggles, the interrupt and the two ready flags
# enter two-stage synchronisers in the other domain.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to $into_pclk
# No hold check between unrelated edges into a synchroniser.
set_false_path -hold -from [get_clocks clk] -to $into_pclk
# The same bound for the flags from pclk into clk synchronisers.
set_max_delay 833 -ignore_clock_latency -from [get_clocks pclk] -to $into_clk
# No hold check between unrelated edges into a synchroniser.
set_false_path -hold -from [get_clocks pclk] -to $into_clk

# The reset pins are asynchronous. Each reset asserts at once through its
# reset synchroniser and is released on its own clock. A zero delay on that
# clock only gives the pin an arrival, and the bound replaces the clock
# relation.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# No hold check from an asynchronous pin.
set_false_path -hold -from [get_ports {rst_n presetn}]
