# Cluster ECO settings

source flow/cluster/config.tcl

# start: the routed top of release 1.1
set eco_start [file join [file dirname $build] cluster 11_finish.odb]

# Route the changed nets on the two lowest routing layers, so that the
# change leaves every mask above M3 as it is.
set eco_signal_layers M2-M3
