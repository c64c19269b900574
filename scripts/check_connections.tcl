# Connectivity check of one database (ODB): every standard cell's signal input on a net, one
# driver on every net with loads (flow/common/connections.tcl). Fails on any fault.
source [file join [file dirname [info script]] .. flow common connections.tcl]
read_db $::env(ODB)
set faults [connection_faults [ord::get_db_block]]
foreach fault [lrange $faults 0 19] {
  puts "connections: $fault"
}
puts "connections: [llength $faults] faults in $::env(ODB)"
if {[llength $faults] > 0} {
  exit 1
}
