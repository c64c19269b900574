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
# Hold is repaired to 15 ps at the fast corner, to cover the step to extracted parasitics
# and the change of the tile's views from its tree-built database to its routed one.
export HOLD_SLACK_MARGIN = 15

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(KATABATIC_FLOW)/global_route.tcl

# GDS
# The tiles are merged from the tile's own routed layout.
export ADDITIONAL_GDS = $(KATABATIC_ROOT)/build/rate_tile/results/asap7/rate_tile/base/6_final.gds
