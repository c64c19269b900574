# Core clock balance between the hub's registers and the registers inside the tiles

# Insertion delay inside the tile, from its view: the mean of the rising min and max clock
# tree paths, in ps.
proc tile_insertion {lib_file} {
  set stream [open $lib_file]
  set text [read $stream]
  close $stream
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern "timing_type : $type;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[-0-9.\]+)\"\\)"
    if {![regexp $pattern $text -> value]} {
      error "balance: no $type in $lib_file"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# Prints each corner's figures and returns the slow corner's offset, tile registers less
# the hub's mean, in ps.
proc report_balance {} {
  lassign [::clock_arrival::measure core_clk] clock hub_pins hub_means
  if {![dict size $hub_means]} {
    error "balance: core_clk has no propagated latency at the hub registers"
  }

  set tile_pins {}
  foreach pin [get_pins -of_objects [get_cells u_tile*] -filter "name == clk"] {
    set vertex [lindex [$pin vertices] 0]
    dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
      if {$clock eq "core_clk"} {
        dict set tile_pins [get_full_name $pin] $corners
      }
    }
  }
  if {[dict size $tile_pins] != 8} {
    error "balance: core_clk reaches [dict size $tile_pins] tile clock pins, not 8"
  }

  puts "Core clock balance (ps): hub registers against tile registers (clock pin plus the view's insertion delay)"
  dict for {corner hub_mean} $hub_means {
    set insertion [tile_insertion $::env(KATABATIC_VIEWS)/rate_tile_$corner.lib]
    set hub_mean [expr {$hub_mean * 1e12}]
    set low 1e9
    set high -1e9
    set sum 0.0
    dict for {pin corners} $tile_pins {
      set arrival [expr {[dict get $corners $corner] * 1e12}]
      set low [expr {min($low, $arrival)}]
      set high [expr {max($high, $arrival)}]
      set sum [expr {$sum + $arrival}]
    }
    set pin_mean [expr {$sum / 8}]
    set hub_low 1e9
    set hub_high -1e9
    dict for {pin corners} $hub_pins {
      if {[dict exists $corners $corner]} {
        set hub_low [expr {min($hub_low, [dict get $corners $corner] * 1e12)}]
        set hub_high [expr {max($hub_high, [dict get $corners $corner] * 1e12)}]
      }
    }
    set offset [expr {$pin_mean + $insertion - $hub_mean}]
    if {$corner eq "slow"} {
      set slow_offset $offset
    }
    puts [format "  %-5s hub %6.1f .. %6.1f, mean %6.1f  tile pins %6.1f .. %6.1f  insertion %6.1f  tile registers %6.1f  offset %+6.1f" \
      $corner $hub_low $hub_high $hub_mean $low $high $insertion [expr {$pin_mean + $insertion}] $offset]
  }
  return $slow_offset
}

# The tree builder overshoots the hub when it allows for the tiles' insertion delay, so each
# tile's clock pin is delayed by buffers until it sits within a buffer of the slow corner's
# target, the hub's mean less the view's insertion delay and less a calibration (ps). The
# calibration is how much slower the placement estimate reads the hub's register tree than its
# extraction does: on top run 22, 23.5 ps at SS (585.5 against 562.0 ps) while the tile
# registers read within 2.4 ps, so that with no calibration the routed tile registers sat 29 ps
# after the hub's mean. With it, the tile pins take fewer delay buffers and the hub's own tree is
# left as built.
proc balance_tiles {buffer_cell tolerance rounds {calib 0.0}} {
  set insertion [expr {[tile_insertion $::env(KATABATIC_VIEWS)/rate_tile_slow.lib] + $calib}]
  set block [ord::get_db_block]
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    lassign [::clock_arrival::measure core_clk] clock hub_pins hub_means
    set target [expr {[dict get $hub_means slow] * 1e12 - $insertion}]
    set late {}
    foreach pin [get_pins -of_objects [get_cells u_tile*] -filter "name == clk"] {
      set corners [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk]
      if {[dict get $corners slow] * 1e12 < $target - $tolerance} {
        lappend late $pin
      }
    }
    if {![llength $late]} break
    foreach pin $late {
      set iterm [sta::sta_to_db_pin $pin]
      lassign [outside_tile [$iterm getInst] [$iterm getBBox] 3000] x y
      set name [string map {\\ {} [ _ ] {} / _} [get_full_name $pin]]_delay$round
      insert_buffer -buffer_cell $buffer_cell -load_pins [list [tile_delay_pin $pin]] -buffer_name $name \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
      incr added
    }
    estimate_parasitics -placement
  }
  utl::info FLW 904 "balance: $added delay buffers on tile clock pins"
}

