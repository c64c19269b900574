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

# The estimate also reads low at the tiles' data inputs. In top run 13, after this pass, it read
# 7 tile pins over their 80 ps limit (worst 90.8 ps), where sign-off's extraction read 102 at SS,
# in the channels, where the link wires run side by side and their coupling is above the
# platform's averaged layer capacitance. A second pass repairs only the nets into tile data
# inputs, with a margin of 40% (48 ps at those pins). OpenSTA sets no max transition on a pin,
# so the other nets are held by dont_touch for that pass and let go after it.
set tile_nets [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "rate_tile"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} {
      dict set tile_nets [$net getName] 1
    }
  }
}
set held {}
foreach net [[ord::get_db_block] getNets] {
  if {![dict exists $tile_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
puts "post-route repair: second pass on [dict size $tile_nets] nets into tile data inputs, [llength $held] nets held"
repair_design -slew_margin 40 -cap_margin 10 -verbose
foreach net $held {
  $net setDoNotTouch 0
}

detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_repair.rpt
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min

# The flow writes route.guide before this hook, so the guides are written again to match the
# database (top run 13's route.guide lacked the new buffers' nets, and the congestion map
# refused it).
write_guides $::env(RESULTS_DIR)/route.guide
