# nokomis_fbp repair target of the flow, added to the constraints that the
# flow reads and never to those that sign-off reads
#
# Repair holds transitions to 1.0 ns, well inside the library's 2.5 ns limit
# that sign-off holds them to, so that it buffers the long wires across the
# spine. Without it the drain multiplexer's gates drove the 570 um between
# the north and south drain pins at transitions of 1.3 to 1.9 ns and the
# partitions' drain_valid pins drove 340 fF, and the drain paths missed setup
# by 0.44 ns at sign-off.
set_max_transition 1.0 [current_design]
