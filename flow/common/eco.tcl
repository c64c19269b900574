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

# Rounds
# ECO_INPUT names the database that a round reads, ECO_OUTPUT the one that it writes and
# ECO_STEM the prefix of its reports and parasitics. Unset, one round reads the router's
# database and writes 5_2_route.odb.
foreach {name default} {ECO_INPUT 5_2_route_drt.odb ECO_OUTPUT 5_2_route.odb ECO_STEM 5_2_eco} {
  if {![env_var_exists_and_non_empty $name]} {
    set ::env($name) $default
  }
}
set eco_stem $::env(ECO_STEM)
load_design $::env(ECO_INPUT) 5_1_grt.sdc

# Elapsed time at each step, in the log
set eco_clock [clock seconds]
proc eco_mark {step} {
  puts "eco: [expr {[clock seconds] - $::eco_clock}] s, $step"
}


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

read_extraction $::env(RESULTS_DIR)/$::env(ECO_INPUT) $::env(RESULTS_DIR)/${eco_stem}_before.spef
eco_mark "extraction read"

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

# Port nets' names
# The netlist takes each port's net by the port's name. A buffer put at an input port takes over
# the port's long net under its name, so that the net keeps its guides through the round, and
# the port is left on the new short net: written so, the port and the buffer drove one net and
# the buffer's input none (top run 22's fifth round, sign-off's structure check on pt_valid[5]).
# Each input port's net therefore takes the port's name, and the net that had it takes its
# driver's name with "_out"; wires stay with their nets. This runs before the round's records
# of nets are made, and again after its detailed route.
proc name_port_nets {block} {
  set renamed 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net getName] eq $name || [$bterm getIoType] ne "INPUT"} continue
    set holder [$block findNet $name]
    if {$holder ne "NULL"} {
      set driver ""
      foreach iterm [$holder getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [[$iterm getInst] getName]
        }
      }
      if {$driver eq ""} {
        error "eco: net $name, which port $name is not on, has no driver"
      }
      set other ${driver}_out
      if {[$block findNet $other] ne "NULL"} {
        error "eco: net $other is there already"
      }
      $holder rename $other
    }
    puts "eco: net [$net getName] on port $name takes the port's name"
    $net rename $name
    incr renamed
  }
  return $renamed
}
name_port_nets $block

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

# A checksum of the wire's encoding stands for each net, to keep memory down. The guides are kept
# in full, since they are put back after the edits' global route.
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

proc net_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set via [$guide getViaLayer]
    lappend guides [list [[$guide getLayer] getName] [expr {$via eq "NULL" ? "" : [$via getName]}] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  return $guides
}

set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [cell_state $inst]
}
# Each pin's centre, in database units, for the guide patches after the edits
proc pin_point {pin} {
  set box [$pin getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [pin_point $iterm]
  }
  foreach bterm [$net getBTerms] {
    lappend points [pin_point $bterm]
  }
  return $points
}

set pins {}
set points {}
set wires {}
set guides {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  dict set pins $name [net_pins $net]
  dict set points $name [net_points $net]
  dict set wires $name [wire_sum $net]
  dict set guides $name [net_guides $net]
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

# Connectivity before the edits, against which the edits are checked
source [file join [file dirname [info script]] connections.tcl]
set faults_before [connection_faults $block]

# Pins over their limits, as report_check_types reads them: each row the pin, its limit and its
# value. With a margin (a fraction of the limit) every pin within it is listed too.
proc limit_violators {check file {margin 0}} {
  if {$margin > 0} {
    report_check_types $check -max_count 1000000 > $file
  } else {
    report_check_types $check -violators > $file
  }
  set rows {}
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*$} $line] || [regexp {^max (capacitance|slew)$} $line]
        || [regexp {^Pin\s+Limit\s+(Cap|Slew)\s+Slack$} $line] || [regexp {^-+$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((VIOLATED|MET)\)$} $line -> pin limit value slack]} {
      close $stream
      error "eco: unparsed line in $file: $line"
    }
    if {$value > $limit * (1.0 - $margin)} {
      lappend rows [list $pin $limit $value]
    }
  }
  close $stream
  return $rows
}

# Edits
# A file of edits is sourced if ECO_EDITS names one, and the timing repair below runs if not.
set start [clock seconds]
global_route -start_incremental

