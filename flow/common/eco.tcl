# Timing ECO on a routed database, with only the changed nets routed again

# Extraction session
# extract_parasitics re-encodes every wire in its session (orderWires), and a detailed router
# started later in that session took the whole design for changed and began again. Each
# extraction therefore runs in a session of its own, which runs this file with ECO_SPEF set
# and ends here.
if {[info exists ::env(ECO_SPEF)]} {
  read_db $::env(ECO_ODB)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_SPEF)
  exit
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc


# Extracted parasitics
# The SPEF is read for each corner. Read once, the fast corner keeps the slow one's wires.
set eco_script [info script]
proc read_extraction {odb spef} {
  set ::env(ECO_ODB) $odb
  set ::env(ECO_SPEF) $spef
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) $::eco_script >@ stdout 2>@ stderr
  unset ::env(ECO_ODB) ::env(ECO_SPEF)
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc report_slack {when} {
  puts "ECO $when"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  return [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min] [sta::total_negative_slack_cmd max]]
}

read_extraction $::env(RESULTS_DIR)/5_2_route_drt.odb $::env(RESULTS_DIR)/5_2_eco_before.spef

# Port budgets count from the built tree's mean arrival, read on the extracted wires as
# sign-off reads them. They stay as read here through the edits.
set ::clock_tree_built 1
source $::env(ECO_MODE_SDC)
set_propagated_clock [all_clocks]
set slack_before [report_slack before]

# Fillers
# They come out for the edits and go back at the end, if the database had any.
set block [ord::get_db_block]
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fillers
  }
}
remove_fillers

# Cells, pins and wires before the edits
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# A checksum of the wire's encoding and of the guides stands for each net, to keep memory down.
proc wire_sum {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set data {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    lappend data [$wire getOpcode $i] [$wire getData $i]
  }
  return [zlib crc32 $data]
}

proc guide_sum {net} {
  set boxes {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend boxes [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  return [zlib crc32 $boxes]
}

set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [cell_state $inst]
}
set pins {}
set wires {}
set guides {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  dict set pins $name [net_pins $net]
  dict set wires $name [wire_sum $net]
  dict set guides $name [guide_sum $net]
}

# Wire copies
# The copies go on each net's global wire, which a routed database leaves empty. The edits'
# own incremental global routes remove the wires of nets that keep their pins too.
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getGlobalWire] ne "NULL"} continue
  set copy [odb::dbWire_create $net 1]
  $copy append [$net getWire]
  dict set held [$net getName] $copy
}

# Edits
# A file of edits is sourced if ECO_EDITS names one, and the timing repair below runs if not.
set start [clock seconds]
global_route -start_incremental

