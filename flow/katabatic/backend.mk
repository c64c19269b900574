# katabatic top: clock tree, routing and finishing

# Clock tree
# LVT buffers on the M5 wire model, and the port budgets read again after the tree
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
# Every legalization in the stage first moves cells off the tiles to their nets' side.
export PRE_CTS_TCL = $(KATABATIC_FLOW)/off_tiles.tcl
export POST_CTS_TCL = $(KATABATIC_FLOW)/clock.tcl
export KATABATIC_MODE_SDC = $(KATABATIC_ROOT)/constraints/katabatic_func.sdc
# The tiles' clock pins are balanced to the hub's register tree on placement estimates, which read
# that tree 23.5 ps slower at SS than its extraction (top run 22), so that the routed tile registers
# sat 29 ps after the hub's. The clock stage aims the tile registers this much ahead of the hub's
# estimated mean (balance.tcl, balance_tiles): the tiles' pins take fewer delay buffers and the hub's
# own tree is left as built. Top run 23's second trial, routed at 23.5 ps, read the tile registers
# 11.6 ps ahead of the hub at SS and 2.5 ps after it at FF, with setup +4.3 ps and hold -8.0 ps
# before any ECO (run 21: -25.5 and -18.1 ps). Set here, not on make's command line, so that the
# clock stage's inputs change with it.
export KATABATIC_HUB_CALIB_PS = 23.5

# Timing repair
# Hold is repaired to 15 ps at the fast corner. Top run 14 (clock wires modelled on M7) met
# hold inside the hub with it but missed by up to 10.1 ps at FF (12.3 ps in shift) on 170
# port-to-tile paths that the estimate had read at 15 ps or more. Run 15 repaired to 30 ps and
# was stopped at detailed route: the tree's hold repair found 2,884 endpoints inside the margin
# (1,296 at 15 ps), and at global route hold cells went onto port nets ahead of port buffers
# that sit 60 um or more from their ports, where an HB4xp67 then drove 38.8 fF at 0.92 ns, and
# setup read -297.9 ps (runs/top_14_clock_model.rst). A larger margin needs those port nets
# kept free of hold cells first.
export HOLD_SLACK_MARGIN = 15

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(KATABATIC_FLOW)/global_route.tcl

# GDS
# The tiles are merged from the tile's own routed layout.
export ADDITIONAL_GDS = $(KATABATIC_ROOT)/build/rate_tile/results/asap7/rate_tile/base/6_final.gds