# Each tile's clock pin gets a buffer of its own, so that the pin sees the transition that the
# tile's views are written at and hold as the pin's max_transition (22 ps). On top run 25 the
# tree drove the pins from leaf buffers and from the balance's BUFx2, over up to 41 fF, at up to
# 114 ps at SS (placement estimate on its CTS database). The balance's delay buffers then go in
# ahead of it (tile_delay_pin).
#
# Each buffer goes in 1.5 um outside the tile edge nearest to the pin, in the channel: placed on
# the pin itself, inside the tile's outline, the legalizer took u_tile[0]'s 58 um away to the
# channel under the tile (top run 26's first start, 41.6 ps at the pin at global route).
# check_tile_drives then fails the stage if any lies further than 10 um from
# its pin after legalization.
proc drive_tile_clocks {buffer_cell} {
  set added 0
  foreach pin [get_pins -of_objects [get_cells u_tile*] -filter "name == clk"] {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [outside_tile [$iterm getInst] [$iterm getBBox] 1500] x y
    insert_buffer -buffer_cell $buffer_cell -load_pins [list $pin] -buffer_name [tile_drive_name $pin] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    incr added
  }
  if {$added != 8} {
    error "balance: $added tile clock pins driven, not 8"
  }
  estimate_parasitics -placement
  utl::info FLW 906 "balance: a $buffer_cell at each of the $added tile clock pins"
}

# A point (dbu) GAP outside the tile's edge nearest to the pin box, level with the pin's centre
proc outside_tile {tile pin_box gap} {
  set box [$tile getBBox]
  set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set edges [list \
    [list [expr {$px - [$box xMin]}] [expr {[$box xMin] - $gap}] $py] \
    [list [expr {[$box xMax] - $px}] [expr {[$box xMax] + $gap}] $py] \
    [list [expr {$py - [$box yMin]}] $px [expr {[$box yMin] - $gap}]] \
    [list [expr {[$box yMax] - $py}] $px [expr {[$box yMax] + $gap}]]]
  lassign [lindex [lsort -integer -index 0 $edges] 0] distance x y
  return [list $x $y]
}

# Each drive buffer within LIMIT um of its tile clock pin, after legalization
proc check_tile_drives {limit} {
  set block [ord::get_db_block]
  set checked 0
  foreach pin [get_pins -of_objects [get_cells u_tile*] -filter "name == clk"] {
    set iterm [sta::sta_to_db_pin $pin]
    set drive ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal] && [string match "[tile_drive_name $pin]*" [[$other getInst] getName]]} {
        set drive [$other getInst]
      }
    }
    if {$drive eq ""} {
      error "balance: [get_full_name $pin] has no drive buffer"
    }
    set a [[$drive findITerm Y] getBBox]
    set b [$iterm getBBox]
    set distance [expr {(abs(([$a xMin] + [$a xMax]) / 2 - ([$b xMin] + [$b xMax]) / 2)
                         + abs(([$a yMin] + [$a yMax]) / 2 - ([$b yMin] + [$b yMax]) / 2)) / double([$block getDefUnits])}]
    puts [format "  %s: %s %.1f um from the pin" [get_full_name $pin] [$drive getName] $distance]
    if {$distance > $limit} {
      error "balance: [$drive getName] lies $distance um from [get_full_name $pin], over $limit um"
    }
    incr checked
  }
  if {$checked != 8} {
    error "balance: $checked tile clock pins checked, not 8"
  }
}

proc tile_drive_name {pin} {
  return [string map {\\ {} [ _ ] {} / _} [get_full_name $pin]]_drive
}

# Where a tile's delay buffers go in: ahead of its drive buffer, or at the pin without one.
# insert_buffer appends a number to the name that it is given.
proc tile_delay_pin {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match "[tile_drive_name $pin]*" [$inst getName]]} {
      return [get_pins [$inst getName]/A]
    }
  }
  return $pin
}

# Hub register means of two clocks, in ps by corner
proc clock_means {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    error "balance: $clock has no propagated latency at the hub registers"
  }
  return [dict map {corner mean} $means {expr {$mean * 1e12}}]
}