if {[env_var_exists_and_non_empty ECO_EDITS]} {
  source $::env(ECO_EDITS)
} else {
  set_dont_use $::env(DONT_USE_CELLS)

  # Hold
  # Each endpoint short of the margin (ECO_HOLD_MARGIN_PS, 5 ps unless set) gets buffers at its
  # own pin, one at a time until the margin is met, while the setup slack allows. repair_timing
  # -hold times its new nets on wire-load models here (EST-0027) and made the worst endpoint
  # worse on the top, so the buffers are placed one by one.
  set hold_margin_ps 5
  if {[env_var_exists_and_non_empty ECO_HOLD_MARGIN_PS]} {
    set hold_margin_ps $::env(ECO_HOLD_MARGIN_PS)
  }
  set hold_margin [expr {$hold_margin_ps * 1e-12}]
  set hold_buffer BUFx2_ASAP7_75t_R
  set hold_limit 4
  set hold_buffers 0
  set dbu [$block getDbUnitsPerMicron]
  # Path objects do not outlive a change to the netlist, so the endpoints are read out first.
  # The margin is in seconds, as slacks are, and -slack_max takes the library's unit (ps).
  set needs {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -slack_max [sta::time_sta_ui $hold_margin]] {
    dict set needs [get_full_name [$path pin]] [expr {$hold_margin - [$path slack]}]
  }
  puts "eco: [dict size $needs] hold endpoints within [format %.1f [expr {$hold_margin * 1e12}]] ps"

  # Slew and capacitance
  # The edits are timed on placement estimates from here on. With the extracted wires alone, a
  # new net has no parasitics, and repair_design on the top (run 17's database) chained BUFx2
  # wire buffers that it read as driving nothing: one drove 45 fF at 0.30 ns after routing, and
  # setup fell from -25.5 to -81.0 ps. The hold endpoints and their needs above stay as the
  # extraction read them; the buffers' gains below are read on the estimates.
  estimate_parasitics -placement
  repair_design -verbose
  proc hold_slack {pin} {
    set paths [find_timing_paths -path_delay min -to $pin -group_path_count 1]
    return [expr {[llength $paths] ? [[lindex $paths 0] slack] : 1.0}]
  }
  proc setup_slack {pin} {
    set paths [find_timing_paths -path_delay max -to $pin -group_path_count 1]
    return [expr {[llength $paths] ? [[lindex $paths 0] slack] : 1.0}]
  }
  set short {}
  dict for {name need} $needs {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      lappend short $name
      puts "eco: $name is a port, left to the flow"
      continue
    }
    set hold_start [hold_slack $pin]
    if {$hold_start >= 1.0} {
      lappend short $name
      puts "eco: $name has no hold path in this mode, so a buffer's gain cannot be read"
      continue
    }
    set gained 0.0
    set placed 0
    while {$gained < $need && $placed < $hold_limit} {
      set setup [setup_slack $pin]
      if {$setup < $need - $gained + 20e-12} {
        break
      }
      set box [[sta::sta_to_db_pin $pin] getBBox]
      insert_buffer -buffer_cell $hold_buffer -load_pins [list $pin] -buffer_name eco_hold_$hold_buffers \
        -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
      incr hold_buffers
      incr placed
      set gained [expr {[hold_slack $pin] - $hold_start}]
    }
    if {$gained < $need} {
      lappend short $name
      puts "eco: $name hold [format %.1f [expr {($hold_margin - $need + $gained) * 1e12}]] ps after $placed buffers,\
        setup slack [format %.1f [expr {[setup_slack $pin] * 1e12}]] ps"
    }
  }
  puts "eco: [llength $short] hold endpoints left short of the margin"
  puts "eco: $hold_buffers hold buffers"

  # Setup by Vt swaps and sizing only. Cloning and buffer removal build trees from the guides
  # read back from the database, and stopped on the tile with RSZ-0074.
  repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_buffering -skip_gate_cloning -skip_buffer_removal \
    -verbose
}

# Legalization
# Cells that the edits left as they were are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name]
      && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Cells touched
# A cell swapped for one of the same footprint and pins, as a Vt swap is, keeps its nets' wires.
proc footprint {name} {
  set master [[ord::get_db] findMaster $name]
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  return $shapes
}

set added {}
set resized {}
set moved {}
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [cell_state $inst]
  if {![dict exists $cells $name]} {
    lappend added "$name [lindex $now 0]"
    dict set touched $name 1
    continue
  }
  set was [dict get $cells $name]
  if {[lindex $was 0] ne [lindex $now 0]} {
    lappend resized "$name [lindex $was 0] [lindex $now 0]"
    if {[footprint [lindex $was 0]] ne [footprint [lindex $now 0]]} {
      dict set touched $name 1
    }
  }
  if {[lrange $was 1 2] ne [lrange $now 1 2] || [lindex $was 3] ne [lindex $now 3]} {
    lappend moved "$name [lrange $was 1 2] [lrange $now 1 2]"
    dict set touched $name 1
  }
}
set removed [expr {[dict size $cells] + [llength $added] - [llength [$block getInsts]]}]

# Wires of changed nets
# A net whose pins changed or moved loses its wire, so that the detailed router, which leaves
# every wired net as it is in its first pass, routes it again from its guides.
# An edit file may also name nets to route again whose pins stay as they are (eco_reroute).
if {![info exists ::eco_reroute]} {
  set ::eco_reroute {}
}
set unwired {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set changed [expr {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]
    || $name in $::eco_reroute}]
  foreach iterm [$net getITerms] {
    if {$changed} break
    set changed [dict exists $touched [[$iterm getInst] getName]]
  }
  if {!$changed} continue
  lappend unwired $name
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_2_eco_congestion.rpt

