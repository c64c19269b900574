# Layer adjustments for the top, and the legalization after each repair

# The platform keeps 25% of every layer back for pin access among standard cells. Over the
# tiles only M6 and M7 are open, and they carry long link wires that have no pins beneath
# them. Top run 29 ended the router's iterations with one gcell of M6 one track over at
# u_tile[4]'s south-east corner with 10% kept back, and routed globally only with nothing kept
# back on M6 (M7 5%); its detailed route then kept 3 M6 shorts in that corner, where the order
# of the west tiles' ports crossed their wires (mended in pins.tcl). Trial run 30, in the
# nested order with 10% on M6 and M7, reached no overflow after 15 to 20 iterations, but the
# incremental route inside the slew repair that follows (post_grt_repair.tcl) then stayed in
# the router's maze search for over 20 minutes on one repair, twice, with the layers at
# capacity (runs/top_29_reset.rst). M6 keeps nothing back and M7 5%, the setting at which
# run 29's repairs and their incremental routes finished in 9 minutes.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.05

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

# Sign-off of top run 16 read 103 pins over their slew limit at SS, all but two of them tile data
# inputs, and every one driven by a single buffer 58 to 97 um away: 52 BUFx3, 32 BUFx4f, 11 BUFx2
# and 6 BUFx6f, most of them the wire buffers of the placement-stage repair in the channel north
# of the tile, which the estimate after the repairs at global route had read inside the margin
# (58 pins at u_tile[5] behind BUFx3 cells 68 um from their pins read about 105 ps against 80).
# Those drivers are sized up in place, which moves no cell off its channel: a buffer that drives
# a tile input over 50 um or more becomes a BUFx12f, over 30 um a BUFx6f, in its own threshold
# voltage. Hold cells keep their size. This comes before global route, so that the flow's
# repairs that follow (hold among them) see the new sizes.
proc ::katabatic_upsize_tile_drivers {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set nets [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rate_tile"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} {
        dict set nets [$net getName] $net
      }
    }
  }
  set sized [dict create BUFx6f 0 BUFx12f 0]
  dict for {name net} $nets {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    if {![regexp {^BUFx(2|3|4|4f|5f|6f)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> size vt]} {
      continue
    }
    lassign [$driver getAvgXY] ok x0 y0
    set reach 0.0
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} {
        continue
      }
      lassign [$iterm getAvgXY] ok x y
      set reach [expr {max($reach, (abs($x - $x0) + abs($y - $y0)) / double($dbu))}]
    }
    if {$reach >= 50} {
      set target BUFx12f
    } elseif {$reach >= 30 && $size ne "6f"} {
      set target BUFx6f
    } else {
      continue
    }
    if {[catch {replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */${target}_ASAP7_75t_$vt] 0]} message]} {
      error "post-route repair: [$inst getName] not sized up: $message"
    }
    dict incr sized $target
  }
  puts "post-route repair: drivers of [dict size $nets] tile input nets sized up:\
    [dict get $sized BUFx6f] to BUFx6f, [dict get $sized BUFx12f] to BUFx12f"
}
::katabatic_upsize_tile_drivers
