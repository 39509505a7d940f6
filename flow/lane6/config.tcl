# Lane flow settings of release 4.0: those of the 1.0 GHz lane, on an
# outline of the same area about 1.45 times as wide as tall, so that two rows
# of three lanes about the spine make a top about twice as wide as tall.

source flow/lane/config.tcl

# floorplan: the area that 52% utilisation gives (flow/lane/config.tcl),
# shaped width to height by core_aspect
set core_aspect 1.45

# Macros by master, each memory's banks as a pair facing a gap of logic
# across the north edge, found by query and taken in the order of their
# names. The microcode banks stand side by side in the north-west corner,
# the first mirrored so that the pins of both face the gap between them,
# where the sequencer sits. The stream-buffer banks stand in two stacks of
# two in the north-east corner, the first buffer's stack mirrored, so that
# the pins of all four face the gap between the stacks, where the stream
# port's buffer logic sits, above the stream pins. The CMAC and register
# file take the middle, and the port logic the band along the pin edge.
set macro_pairs {
    {fakeram7_256x32 west 1 10.0}
    {fakeram7_128x64 east 2 12.0}
}

# Spare cells: the groups and mix of release 1.1, spread over the logic of
# this outline: five along the band under the memories, four in the middle
# between them, and one in each memory's gap, eleven groups against 1.1's
# ten, since the two gaps lie more than spare_reach from the middle's groups.
# Regions in um as x0 y0 x1 y1 and the groups across and up, outside the
# macros' halos, so that no cell of a region lies more than spare_reach from
# a group.
set spare_regions {
    {2.0 1.2 115.2 33.5 5 1}
    {29.8 33.5 67.8 79.9 2 2}
    {11.4 41.0 17.5 79.9 1 1}
    {88.6 41.0 96.5 79.9 1 1}
}

# Clock tree: a clock gate whose branch is deeper than those of the other
# gates on its net is fed from as many levels higher up. On this outline
# the CMAC's third-stage gate drives registers spread over 42 x 45 um and
# got one level more than the row gates beside it, 12 ps at the fast
# corner on the paths between them.
set cts_gate_balance 1
