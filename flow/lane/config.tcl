# Lane flow settings

set top slc_lane

# constraints
set sdc_func constraints/lane_func.sdc
set sdc_shift constraints/lane_shift.sdc

# routing
set routing_top_layer M5
set signal_layers M2-M5
set clock_layers M4-M5

# floorplan
set site_name asap7sc7p5t
set utilisation 52
set core_margin 1.08
set port_band 5.4
set macro_halo 2.0

# Leave a gap between stacked banks. Abutted, the router cannot reach the
# data pins at a bank's lower corner without breaking M4 spacing to the
# obstruction of the bank below.
set macro_gap 0.96
set macro_pitch 0.048

# hardened blocks, by master and view
set block_views {}

# Stack each memory's banks from the top of its edge. The stream buffer pins
# face west in R0, and the microcode is mirrored so that its pins face east.
set macro_columns {
    {fakeram7_256x32 west MY}
    {fakeram7_128x64 east R0}
}

# Pins run along the south edge, from east to west in the order of the
# data flow, with the clock in the middle.
set pin_edge bottom
set pin_layers {M4 M5}
set clock_pin clk
set pin_groups {
    {sw_in_data* sw_in_valid sw_in_ready sw_out_data* sw_out_valid sw_out_ready}
    {bc_in_op* bc_in_valid bc_out_op* bc_out_valid}
    {grp_in* grp_out*}
    {cfg_req cfg_write cfg_addr* cfg_wdata* cfg_rdata* cfg_ack cfg_err}
    {rst_n lane_run lane_running lane_irq lane_id*}
    {scan_en scan_in* scan_out*}
}
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Power grid: rails, straps as layer, width, spacing, pitch and offset, and
# the layer pairs that vias join. The M5 straps are the supply pins, and they
# cross the macros' M4 supply stripes. They are 0.312 um wide, a width that
# the M5 rules allow, because the top's drop analysis draws the lane's
# current through them and at 0.12 um they held a third of the top's drop.
set rail_width 0.018
set rail_pitch 0.54
set straps {
    {M5 0.312 0.072 2.976 1.5}
}
set grid_connects {{M1 M2} {M2 M5}}
set supply_pin_layer M5
set block_connects {{M4 M5}}

# placement and repair
set port_buffer BUFx2_ASAP7_75t_L
set place_density 0.60

# scan: chains of each clock by their port numbers, snaking over bands of
# four rows
set scan_chains {{clk {0 1 2 3}}}
set block_chains {}
set scan_band 1.08
set scan_limit 1000
set scan_enable scan_en
set scan_in_pattern {scan_in[%d]}
set scan_out_pattern {scan_out[%d]}
set sync_cells {}
set scan_out_gate {}

# Stitch the chains again by the tree's leaves once the tree stands.
set scan_leaf_order 1

# Spare cells: a group of gates, two flops and its own tie cells on a grid
# over the logic, for changes in the metal layers alone. The kit has no 2:1
# mux, so AO22 with a spare inverter on its select takes that place. NAND2
# and OAI22 inputs go to the tie-high net and all others to the tie-low net,
# so that both nets stay drawn beside every group.
set spare_tie_low TIELOx1_ASAP7_75t_L
set spare_tie_high TIEHIx1_ASAP7_75t_L
set spare_cells {
    {NAND2x1_ASAP7_75t_L high} {NAND2x1_ASAP7_75t_L high}
    {NOR2x1_ASAP7_75t_L low} {NOR2x1_ASAP7_75t_L low}
    {INVx1_ASAP7_75t_L low} {INVx1_ASAP7_75t_L low} {BUFx2_ASAP7_75t_L low}
    {AOI22x1_ASAP7_75t_L low} {OAI22x1_ASAP7_75t_L high} {AO22x1_ASAP7_75t_L low}
    {XOR2x1_ASAP7_75t_L low} {DFFHQNx1_ASAP7_75t_L low} {DFFHQNx1_ASAP7_75t_L low}
}
set spare_reach 20.0

# Regions in um as x0 y0 x1 y1 and the groups across and up: the logic
# between the microcode and stream buffer columns, outside their halos.
set spare_regions {{11.5 1.1 77.1 95.8 2 5}}

# Clock tree: LVT buffers only, so that an SRAM clock pin can hang on any
# register net of the tree, and wires estimated on M5, which the clock
# routes on, rather than by the platform's mean.
set clock_wire_layer M5
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_cluster_size 24
set cts_cluster_diameter 40
set cts_max_skew 40
set macro_clock_pin clk

# Repair margins in ps. Sign-off reads fast-corner hold up to 4 ps below the
# repair margin, and the margins leave at least 10 ps at sign-off for the 4
# to 6 ps that flat timing may take off inside the lane. The scan hops from
# QN to SI have almost no wire and, stitched by leaf, almost no skew, so
# they are repaired on their own with a margin of 14 ps and may take the
# weak delay cells. Every other end keeps the full margin.
set setup_margin 10
set hold_margin 21
set scan_hold_margin 14
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Hold repair adds buffers on about 10% of the cells, within its default
# cap of 20%.
set hold_buffer_percent 20

# routing
set route_adjustments {M2 0.3 M3 0.2 M4 0.1 M5 0.1}
set route_threads 8
set route_iterations 64

# Fill in both thresholds, since a gap between SLVT cells needs SLVT fill.
set fill_cells {}
foreach vt {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
