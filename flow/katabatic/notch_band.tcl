# Track band along the notch's west edge on M3 and M5

# The notch is blocked on every routing layer from its edge. A via from the last M3 track
# before the west edge, 27 nm from it, has an M2 enclosure that ends 13 nm from the edge, where
# M2 needs 18 nm, and the detailed router kept four such markers through its 64 iterations
# (top runs 5 and 9). The vertical layers therefore give up one pitch of tracks along that edge:
# the nearest track left then lands its via pads a pitch further from the notch. The horizontal
# layers keep their tracks, so the link pins on M4 and M6 at the edge are reached as before.

namespace eval ::katabatic {}

proc ::katabatic::notch_band {} {
  source $::env(KATABATIC_FLOW)/geometry.tcl
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set x1 [::floorplan::microns $::floorplan::notch_x]
  set y0 [::floorplan::microns $::floorplan::notch_y]
  set y1 [::floorplan::microns $::floorplan::die_height]
  set bands {}
  foreach name {M3 M5} {
    set layer [$tech findLayer $name]
    set pitch [$layer getPitch]
    set box [list [expr {$x1 - $pitch}] $y0 $x1 $y1]
    # A database that has the band already keeps it as it is.
    set present 0
    foreach obstruction [$block getObstructions] {
      set b [$obstruction getBBox]
      if {[$b getTechLayer] eq $layer && [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]] eq $box} {
        set present 1
      }
    }
    if {!$present} {
      odb::dbObstruction_create $block $layer {*}$box
    }
    lappend bands "$name [expr {$pitch / double([$block getDefUnits])}] um"
  }
  puts "Notch band along the west edge: [join $bands {, }]"
}
