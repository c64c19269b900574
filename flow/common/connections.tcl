# Connectivity of a placed netlist
# Every signal input of a standard cell is on a net, and every net with loads has exactly one
# driver (an output pin or an input port). Returns the faults found, one line each; a hardened
# block's pins are left out, since a block may leave an output unused.
proc connection_faults {block} {
  set faults {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on no net"
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        incr drivers
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        incr drivers
      } else {
        incr loads
      }
    }
    if {$loads > 0 && $drivers != 1} {
      lappend faults "net [$net getName] has $drivers drivers for $loads loads"
    }
  }
  return $faults
}
