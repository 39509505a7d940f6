# Cluster outline, lanes and pins of the 1.2 GHz grade: the top's own, which
# the lane's outline sizes, so that it equals release 1.1's.

source flow/cluster/floorplan.tcl

# Put the pins where release 1.1 has them.
source flow/pins_from_def.tcl
pins_from_def $build/$pin_source
