# Hub fence and the east links' port buffers, then the hub chains once the flops have places, then the clock ports

source $::env(KATABATIC_FLOW)/hub_region.tcl
source $::env(KATABATIC_FLOW)/link_buffers.tcl
source $::env(KATABATIC_FLOW)/scan.tcl

hub_scan_stitch $::env(HUB_SCAN_CHAINS) $::env(SCAN_BAND_HEIGHT) $::env(KATABATIC_VIEWS)/rate_tile_scan_chains.txt \
  $::env(TILE_SCAN_CHAINS) $::env(RESULTS_DIR)/scan_chains.txt $::env(SCAN_BUFFER_CELL)

# The chains find each flop's domain by tracing its clock back to a port, so the port buffers
# come after them.
source $::env(KATABATIC_FLOW)/clock_ports.tcl

# cells added since the grid was built
global_connect
