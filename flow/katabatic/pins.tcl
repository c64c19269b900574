# Top pins by interface and by tile

source $::env(KATABATIC_FLOW)/geometry.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu $::floorplan::dbu

# Slots on every step-th track along one edge, where the filter, if any, accepts the track
proc edge_slots {layers axis from to {step 2} {filter ""}} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set slots {}
    foreach name $layers {
        set layer [[ord::get_db_tech] findLayer $name]
        set grid [$block findTrackGrid $layer]
        set tracks [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}]
        set k 0
        foreach track $tracks {
            set position [expr {$track / double($dbu)}]
            if {$position < $from || $position > $to} continue
            if {$filter ne "" && ![{*}$filter $position $name]} continue
            if {[incr k] % $step == 1 % $step} {
                lappend slots [list $position $name]
            }
        }
    }
    return [lsort -real -index 0 $slots]
}

# Names spread evenly over a list of slots; an empty name leaves its slot free
proc place_on_slots {names slots axis fixed inward} {
    set pin_length 0.2
    set count [llength $names]
    if {$count > [llength $slots]} {
        error "pins: $count pins on [llength $slots] slots"
    }
    set tech [ord::get_db_tech]
    set dbu [[ord::get_db_block] getDefUnits]
    for {set k 0} {$k < $count} {incr k} {
        set name [lindex $names $k]
        if {$name eq ""} continue
        lassign [lindex $slots [expr {int($k * [llength $slots] / $count)}]] position layer
        set width [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
        set depth [expr {$fixed + $inward * $pin_length / 2}]
        if {$axis eq "y"} {
            place_pin -pin_name $name -layer $layer -location [list $depth $position] -pin_size [list $pin_length $width]
        } else {
            place_pin -pin_name $name -layer $layer -location [list $position $depth] -pin_size [list $width $pin_length]
        }
    }
}

proc place_along {names layers axis fixed from to inward {step 2} {filter ""}} {
    set slots [edge_slots $layers $axis $from $to $step $filter]
    if {[llength $names] > [llength $slots]} {
        error "pins: [llength $names] pins on [llength $slots] slots between $from and $to"
    }
    place_on_slots $names $slots $axis $fixed $inward
}

# Link ports of each tile, by connectivity
set west_tiles {}
set east_tiles {}
foreach inst $::floorplan::tiles {
    set ports {}
    foreach iterm [$inst getITerms] {
        if {![regexp {^(pt|rt)_} [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        foreach bterm [$net getBTerms] {
            lappend ports [list [$bterm getName] $x $y]
        }
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach port $ports {
        set sum_x [expr {$sum_x + [lindex $port 1]}]
        set sum_y [expr {$sum_y + [lindex $port 2]}]
    }
    set centre_x [expr {$sum_x / [llength $ports]}]
    set centre_y [expr {$sum_y / [llength $ports]}]
    set slot [dict get $::floorplan::tile_slot [::floorplan::tile_index $inst]]
    # A west tile's ports run up the notch's west edge from its pin edge or above it, so the
    # lowest port takes the pin nearest the notch and each higher port one farther west: every
    # wire then turns down at its own pin, nested inside the ones above it. In the opposite
    # order (top run 29 and before) the highest ports took the pins nearest the notch, so their
    # wires came down near the tile's east edge and crossed the lower ones' on M6 above the pin
    # band: run 29's global route overflowed there, at u_tile[4]'s south-east corner, and its
    # detailed route kept 3 M6 shorts there. Trial run 30 in this order routed globally with no overflow
    # after 15 to 20 iterations at 10% of M6 and M7 kept back (230, 47 and 1 gcells over at
    # iterations 5, 10 and 15, none of them in that corner from the 15th).
    if {[string match west* $slot]} {
        lappend west_tiles [list $inst [lsort -real -decreasing -index 1 $ports] $centre_y]
    } else {
        lappend east_tiles [list $inst [lsort -real -index 1 $ports] $centre_x]
    }
}

# Each tile gets one run of slots along its notch edge, centred as near its link pins as the
# neighbouring runs allow, with up to half as many slots again as it has pins.
proc place_tile_links {tiles layers axis fixed from to inward {step 2} {filter ""}} {
    set slots [edge_slots $layers $axis $from $to $step $filter]
    set total 0
    foreach tile $tiles {
        incr total [llength [lindex $tile 1]]
    }
    if {$total > [llength $slots]} {
        error "pins: $total link pins on [llength $slots] slots between $from and $to um"
    }
    set stretch [expr {min(1.5, double([llength $slots]) / $total)}]

    set runs {}
    set previous 0
    foreach tile [lsort -real -index 2 $tiles] {
        lassign $tile inst ports target
        set length [expr {int([llength $ports] * $stretch)}]
        set centre 0
        while {$centre < [llength $slots] - 1 && [lindex $slots $centre 0] < $target} {
            incr centre
        }
        set start [expr {max($previous, $centre - $length / 2)}]
        lappend runs [list $inst $ports $start $length]
        set previous [expr {$start + $length}]
    }
    # Pull back from the far end
    set limit [llength $slots]
    for {set k [expr {[llength $runs] - 1}]} {$k >= 0} {incr k -1} {
        lassign [lindex $runs $k] inst ports start length
        set start [expr {min($start, $limit - $length)}]
        lset runs $k [list $inst $ports $start $length]
        set limit $start
    }
    if {$limit < 0} {
        error "pins: links need [expr {[llength $slots] - $limit}] slots of [llength $slots]"
    }

    foreach run $runs {
        lassign $run inst ports start length
        set names {}
        foreach port $ports {
            lappend names [lindex $port 0]
        }
        set run_slots [lrange $slots $start [expr {$start + $length - 1}]]
        place_on_slots $names $run_slots $axis $fixed $inward
        puts [format "%-10s %3d link pins on %4d slots from %.1f to %.1f um" [$inst getName] [llength $names] \
            $length [lindex $run_slots 0 0] [lindex $run_slots end 0]]
    }
}

# Tracks that run on into the west column. M4 is open only in the channels and the north
# margin, and M6 over a tile only between the tile's own straps, so a pin anywhere else would
# have to change layer in the 5 um beside the notch.
set ::tile_spans {}
set ::tile_straps {}
foreach inst $::floorplan::tiles {
    set box [$inst getBBox]
    if {[$box xMax] / double($dbu) < $::floorplan::notch_x - 20} continue
    lappend ::tile_spans [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        foreach shape [$iterm getGeometries] {
            lassign $shape layer rect
            if {[$layer getName] ne "M6"} continue
            lappend ::tile_straps [list [expr {[$rect yMin] / double($dbu)}] [expr {[$rect yMax] / double($dbu)}]]
        }
    }
}
proc open_track {position layer} {
    if {$layer eq "M4"} {
        foreach span $::tile_spans {
            if {$position > [lindex $span 0] - 0.5 && $position < [lindex $span 1] + 0.5} {
                return 0
            }
        }
        return 1
    }
    # Wide-metal spacing and half a wire from each strap
    foreach strap $::tile_straps {
        if {$position > [lindex $strap 0] - 0.088 && $position < [lindex $strap 1] + 0.088} {
            return 0
        }
    }
    return 1
}
if {[llength $::tile_straps] == 0} {
    error "pins: no M6 supply straps found on the tiles beside the notch"
}

# Notch edges
set clearance 2.0
place_tile_links $west_tiles {M4 M6} y $::floorplan::notch_x \
    [expr {$::floorplan::notch_y + $clearance}] [expr {$::floorplan::die_height - $clearance}] -1 1 open_track
# Along the notch's south edge, east 2 lies right under the edge, so each of its link pins
# gets the M5 track nearest to its own pin and a straight drop of 5 um. The links of east 0
# and east 1 cross east 2 on M7 and take runs of the M7 tracks.
set south_from [expr {$::floorplan::notch_x + $clearance}]
set south_to [expr {$::floorplan::die_width - $clearance}]
set ::south_taken {}
set crossing_tiles {}
foreach tile $east_tiles {
    lassign $tile inst ports
    set below [expr {$::floorplan::notch_y - [lindex $ports 0 2]}]
    if {$below > 10.0} {
        lappend crossing_tiles $tile
        continue
    }
    set tracks [edge_slots M5 x $south_from $south_to 1]
    set positions {}
    foreach track $tracks {
        lappend positions [lindex $track 0]
    }
    foreach port $ports {
        lassign $port name pin_x
        set index [lsearch -sorted -real -bisect $positions $pin_x]
        set best ""
        foreach candidate [list $index [expr {$index + 1}] [expr {$index - 1}] [expr {$index + 2}] [expr {$index - 2}]] {
            if {$candidate < 0 || $candidate >= [llength $positions]} continue
            if {[dict exists $::south_taken $candidate]} continue
            set distance [expr {abs([lindex $positions $candidate] - $pin_x)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $candidate
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "pins: no free M5 track within two of $name's tile pin at $pin_x um"
        }
        dict set ::south_taken $best 1
        place_on_slots [list $name] [list [lindex $tracks $best]] x $::floorplan::notch_y -1
    }
    puts [format "%-10s %3d link pins on the M5 tracks above its own pins" [$inst getName] [llength $ports]]
}
place_tile_links $crossing_tiles M7 x $::floorplan::notch_y $south_from $south_to -1 1

# Hub interfaces by name
set register {}
set control {}
set scan {}
set commit {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    switch -regexp -- $name {
        {^rp_} { lappend register $name }
        {^cm_} { lappend commit $name }
        {^scan_(in|out)\[} { lappend scan $name }
        {^(core_clk|reg_clk|scan_clk|core_rst_n|reg_rst_n|test_mode|scan_en)$} { lappend control $name }
    }
}
lassign [dict get $::floorplan::slots west0] hub_x hub_y

# West edge beside the hub, from the south: register port, clocks and resets, scan
set gap [lrepeat 8 ""]
place_along [concat [lsort -dictionary $register] $gap [lsort $control] $gap [lsort -dictionary $scan]] \
    {M4 M6} y 0.0 $hub_y [expr {$hub_y + $::floorplan::slot_height}] 1

# South edge under the hub
place_along [lsort -dictionary $commit] {M5 M7} x 0.0 $hub_x [expr {$hub_x + $::floorplan::slot_width}] 1

# Check and count by edge
set edges {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pin [lindex [$bterm getBPins] 0]
    if {$pin eq "" || [$pin getPlacementStatus] eq "NONE"} {
        error "pins: [$bterm getName] has no place"
    }
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {$x < 1} {
        set edge west
    } elseif {$y < 1} {
        set edge south
    } elseif {abs($x - $::floorplan::notch_x) < 1} {
        set edge notch_west
    } else {
        set edge notch_south
    }
    dict incr edges $edge
}
dict for {edge count} $edges {
    puts [format "%-12s %5d pins" $edge $count]
}
