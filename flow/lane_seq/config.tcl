# Lane ECO settings of release 1.3
source flow/lane/config.tcl

# start: the routed lane of release 1.2
set eco_start [file join [file dirname $build] lane 11_finish.odb]

# Route the changed nets on M2 and M3, as the top's ECOs of releases 1.2 and
# 2.1 did, so that the change leaves every mask above M3 as it is.
set eco_signal_layers M2-M3
