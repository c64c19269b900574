# Damaged copy of a database for the connection check (scripts/check_connections.tcl): the
# first signal input of a standard cell is taken off its net. Reads ODB, writes DAMAGED.
read_db $::env(ODB)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      puts "damage: [$inst getName]/[[$iterm getMTerm] getName] taken off [[$iterm getNet] getName]"
      $iterm disconnect
      write_db $::env(DAMAGED)
      exit
    }
  }
}
error "damage: no standard cell input on a net"
