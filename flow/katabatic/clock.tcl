# After the tree: port budgets against the built clock, the tiles' balance, and repair

# The SDC counts port delays from the hub registers' mean clock arrival, which exists only
# once the tree is built, so it is read again here before any repair.
set ::clock_tree_built 1
source $::env(KATABATIC_MODE_SDC)
source $::env(KATABATIC_FLOW)/balance.tcl

estimate_parasitics -placement
report_balance
drive_tile_clocks BUFx6f_ASAP7_75t_L
report_balance
# The hub's gated trees to its ungated registers, so that the port budgets' reference, the hub
# register nearest the mean, lies at the mean (balance.tcl, balance_gated_trees)
balance_gated_trees core_clk BUFx2_ASAP7_75t_L 10 6
report_balance
# KATABATIC_HUB_CALIB_PS (backend.mk) aims the tile registers that much ahead of the hub's
# estimated mean; empty, at it.
set hub_calib [expr {[env_var_exists_and_non_empty KATABATIC_HUB_CALIB_PS] ? $::env(KATABATIC_HUB_CALIB_PS) : 0.0}]
balance_tiles BUFx2_ASAP7_75t_L 10 4 $hub_calib
report_balance
balance_register_tree u_clk_rst.u_reg_clock_mux.u_mux BUFx2_ASAP7_75t_L 10 48

# Setup first with the flow's cells. Hold then may also take the kit's delay cells (HB*xp67),
# which the platform bars with every *xp* cell: east 2's links run 5 um from the notch edge to
# their pins, and with BUFx2 alone (13 ps at FF) they took 1,086 hold buffers in the strip between
# east 2 and the notch (top run 8), where global routing then stayed congested. HB4xp67_R gives
# 34 ps at FF for 0.10 um2, so one delay cell takes the place of two or three buffers.
repair_timing_helper -setup
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing_helper -hold
set_dont_use $delay_cells
# An endpoint whose setup slack can't take a delay cell (67 ps at SS) takes buffers instead:
# top run 9 left hold at -35 ps here with delay cells alone.
repair_timing_helper -hold
detailed_placement
global_connect
check_placement -verbose
check_tile_drives 10

# slack after repair, which the stage's own report predates
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_balance
