# ECO stage checks

# The edits and the route of the changed nets run on a copy whose other
# nets are held as special wires, so only the stage that rebuilds the
# design from them ends by the routing checks.
dict set checks eco_connect {}
dict set checks eco_route {}
dict set checks eco_finish {placement power_grid routed route_violations antennas clocked timed}

# Keep the new wires of the given nets on a range of layers: the router's
# own per-net setting, which its global and detailed routes keep to.
proc eco_net_layers {layers nets} {
    set_net_routing -layers $layers $nets
}

# The timing trial of the spare groups changes nothing that it writes.
dict set checks eco_trial {}

# The lane ECO's edits, as those of the top
dict set checks eco_seq_connect {}
