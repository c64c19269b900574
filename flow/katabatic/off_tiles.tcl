# Cells that repair drops on a tile, moved to the channel side that serves their nets

# Repair puts each new buffer on its net's Steiner tree, which at the top mostly runs over the
# tiles. The legalizer then moves it to the nearest free site, whichever side of the tile that
# is. In top run 9 a repeater on rt_ready[1] went from over west 3 to the die's west margin,
# 110 um off a route from the notch edge to west 2's north channel, and that link missed setup
# by 92.6 ps at global route; 198 buffers then sat more than 20 um off their nets' shortest path.
# Here each cell that overlaps a tile (with its halo) goes to the tile side that puts it nearest
# to its nets' other pins, before the legalizer runs: just outside the halo, level with where
# repair put it.

namespace eval ::katabatic {}

proc ::katabatic::net_box {net skip} {
  set box {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $skip} continue
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} continue
    lappend box [list $x $y]
  }
  foreach bterm [$net getBTerms] {
    set b [$bterm getBBox]
    lappend box [list [expr {([$b xMin] + [$b xMax]) / 2}] [expr {([$b yMin] + [$b yMax]) / 2}]]
  }
  if {$box eq {}} {
    return {}
  }
  set xs [lsort -integer [lmap p $box {lindex $p 0}]]
  set ys [lsort -integer [lmap p $box {lindex $p 1}]]
  return [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
}

proc ::katabatic::relocate_off_tiles {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set halo [expr {round(1.08 * $dbu)}]
  set gap [expr {round(0.27 * $dbu)}]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set notch_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set notch_y [expr {([$die yMin] + [$die yMax]) / 2}]

  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set b [$inst getBBox]
      lappend tiles [list [expr {[$b xMin] - $halo}] [expr {[$b yMin] - $halo}] \
        [expr {[$b xMax] + $halo}] [expr {[$b yMax] + $halo}]]
    }
  }
  if {[llength $tiles] != 8} {
    error "off_tiles: expected 8 tiles, found [llength $tiles]"
  }

  set moved 0
  set total 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed]} continue
    set b [$inst getBBox]
    set over ""
    foreach t $tiles {
      lassign $t x0 y0 x1 y1
      if {[$b xMax] > $x0 && [$b xMin] < $x1 && [$b yMax] > $y0 && [$b yMin] < $y1} {
        set over $t
        break
      }
    }
    if {$over eq ""} continue
    lassign $over x0 y0 x1 y1
    set w [$master getWidth]
    set h [$master getHeight]
    lassign [$inst getLocation] x y

    # The other pins of every net the cell touches
    set boxes {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set box [::katabatic::net_box $net $inst]
      if {$box ne {}} {
        lappend boxes $box
      }
    }

    set candidates [list \
      [list $x [expr {$y1 + $gap}]] \
      [list $x [expr {$y0 - $gap - $h}]] \
      [list [expr {$x0 - $gap - $w}] $y] \
      [list [expr {$x1 + $gap}] $y]]
    set best ""
    foreach c $candidates {
      lassign $c cx cy
      # inside the die's rows, and not in the notch
      if {$cx < [$core xMin] || $cx + $w > [$core xMax] || $cy < [$core yMin] || $cy + $h > [$core yMax]} continue
      if {$cx + $w > $notch_x && $cy + $h > $notch_y} continue
      set cost 0
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        set px [expr {$cx + $w / 2}]
        set py [expr {$cy + $h / 2}]
        set cost [expr {$cost + max(0, $bx0 - $px, $px - $bx1) + max(0, $by0 - $py, $py - $by1)}]
      }
      if {$best eq "" || $cost < $best_cost} {
        set best $c
        set best_cost $cost
      }
    }
    if {$best eq ""} {
      error "off_tiles: no free side for [$inst getName] over a tile"
    }
    lassign $best bx by
    $inst setLocation $bx $by
    incr moved
    set total [expr {$total + (abs($bx - $x) + abs($by - $y)) / double($dbu)}]
  }
  puts [format "Off tiles: %d cells moved off the tiles to their nets' side, %.1f um on average" \
    $moved [expr {$moved ? $total / $moved : 0.0}]]
}

# Every legalization in the stage that sources this file runs the move first.
if {[info commands ::katabatic::flow_detailed_placement] eq ""} {
  rename ::detailed_placement ::katabatic::flow_detailed_placement
  proc ::detailed_placement {args} {
    ::katabatic::relocate_off_tiles
    ::katabatic::flow_detailed_placement {*}$args
  }
}
