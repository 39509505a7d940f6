# Cluster flow settings of release 4.0: those of the 1.0 GHz top, with six
# lanes of the derivative's outline in two rows of three.

source flow/cluster/config.tcl

# the derivative's lane, routed
set block_views {slc_lane ../lane6/final/slc_lane}

# Two rows of three lanes about the spine. The spine keeps release 1.1's
# 24 um: eight switch ports instead of ten leave about 800 wires across its
# centre against 990, within the 1,280 tracks of the spine and the M6 over
# the lane rows beside it.
set lane_columns 3
set channel 11.5

# Pins: streams west and east beside the spine, APB down the channel
# between lanes 0 and 1, and clock, resets and scan below the one between
# lanes 4 and 5, so that the two channels share the wires that cross the
# lane rows.
set pin_regions {
    {left spine {s_axis*}}
    {right spine {m_axis*}}
    {top 0 {apb_* irq pclk presetn}}
    {bottom 1 {clk rst_n scan_*}}
}

# Scan: the top's own chains follow the lanes' 24, four on clk and the
# last on pclk.
set scan_chains {{clk {24 25 26 27}} {pclk {28}}}

# Spare cells: the groups and mix of release 1.1 over the spine, which
# holds the switch and the broadcast, the channel between lanes 0 and 1 up
# to the APB pins, and the mouth of the channel between lanes 4 and 5.
set spare_regions {
    {2.2 84.0 374.2 106.2 12 1}
    {118.6 108.0 129.5 146.0 1 1}
    {246.0 60.0 257.4 83.0 1 1}
}

# Package feed: 16 um pads on a 50 um pitch for each rail, as release
# 1.1's, at the offset that the drop trial on this die chose over release
# 1.1's sweep (make ir-sweep-cluster6): the first VDD pad 13 um from the
# west edge and 18 um from the south edge, and the VSS rows 25 um north of
# the VDD rows. The VSS rows then lie 0.3 um and 4.7 um from the middles
# of the two lane rows, and the nearest VDD rows 24.7 um and 20.3 um.
set pad_origin {13.0 18.0}
set pad_shift {0.0 25.0}