if {[env_var_exists_and_non_empty ECO_EDITS]} {
  source $::env(ECO_EDITS)
} else {
  set_dont_use $::env(DONT_USE_CELLS)

  # A point 0.5 um outside the block's edge nearest to the pin, or the pin's own centre on a
  # standard cell or a port, in microns.
  proc buffer_point {pin} {
    lassign [pin_point $pin] x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    if {![catch {$pin getInst} inst] && [[$inst getMaster] isBlock]} {
      set box [[$pin getInst] getBBox]
      set d [expr {$dbu / 2}]
      set side [lindex [lsort -real -index 0 [list \
        [list [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $d}] $y]] \
        [list [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $d}] $y]] \
        [list [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $d}]]] \
        [list [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $d}]]]]] 0]
      lassign [lindex $side 1] x y
    }
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }

  proc driver_of {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return $bterm
      }
    }
    return ""
  }

  # A buffer at a driver's pin that takes over the net, so that the net keeps its name, its
  # loads and, through the guides put back below, its route; the driver gets a new net to it.
  proc drive_from_buffer {name cell name_stem} {
    set block [ord::get_db_block]
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set net [$iterm getNet]
    lassign [buffer_point $iterm] x y
    # The edit is made in the database, which the timer follows. OpenSTA's make_net made no net
    # here, and connect_pin then left the buffers' inputs open (run 20).
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name_stem]
    set stub [odb::dbNet_create $block ${name_stem}_in]
    $iterm disconnect
    $iterm connect $stub
    [$inst findITerm A] connect $stub
    [$inst findITerm Y] connect $net
    set dbu [$block getDbUnitsPerMicron]
    $inst setOrient R0
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
  }

  # A name for a new cell, free of every cell and net that is there already: a second round
  # numbers its cells on from the first round's.
  proc free_name {prefix} {
    set block [ord::get_db_block]
    if {![info exists ::eco_names($prefix)]} {
      set ::eco_names($prefix) 0
    }
    while {[$block findInst ${prefix}_$::eco_names($prefix)] ne "NULL"
           || [$block findNet ${prefix}_$::eco_names($prefix)_in] ne "NULL"} {
      incr ::eco_names($prefix)
    }
    set name ${prefix}_$::eco_names($prefix)
    incr ::eco_names($prefix)
    return $name
  }

  # Clock sinks far from their drivers, first, so that the timing read for the edits below sees
  # their buffers.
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
  eco_clock_sink_buffers
  eco_mark "clock sink buffers"

  # Output buffers by load (fF): up to 20 a BUFx4f, up to 35 a BUFx6f, above that a BUFx12f.
  proc output_buffer {load} {
    if {$load <= 20.0} {
      return BUFx4f_ASAP7_75t_L
    } elseif {$load <= 35.0} {
      return BUFx6f_ASAP7_75t_L
    }
    return BUFx12f_ASAP7_75t_L
  }

  # Port buffers
  # Flat timing counts the port budgets from the mean clock arrival over every register, the
  # tiles' too, and on top run 21 that came 44.5 ps later than sign-off's, which sees the tiles
  # as timing models (runs/top_20_eco.rst). An input with less than ECO_PORT_SETUP_PS (50 ps
  # unless set) of setup slack here may thus miss in flat timing, and the misses there began
  # at the port: rt_ready[5]'s port buffer, a BUFx2 that the flow placed (buffer_ports, named
  # input*) and sized on estimates, drove 22 fF at a 147 ps transition and took 67 ps (-25.3 ps),
  # and pt_valid[5] drove 22 fF of wire to its port buffer with the SDC's driving cell (68 ps).
  # On each such input, a port buffer whose output transition at the slow corner exceeds 60 ps
  # is resized by its extracted load, as the output buffers are, and a port whose own net reads
  # over 10 fF gets a buffer at the port that takes the net over. The hold buffers that the flow
  # put on input nets are delay kept for hold and are left as they are; the hold repair below
  # reads the new cells before it takes its endpoints.
  set port_setup 50.0
  if {[env_var_exists_and_non_empty ECO_PORT_SETUP_PS]} {
    set port_setup $::env(ECO_PORT_SETUP_PS)
  }
  set port_slew 60.0
  set port_load 10.0
  # Total capacitance of a net at the slow corner, in fF, from report_net's "Total capacitance"
  # line (a range, min to max, where the corners differ).
  proc net_load {name} {
    sta::redirect_string_begin
    report_net -corner [lindex $::env(CORNERS) 0] -digits 4 $name
    set text [sta::redirect_string_end]
    if {![regexp {Total capacitance:\s*(\S+)} $text -> value]} {
      error "eco: no total capacitance for net $name in report_net"
    }
    return [lindex [split $value -] end]
  }
  # Drive strength of a buffer, from its name (BUFx2, BUFx4f, BUFx12f)
  proc buffer_drive {master} {
    if {![regexp {^BUFx(\d+)} $master -> drive]} {
      error "eco: $master is not a buffer"
    }
    return $drive
  }
  set port_resized 0
  set port_buffers 0
  set port_edits {}
  foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL" || [[$bterm getNet] getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {[llength [$net getITerms]] == 0 || [sta::is_clock [sta::find_pin $name]]} continue
    set slow_buffers {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![string match input* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} continue
      set slew [get_property [sta::find_pin [$inst getName]/Y] slew_max]
      if {$slew > $port_slew} {
        lappend slow_buffers [list $inst $slew]
      }
    }
    set load [net_load [$net getName]]
    if {![llength $slow_buffers] && $load <= $port_load} continue
    set paths [find_timing_paths -from $port -path_delay max -group_path_count 1]
    if {![llength $paths]} continue
    set setup [expr {[[lindex $paths 0] slack] * 1e12}]
    if {$setup >= $port_setup} continue
    lappend port_edits [list $name $load $slow_buffers $setup]
  }
  # Long wires on short inputs
  # Past the port, the inputs that flat timing read short on top run 22 were held by single
  # wires. rt_ready[6]'s port buffer drove 116 um of M7 to the tile's repeater and on to a hub
  # register beyond it (34.3 ps of wire at SS), and pt_valid[5]'s port buffer reached the old one
  # over 104 um of M2 to M4 (40.7 ps of wire, 126.6 ps of slew at its end). On each input with
  # less than the port figure above, every net of its worst setup path whose wire delay to the
  # path's next pin, read from the arrivals on the extraction, exceeds ECO_WIRE_PS (20 ps unless
  # set) is taken:
  # - with other loads on the net, a buffer beside the path's pin, sized by half the net's
  #   extracted load, takes them, so that the path's wire ends there;
  # - with none, and less than half of its routed length on M6 and M7, the net is routed again
  #   on guides on M6 and M7 alone (below, after the global route);
  # - with none, and a routed length over twice the distance between its two pins (x plus y) and
  #   20 um more, the net is routed again on the same guides: on top run 32, rt_ready[0]'s port
  #   buffer reached its wire buffer 64 um away over 223 um (69 ps of wire), looping west across
  #   the west column's entry on M6 and back.
  # A buffer halfway along a single wire was tried first (top run 23, first form of round 7): on
  # pt_valid[5] and rt_ready[0] its own 31 to 35 ps outweighed the wire that it saved, and flat
  # timing fell from -5.7 to -12.8 ps. The edits are read here, before any edit, and made after
  # the port buffers.
  set wire_limit 20.0
  if {[env_var_exists_and_non_empty ECO_WIRE_PS]} {
    set wire_limit $::env(ECO_WIRE_PS)
  }
  proc wire_delay {driver load} {
    set delay ""
    foreach edge {rise fall} {
      set at_load [get_property $load arrival_max_$edge]
      set at_driver [get_property $driver arrival_max_$edge]
      if {$at_load eq "" || $at_driver eq ""} continue
      set step [expr {$at_load - $at_driver}]
      if {$delay eq "" || $step > $delay} {
        set delay $step
      }
    }
    if {$delay eq ""} {
      error "eco: no arrival at [get_full_name $driver] or [get_full_name $load]"
    }
    return $delay
  }
  # Routed length of a net's wire (database units), in all and on the given layers
  proc wire_length {net layers} {
    set all 0
    set on 0
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      return [list 0 0]
    }
    set it [odb::dbWirePathItr]
    $it begin $wire
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    while {[$it getNextPath $path]} {
      while {[$it getNextShape $shape]} {
        set s [$shape cget -shape]
        if {[$s isVia]} continue
        set box [$s getBox]
        set length [expr {max([$box dx], [$box dy])}]
        incr all $length
        if {[[$s getTechLayer] getName] in $layers} {
          incr on $length
        }
      }
    }
    return [list $all $on]
  }
  set wire_edits {}
  foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL" || [[$bterm getNet] getSigType] ne "SIGNAL"} continue
    if {[sta::is_clock [sta::find_pin $name]]} continue
    set paths [find_timing_paths -from $port -path_delay max -group_path_count 1]
    if {![llength $paths]} continue
    set setup [expr {[[lindex $paths 0] slack] * 1e12}]
    if {$setup >= $port_setup} continue
    set path_pins [lreverse [[[lindex $paths 0] path] pins]]
    for {set i 0} {$i + 1 < [llength $path_pins]} {incr i} {
      set driver [lindex $path_pins $i]
      set load [lindex $path_pins [expr {$i + 1}]]
      if {[get_property $driver direction] ne "output" || [get_property $load direction] ne "input"} continue
      set delay [wire_delay $driver $load]
      if {$delay <= $wire_limit} continue
      set load_iterm [sta::sta_to_db_pin $load]
      set net [$load_iterm getNet]
      set others {}
      foreach iterm [$net getITerms] {
        if {$iterm ne $load_iterm && [$iterm isInputSignal]} {
          lappend others "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
      }
      lassign [wire_length $net {M6 M7}] length upper
      lassign [pin_point [sta::sta_to_db_pin $driver]] x0 y0
      lassign [pin_point $load_iterm] x1 y1
      set span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      lappend wire_edits [list $name $setup [get_full_name $driver] [get_full_name $load] $delay \
        [net_load [$net getName]] $others [$net getName] $length $upper $span]
    }
  }

  foreach edit $port_edits {
    lassign $edit name load slow_buffers setup
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    foreach item $slow_buffers {
      lassign $item inst slew
      set master [[$inst getMaster] getName]
      set output_load [net_load [[[$inst findITerm Y] getNet] getName]]
      set sized [output_buffer $output_load]
      if {[buffer_drive $sized] <= [buffer_drive $master]} continue
      puts [format "eco: port buffer %s on %s (setup %.1f ps), %s at %.1f ps and %.1f fF, to %s" \
        [$inst getName] $name $setup $master $slew $output_load $sized]
      $inst swapMaster [[ord::get_db] findMaster $sized]
      incr port_resized
    }
    if {$load > $port_load} {
      set stem [free_name eco_port]
      puts [format "eco: %s (setup %.1f ps) drives %.1f fF, buffer %s at the port" $name $setup $load $stem]
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster [output_buffer $load]] $stem]
      set stub [odb::dbNet_create $block ${stem}_in]
      $bterm disconnect
      $bterm connect $stub
      [$inst findITerm A] connect $stub
      [$inst findITerm Y] connect $net
      # At the port's pin, inside the core's box; legalization takes it to the nearest row.
      lassign [pin_point $bterm] x y
      set core [$block getCoreArea]
      set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
      set y [expr {max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight]))}]
      $inst setOrient R0
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr port_buffers
    }
  }
  puts "eco: [llength $port_edits] inputs under [format %.0f $port_setup] ps of setup slack with a slow port buffer or a long port net;\
    $port_resized port buffers resized, $port_buffers buffers added at ports"
  eco_mark "port buffers"

  set wire_buffers 0
  set ::eco_promoted {}
  # Nets that a wire edit shortens or routes again: their pins' limits are read again in the next
  # round rather than buffered below on this round's reading.
  set wire_nets {}
  foreach edit $wire_edits {
    lassign $edit name setup driver load delay net_load others net_name length upper span
    dict set wire_nets $net_name 1
    set dbu [$block getDbUnitsPerMicron]
    set detour [expr {$length > 2 * $span + 20 * $dbu}]
    set head [format "eco: %s (setup %.1f ps): %s to %s, %.1f ps of wire on %.1f fF, %.1f um routed, %.1f on M6 and M7;" \
      $name $setup $driver $load $delay $net_load [expr {$length / double($dbu)}] [expr {$upper / double($dbu)}]]
    if {[llength $others]} {
      set stem [free_name eco_wire]
      puts "$head $stem beside $load takes [join $others {, }]"
      set pins_taken {}
      foreach other $others {
        lappend pins_taken [sta::find_pin $other]
      }
      insert_buffer -buffer_cell [output_buffer [expr {$net_load / 2.0}]] -load_pins $pins_taken -buffer_name $stem \
        -location [buffer_point [sta::sta_to_db_pin [sta::find_pin $load]]]
      incr wire_buffers
    } elseif {2 * $upper < $length} {
      puts "$head routed again on M6 and M7"
      lappend ::eco_reroute $net_name
      lappend ::eco_promoted [list $net_name $driver $load]
    } elseif {$detour} {
      puts [format "%s %.1f um between its pins, routed again on M6 and M7" $head [expr {$span / double($dbu)}]]
      lappend ::eco_reroute $net_name
      lappend ::eco_promoted [list $net_name $driver $load]
    } else {
      puts "$head left as it is"
    }
  }
  puts "eco: $wire_buffers buffers and [llength $::eco_promoted] nets to M6 and M7 on wires over [format %.0f $wire_limit] ps\
    of inputs under [format %.0f $port_setup] ps of setup slack"
  eco_mark "wire buffers"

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


  # Hold delay on short inputs
  # The flow's hold repair at global route put delay cells (HB*xp67) on input paths, sized on
  # estimates. On top run 21, cm_bins[7] reached its register through two HB4xp67 (218 ps at SS),
  # with 40.5 ps of setup slack at sign-off and -4.1 ps in flat timing. Each delay cell whose
  # worst setup path has less than the port figure above (ECO_PORT_SETUP_PS) is swapped for the
  # smallest of its family that keeps the hold slack through it, at every corner, over the hold
  # margin plus ECO_HOLD_SPARE_PS (4 ps unless set). A smaller one fits where the cell stands.
  set hold_spare 4.0
  if {[env_var_exists_and_non_empty ECO_HOLD_SPARE_PS]} {
    set hold_spare $::env(ECO_HOLD_SPARE_PS)
  }
  set hold_floor [expr {$hold_margin_ps + $hold_spare}]
  proc through_slack {pin side} {
    set paths [find_timing_paths -through $pin -path_delay $side -group_path_count 1]
    return [expr {[llength $paths] ? [[lindex $paths 0] slack] * 1e12 : 1e6}]
  }
  set delay_cells_swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^HB([2-4])xp67_(ASAP7_75t_.*)$} $master -> size flavor]} continue
    set y [sta::find_pin [$inst getName]/Y]
    set setup [through_slack $y max]
    if {$setup >= $port_setup} continue
    set hold [through_slack $y min]
    set best $master
    for {set smaller [expr {$size - 1}]} {$smaller >= 1} {incr smaller -1} {
      $inst swapMaster [[ord::get_db] findMaster HB${smaller}xp67_$flavor]
      if {[through_slack $y min] < $hold_floor} break
      set best HB${smaller}xp67_$flavor
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
    if {$best ne $master} {
      puts [format "eco: delay cell %s, %s to %s: setup %.1f to %.1f ps, hold %.1f to %.1f ps" [$inst getName] $master $best \
        $setup [through_slack $y max] $hold [through_slack $y min]]
      incr delay_cells_swapped
    }
  }
  puts "eco: $delay_cells_swapped delay cells made smaller on paths under [format %.0f $port_setup] ps of setup slack"
  eco_mark "delay cells"

  # Pins over their limits
  # Each pin over its capacitance or slew limit, as the extraction reads it, gets one buffer of
  # its own, sized on the extracted load. repair_design is not run: on run 17's database it
  # chained wire buffers along the tile outputs' long nets, sized for placement estimates, and
  # those nets, routed again on M2 to M4 where run 17 had them on M6 and M7, read up to 336 ps
  # of wire (run 19, u_tile[1]/rt_rate[12]: 143 um on M6 and M7 before, 320 um on M2 to M5 after).
  # With a margin (a fraction of the limit, capacitance only), every pin within it is taken too.
  # A pin on a net that a wire edit above changes is left to the next round: on the first round
  # of top run 24, rt_ready[6]'s tile pin read 94.4 ps of slew against 80 on a net whose far load
  # the wire rule moved to a buffer of its own, and a limit buffer at the pin, in the same round,
  # put 40 ps more on an input with 2.1 ps of setup slack (-33.3 ps after the round).
  proc on_wire_net {name wire_nets} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      return 0
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    return [expr {$net ne "NULL" && [dict exists $wire_nets [$net getName]]}]
  }


  # ECO_CAP_MARGIN holds the loads to a fraction under their limits. Sign-off's extraction and
  # the stage's own differ by up to 1 fF on a tile output, and the last round's reroutes change
  # the coupling on nets beside them: after run 21's second round, 19 tile outputs that no round
  # had read over their limits read 0.3 to 1.0 fF over on the stage's extraction.
  set cap_margin 0
  if {[env_var_exists_and_non_empty ECO_CAP_MARGIN]} {
    set cap_margin $::env(ECO_CAP_MARGIN)
  }
  set capacitance [limit_violators -max_capacitance $::env(REPORTS_DIR)/${eco_stem}_capacitance_before.rpt $cap_margin]
  set slew [limit_violators -max_slew $::env(REPORTS_DIR)/${eco_stem}_slew_before.rpt]
  puts "eco: [llength $capacitance] pins over [format %.0f [expr {100 * (1 - $cap_margin)}]]% of their capacitance limit, [llength $slew] over their slew limit"
  set limit_buffers 0
  set buffered {}
  set wire_left 0
  foreach row $capacitance {
    lassign $row name limit load
    if {[on_wire_net $name $wire_nets]} {
      puts "eco: $name capacitance left to the wire edit on its net"
      incr wire_left
      continue
    }
    set pin [get_pins -quiet $name]
    # Within the margin only a hardened block's output is taken; a cell's, which may be a clock
    # buffer's, is left as the flow sized it.
    if {$load <= $limit && $pin ne "" && ![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    if {$pin eq "" || [get_property $pin direction] ne "output" || [dict exists $buffered $name]} {
      error "eco: capacitance violation on $name, which is not a driver pin taken once"
    }
    drive_from_buffer $name [output_buffer $load] [free_name eco_limit]
    dict set buffered $name 1
    incr limit_buffers
  }
  set slew_short {}
  foreach row $slew {
    lassign $row name limit value
    if {[on_wire_net $name $wire_nets]} {
      puts "eco: $name slew left to the wire edit on its net"
      incr wire_left
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      lappend slew_short $name
      puts "eco: $name is a port, left to the flow"
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {[get_property $pin direction] eq "output"} {
      # A driver too weak for its load, as on the capacitance violations
      if {![dict exists $buffered $name]} {
        drive_from_buffer $name BUFx4f_ASAP7_75t_L [free_name eco_limit]
        dict set buffered $name 1
        incr limit_buffers
      }
    } elseif {[dict exists $needs $name]} {
      # A hold endpoint: its hold buffers below go at the pin and drive it over a short wire.
      puts "eco: $name slew left to its hold buffers"
    } elseif {[[[$iterm getInst] getMaster] isBlock]} {
      # A block's input: a buffer at the pin drives it over a short wire.
      insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [list $pin] -buffer_name [free_name eco_limit] \
        -location [buffer_point $iterm]
      incr limit_buffers
    } else {
      # A cell's input: a buffer at the driver takes the long wire.
      set driver [driver_of [$iterm getNet]]
      if {$driver eq ""} {
        error "eco: $name has no driver"
      }
      insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [list $pin] -buffer_name [free_name eco_limit] \
        -location [buffer_point $driver]
      incr limit_buffers
    }
  }
  puts "eco: $limit_buffers buffers on pins over their limits, $wire_left pins left to wire edits"
  eco_mark "limit buffers placed"

  # The hold buffers are timed on placement estimates. With the extracted wires alone, a new net
  # has no parasitics (EST-0027). The hold endpoints and their needs above stay as the
  # extraction read them; the buffers' gains below are read on the estimates.
  estimate_parasitics -placement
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
      insert_buffer -buffer_cell $hold_buffer -load_pins [list $pin] -buffer_name [free_name eco_hold] \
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
  eco_mark "hold buffers placed"

  # Setup is not repaired here. Sized on placement estimates, the stage resized cells for misses
  # that the extraction did not show (run 19: u_tile[4]/rst_n at -32.8 ps on the estimates), and
  # each resized cell with another footprint sends its nets to the router again.
}

# Connectivity after the edits: a signal input left open or a net with no driver or two stops
# the stage. Run 20's output buffers were placed with open inputs, and only the netlist showed it.
set faults_new {}
foreach fault [connection_faults $block] {
  if {$fault ni $faults_before} {
    lappend faults_new $fault
  }
}
if {[llength $faults_new] > 0} {
  foreach fault [lrange $faults_new 0 19] {
    puts "eco: $fault"
  }
  error "eco: the edits left [llength $faults_new] connection faults"
}
puts "eco: connections checked, [llength $faults_before] faults before the edits and none new"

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
eco_mark "legalized"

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

eco_mark "wires of changed nets removed"
# The incremental global route runs a few rip-up passes (ECO_GRT_ITERATIONS) and leaves what
# overflow stays to the detailed router. Around the tile pins, where the limit buffers go, the
# routed database leaves the global router little room that it can see: on top run 24's routed
# database, with round 1's 1,076 new cells (2,142 nets), the router's default of 50 passes took
# 30 minutes in run 24 and had not ended after 110 minutes with the edits of one buffer less,
# and 5 passes took 15 minutes and left 15 overflowing gcell edges.
set grt_iterations [expr {[env_var_exists_and_non_empty ECO_GRT_ITERATIONS] ? $::env(ECO_GRT_ITERATIONS) : 5}]
global_route -end_incremental -congestion_iterations $grt_iterations -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/${eco_stem}_congestion.rpt

eco_mark "incremental global route"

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

# Guides of the nets that were there before
# The incremental global route gives each net whose pins changed a route of its own, and on
# run 19 it took tile outputs' long nets off M6 and M7: u_tile[1]/rt_rate[12] to its port buffer
# ran 143 um on M6 and M7 in run 17 and 320 um, mostly on M2 to M4, after the ECO (336 ps of
# wire). Every net that was there before therefore gets its own guides back. Each pin that it
# gained gets a patch on every routing layer and on M1, a box of whole gcells from the new pin
# to the nearest of the net's old pins, whose guides reach the layers above.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [$block getDieArea]
proc gcell_span {lines lo hi end} {
  set from [lindex $lines 0]
  set to $end
  foreach line $lines {
    if {$line <= $lo} {
      set from $line
    }
    if {$line > $hi} {
      set to $line
      break
    }
  }
  return [list $from $to]
}

proc add_guide {net layer via box term} {
  set tech [[ord::get_db] getTech]
  set via_layer [expr {$via eq "" ? [$tech findLayer $layer] : [$tech findLayer $via]}]
  set guide [odb::dbGuide_create $net [$tech findLayer $layer] $via_layer [odb::new_Rect {*}$box] 0]
  if {$term} {
    $guide setIsConnectedToTerm 1
  }
  return $guide
}

set tech [[ord::get_db] getTech]
set patch_layers {M1}
set routing [expr {0}]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  if {[$layer getName] eq $::env(MIN_ROUTING_LAYER)} {
    set routing 1
  }
  if {$routing && [$layer getName] ni $patch_layers} {
    lappend patch_layers [$layer getName]
  }
  if {[$layer getName] eq $::env(MAX_ROUTING_LAYER)} break
}
set guides_back 0
set patches 0
set new_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $guides $name]} {
    incr new_nets
    continue
  }
  set old [dict get $guides $name]
  if {[llength $old] == 0 || [net_guides $net] eq $old} continue
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach guide $old {
    lassign $guide layer via x0 y0 x1 y1 congested jumper term
    set made [add_guide $net $layer $via [list $x0 $y0 $x1 $y1] $term]
    if {$jumper} {
      $made setIsJumper 1
    }
  }
  incr guides_back
  set old_pins [dict get $pins $name]
  set old_points [dict get $points $name]
  foreach iterm [$net getITerms] {
    # A pin that was there before needs no patch, unless its cell moved or took another footprint.
    if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" in $old_pins
        && ![dict exists $touched [[$iterm getInst] getName]]} continue
    lassign [pin_point $iterm] x y
    set nearest ""
    foreach point $old_points {
      set d [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$nearest eq "" || $d < $nearest} {
        set nearest $d
        lassign $point px py
      }
    }
    if {$nearest eq ""} {
      error "eco: net $name had no pins to patch its new pin to"
    }
    lassign [gcell_span $grid_x [expr {min($x, $px)}] [expr {max($x, $px)}] [$die xMax]] bx0 bx1
    lassign [gcell_span $grid_y [expr {min($y, $py)}] [expr {max($y, $py)}] [$die yMax]] by0 by1
    for {set i 0} {$i < [llength $patch_layers]} {incr i} {
      set above [lindex $patch_layers [expr {min($i + 1, [llength $patch_layers] - 1)}]]
      add_guide $net [lindex $patch_layers $i] $above [list $bx0 $by0 $bx1 $by1] [expr {$i == 0}]
    }
    incr patches
  }
}
puts "eco: guides put back on $guides_back nets, with $patches patches for new pins; $new_nets new nets on their own guides"

