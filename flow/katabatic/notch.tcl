# Keep the notch empty: no cell, wire or strap of ours

source $::env(KATABATIC_FLOW)/geometry.tcl

set block [ord::get_db_block]
set x1 [::floorplan::microns $::floorplan::notch_x]
set y1 [::floorplan::microns $::floorplan::notch_y]
set x2 [::floorplan::microns $::floorplan::die_width]
set y2 [::floorplan::microns $::floorplan::die_height]

# Rows already stop at the L, so the notch needs no placement blockage. Global placement
# would also count one into the hub region's fixed area (the notch's 22,755 um2 against the
# region's 5,883), whatever the overlap, and the region's target density then goes negative.
# The obstructions keep out any step that works over the die's bounding box instead, such
# as routing grids and strap generation.
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
    }
}

# One pitch of the vertical layers' tracks along the west edge (notch_band.tcl)
source $::env(KATABATIC_FLOW)/notch_band.tcl
::katabatic::notch_band
