# Layout stage

# End each stage by the checks that its state allows: rows are legal only
# after detailed placement, the clocks stay ideal until the tree, and wires
# are whole only after detailed routing.
set checks {
    2_floorplan {timed}
    3_pdn {}
    4_scan_swap {}
    5_gplace {clocked timed}
    6_scan_stitch {}
    6_spares {}
    7_dplace {placement power_grid clocked timed}
    views_placed {}
    8_cts {placement clocked timed}
    9_grt {placement clocked timed}
    10_route {}
    11_finish {placement power_grid routed route_violations antennas clocked timed}
    12_views {}
    12_sdc {}
    12_spares {}
}
# A stage that loads several corners lets the end checks take the first,
# the slow one, where they name none (STA-1556). The kit's LEF has no
# antenna rules, so the antenna checks run on and find nothing (ANT-9700).
# Its density limits on the M5 pad layer are held by no layout step
# (DRT-9890), and sign-off does not judge density on this kit. The top ties
# each lane's lane_id, which only feeds a register read in the lane, so the
# constant can only leave the lane's model pessimistic (STA-3793).
set allowed {STA-1556 ANT-9700 DRT-9890 STA-3793}

# The top's model leaves out its crossing exceptions with -to (LPN-0006).
# They bound register-to-register paths only, which a model holds none of:
# no path from an input or to an output ends at or starts from their pins.
if {$::env(STAGE) eq "12_views" && [string match cluster* $::env(FLOW_LEVEL)]} {
    lappend allowed LPN-0006
}
# The stages of an ECO name their own checks and messages.
if {[string match eco_* $::env(STAGE)]} {
    source tools/eco_stage.tcl
}
check_run -allow $allowed [dict get $checks $::env(STAGE)]

source flow/$::env(STAGE).tcl