# In shift, scan_clk drives both the core and the register tree, and the port registers of both
# are judged against one mean. The register tree reaches its few flops far sooner than the core
# tree reaches the hub's, so delay buffers go in at its root, right after the register clock mux,
# until the two means meet within the tolerance at the slow or the fast corner.
proc balance_register_tree {mux_inst buffer_cell tolerance limit} {
  set block [ord::get_db_block]
  set mux [$block findInst $mux_inst]
  if {$mux eq "NULL"} {
    error "balance: no register clock mux $mux_inst"
  }
  set output [$mux findITerm Y]
  set location [$mux getLocation]
  set x [expr {[lindex $location 0] / double([$block getDefUnits])}]
  set y [expr {[lindex $location 1] / double([$block getDefUnits])}]
  set added 0
  while {$added < $limit} {
    set core [clock_means core_clk]
    set register [clock_means reg_clk]
    set late {}
    foreach corner [dict keys $core] {
      lappend late [expr {[dict get $core $corner] - [dict get $register $corner]}]
    }
    puts [format "  register tree %2d buffers: core less register %s ps" $added \
      [join [lmap corner [dict keys $core] value $late {format "%s %+.1f" $corner $value}] ", "]]
    if {[tcl::mathfunc::min {*}$late] < $tolerance} break
    set net [$output getNet]
    insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] \
      -buffer_name reg_clk_delay_$added -net_name reg_clk_delay_net_$added -location [list $x $y]
    incr added
    estimate_parasitics -placement
  }
  utl::info FLW 905 "balance: $added delay buffers at the register tree's root"
}

# The register clock pins below a clock gate's output, through the tree's buffers and
# inverters, as the timer names them.
proc gate_sinks {gate} {
  set block [ord::get_db_block]
  set inst [$block findInst $gate]
  set sinks {}
  set nets [list [[$inst findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        foreach out [$load getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
      } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
        # The database escapes the brackets of a bus bit; the timer's names don't.
        lappend sinks [string map {\\ {}} "[$load getName]/CLK"]
      }
    }
  }
  return $sinks
}

# The tree builder gives each gated clock net a tree of its own below its gate and does not
# balance it against the ungated registers: on top run 27 the hub's core registers behind the
# cost broadcast's and the register sync's gates sat 40 to 85 ps ahead of the ungated ones
# (extraction, SS), with no register within 19 ps of the mean, so that the port budgets'
# reference (at_mean_arrival, the register nearest the mean) lay 21 ps off it and changed group
# between sessions. Delay buffers go in ahead of each such gate's clock pin until its registers'
# mean is within the tolerance of the ungated registers' at the slow corner.
proc balance_gated_trees {clock buffer_cell tolerance limit} {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates [$inst getName] }
  }
  set added 0
  for {set round 0} {$round < $limit} {incr round} {
    lassign [::clock_arrival::measure $clock] name pins means
    set slow {}
    dict for {pin corners} $pins {
      if {[dict exists $corners slow]} { dict set slow [get_full_name $pin] [expr {[dict get $corners slow] * 1e12}] }
    }
    set gated {}
    set groups {}
    foreach gate $gates {
      set times {}
      foreach sink [gate_sinks $gate] {
        if {[dict exists $slow $sink]} { lappend times [dict get $slow $sink]; dict set gated $sink 1 }
      }
      if {[llength $times]} { dict set groups $gate [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] }
    }
    set free {}
    dict for {sink time} $slow { if {![dict exists $gated $sink]} { lappend free $time } }
    if {![llength $free]} { error "balance: $clock reaches no ungated hub register" }
    set free_mean [expr {[tcl::mathop::+ {*}$free] / [llength $free]}]
    set early {}
    dict for {gate mean} $groups {
      puts [format "  gated tree %-40s %3d registers, mean %6.1f ps, ungated %6.1f ps (%d)" $gate \
        [llength [gate_sinks $gate]] $mean $free_mean [llength $free]]
      if {$mean < $free_mean - $tolerance} { lappend early $gate }
    }
    if {![llength $early]} break
    foreach gate $early {
      set inst [$block findInst $gate]
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell $buffer_cell -load_pins [list [get_pins $gate/CLK]] \
        -buffer_name [string map {. _} $gate]_delay$round \
        -location [list [expr {$x / double([$block getDefUnits])}] [expr {$y / double([$block getDefUnits])}]]
      incr added
    }
    estimate_parasitics -placement
  }
  utl::info FLW 907 "balance: $added delay buffers ahead of $clock's clock gates"
}
