# Cluster flow settings

set top slc_cluster

# constraints
set sdc_func constraints/cluster_func.sdc
set sdc_shift constraints/cluster_shift.sdc

# routing
set routing_top_layer M7
set signal_layers M2-M7
set clock_layers M4-M7

# The lane is placed from the abstract and timing models of its routed
# layout.
set block_views {slc_lane ../lane/final/slc_lane}
set macro_columns {}

# floorplan: two rows of four lanes, the north row in R0 with its pins on
# its south edge and the south row mirrored, about the spine
set site_name asap7sc7p5t
set core_margin 2.16
set lane_master slc_lane
set lane_columns 4
set channel 11.5

# Size the spine by the wires across its centre, about 990 nets on the
# placed top: the ten switch buses each way (720 with valid and ready), the
# broadcast operation towards each half (98) and the configuration bus and
# its answers. M4 and M6 give 36.4 tracks per um, 32.8 after the router's
# reserve, so 24 um carries 790 in the spine itself. M6 over the 20 um of
# each lane row next to the spine adds about 490 after the mesh stacks. The
# cut then has 1,280 tracks for 990 wires, 30% spare, and the die is 1.92
# to 1.
set spine 24.0
set macro_halo 1.0

# Pins: streams west and east beside the spine, APB down the channel between
# lanes 1 and 2, and clock, resets and scan below the one between lanes 5 and 6.
set pin_layers {{M4 M6} {M5 M7}}
set pin_regions {
    {left spine {s_axis*}}
    {right spine {m_axis*}}
    {top 1 {apb_* irq pclk presetn}}
    {bottom 1 {clk rst_n scan_*}}
}
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Power grid: M1 and M2 rails, M5 straps between the lanes, and an M8 and M9
# mesh that feeds both, with via stacks onto every lane M5 strap it crosses.
# The M8 and M9 straps are as wide as the rules allow (2 um) with the 1 um
# spacing of wide metal. The cut pitches keep the stacked vias apart as the
# rules ask.
set rail_width 0.018
set rail_pitch 0.54
set straps {
    {M5 0.12 0.072 5.4 1.5}
    {M9 2.0 1.0 6.0 3.0}
}

# A stack from M5 to a wide M8 strap gets M6 and M7 pads as tall as the
# strap, but M6 may be at most 0.64 um tall, and the 26 V7 rows then stand
# past the 25 of V6 without M7 enclosure. Eight rows of cuts at the 0.078 um
# pitch give 0.6 um pads. The band's 0.48 um straps have six rows anyway.
set grid_connects {{M1 M2} {M2 M5} {M5 M8 0.078 {-max_rows 8}} {M8 M9 0.114}}
set supply_pin_layer M9
set block_connects {{M5 M8 0.078 {-max_rows 8}}}

# The drop analysis draws a lane's current at the middle of each of its M5
# pins, so a band of narrow M8 straps, the rails alternating, is centred on
# the middle of each lane row, and each rail's tap is 0.3 um from a stack.
# The wide M8 straps repeat at a tenth of the distance between the two rows,
# near 12 um, and leave each band in the middle of a gap.
set row_band {M8 0.48 0.12 4}
set row_straps {M8 2.0 1.0 12.0}

# placement and repair
set port_buffer BUFx2_ASAP7_75t_L
set place_density 0.50

# Scan: the top's own chains, four on clk and the last on pclk. The lanes'
# chains are joined to their scan outputs in order.
set scan_chains {{clk {32 33 34 35}} {pclk {36}}}
set block_chains {slc_lane 4}
set scan_band 1.08
set scan_limit 1000
set scan_enable scan_en
set scan_in_pattern {scan_in[%d]}
set scan_out_pattern {scan_out[%d]}
set sync_cells {*_sync.stage*}

# Gate every scan output with scan_en, so that the ports stay low in
# functional mode as the RTL drives them, and the chains' last flops do not
# toggle the package pins.
set scan_out_gate AND2x2_ASAP7_75t_L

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

# Regions in um as x0 y0 x1 y1 and the groups across and up: the spine,
# which holds the switch and the broadcast, the channel between lanes 1 and
# 2 up to the APB logic, and the mouths of the channels between lanes 5 and
# 6, lanes 6 and 7 and lanes 2 and 3, where switch stages spill out of the
# spine. The other channels carry wires only.
set spare_regions {
    {2.2 100.1 424.4 122.1 13 1}
    {208.1 124.1 217.6 200.0 1 2}
    {208.1 80.0 217.6 99.0 1 1}
    {316.5 80.0 326.0 140.0 1 2}
}

# Clock tree: LVT buffers, and wires estimated on M7, which the trunk
# routes on. The top has no SRAM of its own.
set clock_wire_layer M7
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_cluster_size 24
set cts_cluster_diameter 40
set cts_max_skew 40
set macro_clock_pin clk

# Repair margins in ps. The tree is balanced against the lanes at the slow
# corner, so at the fast one the lanes' registers are clocked ahead of the
# top's. Timed flat, the mean arrival that the port budgets count from then
# moves earlier, and the stream inputs lose about 10 ps of hold, which the
# hold margin must cover.
set setup_margin 10
set hold_margin 16
set hold_buffer_percent 20

# routing
set route_adjustments {M2 0.3 M3 0.2 M4 0.1 M5 0.1 M6 0.1 M7 0.1}
set route_threads 8
set route_iterations 64

# Fill in both thresholds, since a gap between SLVT cells needs SLVT fill.
set fill_cells {}
foreach vt {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}

# Package feed: 16 um pads on a 50 um pitch for each rail, fed on the M9
# straps under them. Both rails share each row of pads and alternate along
# it, 25 um apart. The first VDD pad sits 13 um from the die's west edge and
# 8 um from its south edge, so that the rows lie 7.4 and 13.6 um from the
# middles of the two lane rows, where the lanes draw their current.
set pad_size 16.0
set pad_pitch 50.0
set pad_origin {13.0 8.0}
set pad_shift {25.0 0.0}
set feed_layer M9
