# Port buffers of the links that cross east 2, moved to the channel right under east 2

# Each input on the notch edges is driven from outside by a BUFx4, and each output loads 5 fF, so
# the wire between a port and its buffer is driven by that BUFx4 or loads the buffer with the
# whole run. Global placement leaves a port buffer anywhere between its two fixed ends, since it
# costs the same wire wherever it sits on the way.
#
# Top run 8: most of east 0's port buffers (375) landed in the 5 um strip between east 2 and the
# notch's south edge, each with a BUFx12f repeater (99), and with east 2's own port and hold
# buffers the strip held 2,304 cells; global routing kept 31 overflows there.
# Top run 10 moved the port buffers of east 0 and east 1 beside their tile pins. The strip routed,
# but the BUFx4 outside then drove east 0's links 130 to 175 um down to the channel above east 0:
# 56 port buffer inputs read 0.40 to 0.53 ns of slew at SS against 0.32.
# Top run 11 put the buffers of the links across east 2 in the channel right under east 2, and
# also pulled every other notch port buffer (1,340) to 50 um of its port. That crowded the
# channel along the notch's west edge, and global routing did not converge there.
#
# Here only the buffers of links that cross east 2 move: to the channel right under east 2, 62 to
# 70 um from their ports, which east 1's buffers already used in run 10 without a slew miss;
# repair then drives on to east 0. The other notch port buffers stay where global placement put
# them. The 23 of those that read a slew miss in run 10 (60 to 110 um from their ports) are left
# to the repair on the routed database (eco.tcl).

source $::env(KATABATIC_FLOW)/geometry.tcl

set block [ord::get_db_block]
set dbu $::floorplan::dbu
set row [::floorplan::microns $::floorplan::row_height]
set halo [::floorplan::microns 1.08]
set rows_used 8

# The other end of a port buffer: the tile pin on its far net, if there is exactly one
proc link_buffer_tile_pin {inst port_net} {
  set far ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] eq [$port_net getName]} continue
    set far $net
  }
  if {$far eq ""} {
    return ""
  }
  set pins {}
  foreach iterm [$far getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend pins $iterm
    }
  }
  if {[llength $pins] != 1 || [llength [$far getITerms]] != 2} {
    return ""
  }
  return [lindex $pins 0]
}

set notch_y [::floorplan::microns $::floorplan::notch_y]
set notch_x [::floorplan::microns $::floorplan::notch_x]
set slot_height [::floorplan::microns $::floorplan::slot_height]

# East 2: the tile right under the notch's south edge
set east2 ""
foreach inst $::floorplan::tiles {
  if {[dict get $::floorplan::tile_slot [::floorplan::tile_index $inst]] eq "east2"} {
    set east2 $inst
  }
}
if {$east2 eq ""} {
  error "link buffers: no tile in slot east2"
}
set under_east2 [expr {[[$east2 getBBox] yMin] - $halo}]

set crossing {}
set examined 0
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  set on_south [expr {abs([$box yMax] - $notch_y) <= 1 && [$box xMin] >= $notch_x}]
  set on_west [expr {abs([$box xMax] - $notch_x) <= 1 && [$box yMin] >= $notch_y}]
  if {!$on_south && !$on_west} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set buffers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    lappend buffers $inst
  }
  if {[llength $buffers] != 1 || [llength [$net getITerms]] != 1} continue
  set buffer [lindex $buffers 0]
  if {![string match BUF* [[$buffer getMaster] getName]]} continue
  incr examined
  set pin [link_buffer_tile_pin $buffer $net]
  if {$on_south && $pin ne "" && $notch_y - [[[$pin getInst] getBBox] yMax] >= $slot_height} {
    lassign [$pin getAvgXY] ok px py
    if {!$ok} {
      error "link buffers: no location for [[[$pin getInst] getName]]/[[$pin getMTerm] getName]"
    }
    lappend crossing [list $px $buffer]
  }
}

# Links across east 2: spread over the top rows of the channel under it, in the order of the pins
set k 0
set sum 0.0
foreach entry [lsort -integer -index 0 $crossing] {
  lassign $entry px buffer
  set master [$buffer getMaster]
  set x [expr {$px - [$master getWidth] / 2}]
  set y [expr {$under_east2 - [$master getHeight] - $row * ($k % $rows_used)}]
  lassign [$buffer getLocation] x0 y0
  set sum [expr {$sum + (abs($x - $x0) + abs($y - $y0)) / double($dbu)}]
  $buffer setLocation $x $y
  incr k
}
if {$examined == 0} {
  error "link buffers: no buffered port found on the notch's edges"
}
if {$k == 0} {
  error "link buffers: no buffered link across east 2 found"
}
puts [format "Link buffers: %d buffered notch ports; %d links across east 2 moved under it (%.1f um on average), the others left in place" \
  $examined $k [expr {$sum / $k}]]
