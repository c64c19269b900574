# Slew and capacitance repaired again after the flow's timing repair at global route

# The flow repairs slew and capacitance at global route (repair_design) before it repairs
# timing, and the hold buffers of that timing repair then sit at the far ends of long link
# wires, each driven from a port buffer or a BUFx2 of its own. In top run 12 the global-route
# estimate after the stage read 20 slew misses that no repair followed, the worst on hold
# buffers' inputs (0.45 ns against 0.32) and on tile pins that a hold buffer drives across a
# channel (0.21 ns against 0.08). Sign-off reads more slew on the extracted layout than the
# estimate does (top run 10: 180 pins at SS), so the pass here keeps a margin of 20% below each
# limit. Its buffers are legalized off the tiles (off_tiles.tcl wraps detailed_placement) and
# routed by the incremental global route.
#
# On run 12's database after the tree, the pass found 297 pins inside the margin, added 257
# buffers on 241 nets and resized 64 cells, with no overflow after. The estimate then read 7
# tile pins up to 10.8 ps over their 80 ps limit and none over 0.32 ns; setup stayed at
# -19.4 ps and hold at +15.0 ps.

global_route -start_incremental
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 10 -verbose

detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_repair.rpt
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min

# Top run 14 added a second pass on the nets into tile data inputs, at a 40% margin with the
# other nets held by dont_touch. It put 590 buffers on 589 nets, most of them over the tiles, and
# the legalization then moved 738 cells off the tiles by 42.9 um on average (off_tiles.tcl): the
# estimate read setup at -32.6 ps (from -7.4 ps) and 24 tile pins over 80 ps, and sign-off read
# 205 pins over their limit at SS, against 110 in run 13 without that pass. A trial that
# repaired again after the legalization ended as badly (492 cells moved by 50.3 um, setup
# -32.8 ps). The pass was dropped; the buffers that repair drops over a tile need a placement of
# their own before a tighter slew target can help.

# The flow writes route.guide before this hook, so the guides are written again to match the
# database (top run 13's route.guide lacked the new buffers' nets, and the congestion map
# refused it).
write_guides $::env(RESULTS_DIR)/route.guide