# Nets taken to M6 and M7 (long wires on short inputs, above)
# Each gets guides of an L: a stack at the driver's gcell from M1 to M6, a run on M6 along the
# driver's row to the load's column, a run on M7 down that column, and a stack at the load's gcell
# from M7 to M1. The tiles block M1 to M5 alone, so both runs may cross them.
if {![info exists ::eco_promoted]} {
  set ::eco_promoted {}
}
proc gcell_box {point grid_x grid_y die} {
  lassign $point x y
  lassign [gcell_span $grid_x $x $x [$die xMax]] x0 x1
  lassign [gcell_span $grid_y $y $y [$die yMax]] y0 y1
  return [list $x0 $y0 $x1 $y1]
}
foreach item $::eco_promoted {
  lassign $item name driver load
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: net $name, to be taken to M6 and M7, is gone"
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  lassign [gcell_box [pin_point [sta::sta_to_db_pin [sta::find_pin $driver]]] $grid_x $grid_y $die] dx0 dy0 dx1 dy1
  lassign [gcell_box [pin_point [sta::sta_to_db_pin [sta::find_pin $load]]] $grid_x $grid_y $die] lx0 ly0 lx1 ly1
  set stack {M1 M2 M3 M4 M5 M6 M7}
  for {set i 0} {$i < 6} {incr i} {
    add_guide $net [lindex $stack $i] [lindex $stack [expr {$i + 1}]] [list $dx0 $dy0 $dx1 $dy1] [expr {$i == 0}]
    add_guide $net [lindex $stack $i] [lindex $stack [expr {$i + 1}]] [list $lx0 $ly0 $lx1 $ly1] [expr {$i == 0}]
  }
  add_guide $net M6 "" [list [expr {min($dx0, $lx0)}] $dy0 [expr {max($dx1, $lx1)}] $dy1] 0
  add_guide $net M6 M7 [list $lx0 $dy0 $lx1 $dy1] 0
  add_guide $net M7 "" [list $lx0 [expr {min($dy0, $ly0)}] $lx1 [expr {max($dy1, $ly1)}]] 0
  add_guide $net M7 "" [list $lx0 $ly0 $lx1 $ly1] 0
  puts "eco: $name on guides from $driver along M6 and down M7 to $load"
}

