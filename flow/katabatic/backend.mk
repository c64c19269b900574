# katabatic top: clock tree, routing and finishing

# Clock tree
# LVT buffers on the M5 wire model, and the port budgets read again after the tree
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
# Every legalization in the stage first moves cells off the tiles to their nets' side.
export PRE_CTS_TCL = $(KATABATIC_FLOW)/off_tiles.tcl
export POST_CTS_TCL = $(KATABATIC_FLOW)/clock.tcl
export KATABATIC_MODE_SDC = $(KATABATIC_ROOT)/constraints/katabatic_func.sdc

# Timing repair
# Hold is repaired to 30 ps at the fast corner, to cover the step from the global-route
# estimate to extracted parasitics. With 15 ps, top run 14 (clock wires modelled on M7) met
# hold inside the hub but missed it by up to 10.1 ps at FF (12.3 ps in shift) on 170 port-to-tile
# paths, which the estimate had read at 15 ps or more: the clock arrivals at the tile pins and
# at the register that the port budgets count from move by about 25 ps from the estimate to
# extraction. Run 12 (M5 model) missed by 11.0 ps inside the hub for the same reason.
export HOLD_SLACK_MARGIN = 30

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(KATABATIC_FLOW)/global_route.tcl

# GDS
# The tiles are merged from the tile's own routed layout.
export ADDITIONAL_GDS = $(KATABATIC_ROOT)/build/rate_tile/results/asap7/rate_tile/base/6_final.gds
