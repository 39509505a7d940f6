# Cluster outline, lanes and pins of release 4.0

source flow/cluster/floorplan.tcl