# Detailed route, with the flow's own settings
# The router's own schedule opens with three passes over every worker of the die, each about
# as long as a first pass from scratch. We run one pass that routes only the unwired nets and
# then repair passes around the markers. The schedule's ALL passes (17 and 25) would rip up
# every net, so they are left out.
set route_args [list -output_drc $::env(REPORTS_DIR)/${eco_stem}_drc.rpt -output_maze $::env(RESULTS_DIR)/${eco_stem}_maze.log \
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
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/${eco_stem}_antennas.log]

# Fill and supplies
if {$fillers > 0} {
  filler_placement $::env(FILL_CELLS)
  check_placement
}
global_connect

name_port_nets $block
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
read_extraction $::env(RESULTS_DIR)/$::env(ECO_OUTPUT) $::env(RESULTS_DIR)/${eco_stem}_after.spef
set slack_after [report_slack after]

# Pins over their limits after the round, on its own extraction. eco_rounds.sh runs another
# round while any is left.
set over_capacitance [llength [limit_violators -max_capacitance $::env(REPORTS_DIR)/${eco_stem}_capacitance_after.rpt]]
set over_slew [llength [limit_violators -max_slew $::env(REPORTS_DIR)/${eco_stem}_slew_after.rpt]]

# Summary
set nets 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    incr nets
  }
}
set stream [open $::env(REPORTS_DIR)/${eco_stem}.rpt w]
foreach {title items} [list added $added resized $resized moved $moved "wire removed" $unwired "routed again" $rerouted] {
  puts $stream "# [llength $items] $title"
  foreach item $items {
    puts $stream $item
  }
}
close $stream
puts "eco: cells added [llength $added], resized [llength $resized], moved [llength $moved], removed $removed"
puts "eco: nets [llength $unwired] unwired, [llength $rerouted] routed again, of $nets"
puts "eco: DRC markers $markers, nets with antenna violations $antennas"
foreach label {"setup WNS" "hold WNS" "setup TNS"} was $slack_before now $slack_after {
  puts [format "eco: %-9s %8.2f ps before, %8.2f ps after" $label [expr {$was * 1e12}] [expr {$now * 1e12}]]
}
puts "eco: $over_capacitance pins over their capacitance limit and $over_slew over their slew limit after the round"
puts "eco: [expr {$route_start - $start}] s for the edits and global route, [expr {$route_end - $route_start}] s for detailed route"
