# ECO edits: the track band along the notch's west edge, and the nets with router markers there

# The band goes in where the floorplan did not yet have it, and every net that the router left
# with a marker within a micron of the notch is routed again. The markers are read from the
# router's report of the run (5_route_drc.rpt).
#
# Known weakness: on a database routed without the band, other nets' wires already lie on the
# tracks that it blocks, and only the marker nets are routed again. On top run 9 the router's
# first ECO pass then read 239 markers, and the repair passes over the whole top were stopped
# after 40 minutes. Those nets' wires would have to be found by their shapes in the band, which
# the Tcl interface of the database does not iterate. The file serves a database whose floorplan
# has the band already. It ran on top run 9's routed database at commit 603a18c, where it is
# flow/katabatic/eco_notch.tcl and the ECO stage's default edit file; it sources that commit's
# flow/katabatic/notch_band.tcl.

source $::env(KATABATIC_FLOW)/notch_band.tcl
source $::env(KATABATIC_FLOW)/geometry.tcl
::katabatic::notch_band

set report $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $report]} {
  error "eco_notch: no router report $report"
}
set stream [open $report]
set text [read $stream]
close $stream

set notch_x $::floorplan::notch_x
set notch_y $::floorplan::notch_y
set markers 0
set near 0
set sources ""
set ::eco_reroute {}
foreach line [split $text \n] {
  if {[regexp {^violation type:} $line]} {
    set sources ""
  } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
  } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
    incr markers
    set by_west [expr {abs($x1 - $notch_x) < 1.0 && $y1 > $notch_y - 1.0}]
    set by_south [expr {abs($y1 - $notch_y) < 1.0 && $x1 > $notch_x - 1.0}]
    if {!$by_west && !$by_south} continue
    incr near
    foreach {- net} [regexp -all -inline {net:(\S+)} $sources] {
      if {$net ni $::eco_reroute} {
        lappend ::eco_reroute $net
      }
    }
  }
}
if {[regexp -all {violation type} $text] != $markers} {
  error "eco_notch: read $markers markers of [regexp -all {violation type} $text] in $report"
}
puts "eco_notch: $markers router markers, $near by the notch, nets routed again: $::eco_reroute"
