# ECO rule: a clock buffer halfway along each long wire to a register's or clock gate's clock pin
#
# The tree builder can hang a sink that placement put far from its cluster directly on a trunk
# net. On top run 31 it left u_stale_count.events_q[6], placed at the hub slot's east edge, on
# clknet_2_1_0_core_clock_regs, 91 um from that net's driver, and sign-off read 82.6 ps of clock
# slew at TT at its pin against the 60 ps limit (the only one of 547 clock pins over). Every
# clock pin of a cell that is not a buffer, inverter, delay cell or hardened block, and that lies
# over ECO_CLOCK_REACH um (60 by default, pin to pin, Manhattan) from its clock net's driver,
# moves to a new net driven by a BUFx8 placed halfway between the two, on the clock net; the
# legalization that follows finds the buffer its site. Buffer inputs on long clock wires are the
# tree builder's own, and are left as they are.
proc eco_clock_sink_buffers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {[env_var_exists_and_non_empty ECO_CLOCK_REACH] ? $::env(ECO_CLOCK_REACH) : 60}]
  set master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
  if {$master eq "NULL"} {
    error "eco: no BUFx8_ASAP7_75t_L for the clock sink buffers"
  }
  set far {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] ok dx dy
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} continue
      set cell [[$iterm getInst] getMaster]
      if {[$cell isBlock] || [regexp {^(BUF|INV|CKINV|HB)} [$cell getName]]} continue
      lassign [$iterm getAvgXY] ok x y
      set distance [expr {(abs($x - $dx) + abs($y - $dy)) / double($dbu)}]
      if {$distance > $reach} {
        lappend far [list $net $iterm $dx $dy $x $y $distance]
      }
    }
  }
  foreach sink $far {
    lassign $sink net iterm dx dy x y distance
    set name [free_name eco_clock_sink]
    set inst [odb::dbInst_create $block $master $name]
    set out [odb::dbNet_create $block ${name}_out]
    $out setSigType CLOCK
    $iterm disconnect
    $iterm connect $out
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out
    $inst setOrient R0
    $inst setLocation [expr {($dx + $x) / 2}] [expr {($dy + $y) / 2}]
    $inst setPlacementStatus PLACED
    puts "eco: clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [format %.1f $distance] um\
      from the driver of [$net getName]: $name halfway"
  }
  puts "eco: [llength $far] clock pins over [format %.0f $reach] um from their clock net's driver, a buffer halfway to each"
}
