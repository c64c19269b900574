# katabatic top: ORFS design configuration

export DESIGN_NAME     = katabatic
export DESIGN_NICKNAME = katabatic
export PLATFORM        = asap7

KATABATIC_ROOT  := $(abspath $(dir $(DESIGN_CONFIG))/../..)
KATABATIC_FLOW  := $(KATABATIC_ROOT)/flow/katabatic
KATABATIC_VIEWS ?= $(KATABATIC_ROOT)/build/katabatic/views
export KATABATIC_ROOT KATABATIC_FLOW KATABATIC_VIEWS

# Synthesis
# The tile is hardened on its own, so its RTL is read for the port list only.
export VERILOG_FILES    = $(KATABATIC_ROOT)/rtl/katabatic_pkg.sv \
                          $(KATABATIC_ROOT)/rtl/cost_table_pkg.sv \
                          $(filter-out %_pkg.sv,$(sort $(wildcard $(KATABATIC_ROOT)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = rate_tile
export SYNTH_CANONICALIZE_TCL = $(KATABATIC_FLOW)/synth_blackbox.tcl
export SDC_FILE         = $(KATABATIC_ROOT)/constraints/katabatic_func.sdc
export CORNER           = WC
export ASAP7_USE_VT     = LVT RVT SLVT
export ADDER_MAP_FILE   =
export SYNTH_ARGS       = -noabc

# Timing corners, with the tile's own views beside the kit's
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(KATABATIC_VIEWS)/rate_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(KATABATIC_VIEWS)/rate_tile_fast.lib
export ADDITIONAL_LEFS += $(KATABATIC_VIEWS)/rate_tile.lef
export LAYER_PARASITICS_FILE = $(KATABATIC_FLOW)/parasitics.tcl

# Floorplan
export PRE_FLOORPLAN_TCL   = $(KATABATIC_FLOW)/outline.tcl
export FOOTPRINT_TCL       = $(KATABATIC_FLOW)/notch.tcl
export MACRO_PLACEMENT_TCL = $(KATABATIC_FLOW)/tiles.tcl
export POST_MACRO_PLACE_TCL = $(KATABATIC_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL  = $(KATABATIC_FLOW)/scan_swap.tcl
export SCAN_ENABLE_PORT    = scan_en
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08

# Power grid
export PDN_TCL      = $(KATABATIC_FLOW)/pdn.tcl
export POST_PDN_TCL = $(KATABATIC_FLOW)/pdn_post.tcl

# Placement
# Timing-driven global placement buffers the hub's nets where the tiles' pins pull them, and
# those buffers stay up the west column once the hub fence (hub_region.tcl) moves the hub's
# cells back into the slot. Repair after the fence buffers what the hub really needs.
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 0
export PRE_RESIZE_TCL = $(KATABATIC_FLOW)/resize.tcl
# Cells that repair drops on a tile go to the side that serves their nets, not the nearest one.
export PRE_DETAIL_PLACE_TCL = $(KATABATIC_FLOW)/off_tiles.tcl

# Scan stitching at the end of global placement, by clock port: core flops on chains 32 and
# 33, register flops on chain 34. Chains 0 to 31 are the tiles' own.
export POST_GLOBAL_PLACE_TCL = $(KATABATIC_FLOW)/scan_stitch.tcl
export HUB_SCAN_CHAINS  = core_clk {32 33} reg_clk {34}
export TILE_SCAN_CHAINS = 4
export SCAN_BAND_HEIGHT = 2.7
export SCAN_BUFFER_CELL = BUFx2_ASAP7_75t_L

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Clock tree onwards
# These settings live in their own file, so that only the stages that read them are redone
# when they change.
include $(KATABATIC_FLOW)/backend.mk
