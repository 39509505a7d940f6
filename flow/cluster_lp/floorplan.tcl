# Cluster outline, lanes and pins of release 3.0: the top's own, which the
# lane's outline sizes, with the pins of release 1.1, as for the 1.2 GHz
# grade.

source flow/cluster_1200/floorplan.tcl
