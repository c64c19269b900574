# Port buffers of the links that cross east 2, moved to the channel at their own tile

# The links of east 0 and east 1 enter on the notch's south edge and run down over east 2 on
# M7 to pins on their tiles' north edges. Global placement leaves each port buffer anywhere
# along that run, since a buffer between two fixed ends costs the same wire wherever it sits,
# and most of east 0's buffers (375) landed in the 5 um strip between east 2 and the notch,
# each followed there by a BUFx12f repeater (99) for the 130 um run. With east 2's own port
# and hold buffers the strip held 2,304 cells, and global routing stayed at 31 overflows in it
# (top run 8). Here each such buffer goes to the channel above the tile pin it serves, where it
# drives a few microns to the pin; the M7 run is driven from outside the port, and the strip
# keeps only east 2's own buffers. Outputs are treated alike: the buffer sits by the tile's
# output pin and drives the run to the port.

source $::env(KATABATIC_FLOW)/geometry.tcl

set block [ord::get_db_block]
set dbu $::floorplan::dbu
set row [::floorplan::microns $::floorplan::row_height]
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
array set moves {}
set examined 0
set longest 0
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if {abs([$box yMax] - $notch_y) > 1 || [$box xMin] < $notch_x} continue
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
  if {$pin eq ""} continue
  set tile [$pin getInst]
  # Only tiles that lie across another tile from the edge: east 2 itself is under it.
  if {$notch_y - [[$tile getBBox] yMax] < $slot_height} continue
  lassign [$pin getAvgXY] ok px py
  if {!$ok} {
    error "link buffers: no location for [[$tile getName]]/[[$pin getMTerm] getName]"
  }
  lappend moves([$tile getName]) [list $px $buffer [expr {[[$tile getBBox] yMax]}]]
}

set moved 0
foreach tile [lsort [array names moves]] {
  # Spread over the lowest rows of the channel above the tile, in the order of the pins
  set k 0
  set sum 0.0
  foreach entry [lsort -integer -index 0 $moves($tile)] {
    lassign $entry px buffer top
    set master [$buffer getMaster]
    set x [expr {$px - [$master getWidth] / 2}]
    set y [expr {$top + $row * (1 + $k % $rows_used)}]
    lassign [$buffer getLocation] x0 y0
    set distance [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}]
    set sum [expr {$sum + $distance}]
    set longest [expr {max($longest, $distance)}]
    $buffer setLocation $x $y
    incr k
  }
  incr moved $k
  puts [format "Link buffers of %s: %d moved to the channel above it, %.1f um on average" \
    $tile $k [expr {$sum / $k}]]
}
if {$examined == 0} {
  error "link buffers: no buffered port found on the notch's south edge"
}
puts [format "Link buffers: %d of %d buffered south-edge ports moved, longest move %.1f um" \
  $moved $examined $longest]
