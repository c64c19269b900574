# Layer adjustments for the top, and the legalization after each repair

# The platform keeps 25% of every layer back for pin access among standard cells. Over the
# tiles only M6 and M7 are open, and they carry long link wires that have no pins beneath
# them, so those two layers keep 10% back.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10

# The stage fails on any overflow left after the router's iterations, of which the flow's
# default gives 30. In top run 8 the strip between east 2 and the notch kept 31 overflows, and
# no allowance let the flow's incremental routes finish (GRT-0232, EST-0005, GRT-0116); the
# strip is cleared in placement instead (link_buffers.tcl, and delay cells for hold in
# clock.tcl). Run 9 routed with none after 13 iterations, and run 10 still had one gcell of M3
# one track over at the notch's south-west corner after 15 (174, 33 and 2 at iterations 5, 10
# and 15), so the iterations are no longer cut short here.

# Buffers that repair puts over a tile go to the tile side that serves their nets before
# each legalization of the stage.
source $::env(KATABATIC_FLOW)/off_tiles.tcl