# Wires kept
# Every net whose pins neither changed nor moved gets its wire back where the global route
# removed it, as it does on every net of a swapped cell.
set changed_nets {}
foreach name $unwired {
  dict set changed_nets $name 1
}
set restored 0
dict for {name copy} $held {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {![dict exists $changed_nets $name] && [$net getWire] eq "NULL"} {
    [odb::dbWire_create $net] append $copy
    incr restored
  }
  odb::dbWire_destroy $copy
}
puts "eco: $restored wires put back after the global route"
set reguided 0
foreach net [$block getNets] {
  if {![$net isSpecial] && (![dict exists $guides [$net getName]]
      || [dict get $guides [$net getName]] != [guide_sum $net])} {
    incr reguided
  }
}

# Detailed route, with the flow's own settings
# The router's own schedule opens with three passes over every worker of the die, each about
# as long as a first pass from scratch. We run one pass that routes only the unwired nets and
# then repair passes around the markers. The schedule's ALL passes (17 and 25) would rip up
# every net, so they are left out.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -verbose 1 -single_step_dr]
foreach {name flag} {dbProcessNode -db_process_node OR_SEED -or_seed OR_K -or_k
    VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer
    REPAIR_PDN_VIA_LAYER -repair_pdn_vias} {
  if {[env_var_exists_and_non_empty $name]} {
    lappend route_args $flag $::env($name)
  }
}
# When every net keeps its wire, as after Vt swaps only, the router is not run. Read back, the
# database shows it a few hundred markers of its own, and it routed 249 nets again on the tile
# for two Vt swaps whose nets had lost their wires in the global route.
set route_start [clock seconds]
if {[llength $unwired] == 0 && [design_is_routed]} {
  puts "eco: every net keeps its wire, detailed route not run"
} else {
  detailed_route {*}$route_args

  # Each step: worker size and offset in gcells, maze passes, DRC, marker and fixed-shape
  # costs, marker decay, rip-up mode (3 routes unwired nets only, 0 repairs at markers),
  # follow guides
  drt::step_dr 7 0 3 8 0 8 0.95 3 1
  foreach {drc_cost marker_cost fixed_cost} {8 32 16  16 32 24  32 32 80  64 64 80} {
    foreach offset {0 -1 -2 -3 -4 -5 -6} {
      if {[detailed_route_num_drvs] == 0} break
      drt::step_dr 7 $offset 8 $drc_cost $marker_cost $fixed_cost 0.95 0 0
    }
  }
  drt::step_end
}
set route_end [clock seconds]
if {![design_is_routed]} {
  error "eco: the design has unrouted nets after detailed routing"
}

# Nets routed again
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $wires $name] || [dict get $wires $name] != [wire_sum $net]} {
    lappend rerouted $name
  }
}
# Without a new route the count is the one that the router stored in the input database.
set category [$block findMarkerCategory DRC]
set markers [expr {$category eq "NULL" ? "not stored" : [$category getMarkerCount]}]
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_2_eco_antennas.log]

# Fill and supplies
if {$fillers > 0} {
  filler_placement $::env(FILL_CELLS)
  check_placement
}
global_connect

write_db $::env(RESULTS_DIR)/5_2_route.odb
read_extraction $::env(RESULTS_DIR)/5_2_route.odb $::env(RESULTS_DIR)/5_2_eco_after.spef
set slack_after [report_slack after]

# Summary
set nets 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    incr nets
  }
}
set stream [open $::env(REPORTS_DIR)/5_2_eco.rpt w]
foreach {title items} [list added $added resized $resized moved $moved "wire removed" $unwired "routed again" $rerouted] {
  puts $stream "# [llength $items] $title"
  foreach item $items {
    puts $stream $item
  }
}
close $stream
puts "eco: cells added [llength $added], resized [llength $resized], moved [llength $moved], removed $removed"
puts "eco: nets [llength $unwired] unwired, $reguided with new guides, [llength $rerouted] routed again, of $nets"
puts "eco: DRC markers $markers, nets with antenna violations $antennas"
foreach label {"setup WNS" "hold WNS" "setup TNS"} was $slack_before now $slack_after {
  puts [format "eco: %-9s %8.2f ps before, %8.2f ps after" $label [expr {$was * 1e12}] [expr {$now * 1e12}]]
}
puts "eco: [expr {$route_start - $start}] s for the edits and global route, [expr {$route_end - $route_start}] s for detailed route"
