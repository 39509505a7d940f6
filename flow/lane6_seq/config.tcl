# Lane ECO settings of release 4.1
source flow/lane6/config.tcl

# start: the routed lane of release 4.0
set eco_start [file join [file dirname $build] lane6 11_finish.odb]

# Route the changed nets on M2 and M3, as the top's ECOs of releases 1.2 and
# 2.1 did, so that the change leaves every mask above M3 as it is.
set eco_signal_layers M2-M3
# A net whose lost pin lies on its way to a kept pin loses only its branch
# to the lost pin, so that its wires above M3 stay as they are.
set eco_trim_prune 1
