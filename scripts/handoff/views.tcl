# Hand-off views of one level, one view a session

source [file join [file dirname [file normalize [info script]]] common.tcl]

set view $::env(VIEW)
set design $::env(DESIGN)
set out [file normalize $::env(OUT)]
set work [file normalize $::env(WORK)]
file mkdir $out $work

if {![file exists $::env(ODB)]} {
  error "views: no database $::env(ODB)"
}

if {$view eq "abstract"} {
  read_db $::env(ODB)
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  set supply_layers $::env(SUPPLY_LAYERS)
  set open_layers $::env(OPEN_LAYERS)

  set polygon [$block getDieAreaPolygon]
  set points {}
  set vertices [$polygon getPoints]
  for {set index 0} {$index < [$vertices size]} {incr index} {
    set point [$vertices get $index]
    lappend points [list [$point x] [$point y]]
  }
  if {[lindex $points 0] eq [lindex $points end]} {
    set points [lrange $points 0 end-1]
  }

  # The outline as rectangles, in horizontal slabs between the heights of its corners
  set edges {}
  set heights {}
  foreach first $points second [concat [lrange $points 1 end] [lrange $points 0 0]] {
    lassign $first x0 y0
    lassign $second x1 y1
    lappend heights $y0
    if {$x0 == $x1 && $y0 != $y1} {
      lappend edges [list $x0 [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]]
    }
  }
  set heights [lsort -integer -unique $heights]
  set outline {}
  foreach bottom [lrange $heights 0 end-1] top [lrange $heights 1 end] {
    set crossings {}
    foreach edge $edges {
      lassign $edge x low high
      if {$low <= $bottom && $top <= $high} {
        lappend crossings $x
      }
    }
    foreach {left right} [lsort -integer $crossings] {
      lappend outline [list $left $bottom $right $top]
    }
  }

  set bloated $work/${design}_bloated.lef
  write_abstract_lef -bloat_occupied_layers $bloated
  set file [open $bloated]
  set lines [split [string trimright [read $file] \n] \n]
  close $file

  # Supply pins from the straps, each rail on every supply layer
  set supply_pins {}
  foreach net [$block getNets] {
    set use [$net getSigType]
    if {$use ni {POWER GROUND}} continue
    set shapes {}
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} continue
        set layer [[$box getTechLayer] getName]
        if {$layer ni $supply_layers} continue
        dict lappend shapes $layer [format "        RECT  %.3f %.3f %.3f %.3f ;" \
          [expr {double([$box xMin]) / $scale}] [expr {double([$box yMin]) / $scale}] \
          [expr {double([$box xMax]) / $scale}] [expr {double([$box yMax]) / $scale}]]
      }
    }
    foreach layer $supply_layers {
      if {![dict exists $shapes $layer]} {
        error "abstract: [$net getName] has no strap on $layer"
      }
    }
    lappend supply_pins "  PIN [$net getName]" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT"
    foreach layer $supply_layers {
      lappend supply_pins "      LAYER $layer ;" {*}[dict get $shapes $layer]
    }
    lappend supply_pins "    END" "  END [$net getName]"
  }

  # The abstract's own supply pins and obstructions are replaced. Every obstruction is cut to
  # the outline, so that a notch stays open on every layer, and the open layers keep only pins.
  set kept {}
  set obstructed {}
  set skip 0
  set section ""
  foreach line $lines {
    if {[regexp {^  PIN (\S+)$} $line -> pin]} {
      set section pin
      set pin_lines [list $line]
      continue
    }
    if {$section eq "pin"} {
      lappend pin_lines $line
      if {$line eq "  END $pin"} {
        set section ""
        if {![regexp {USE (POWER|GROUND) ;} [join $pin_lines \n]]} {
          lappend kept {*}$pin_lines
        }
      }
      continue
    }
    if {$line eq "  OBS"} {
      set section obs
      continue
    }
    if {$section eq "obs"} {
      if {$line eq "  END"} {
        set section ""
      } elseif {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
        set current $layer
      } elseif {[regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
        dict lappend obstructed $current [list $x0 $y0 $x1 $y1]
      } else {
        error "abstract: unexpected line in the obstructions: $line"
      }
      continue
    }
    if {$line eq "END $design"} {
      lappend kept {*}$supply_pins "  OBS"
      dict for {layer boxes} $obstructed {
        if {$layer in $open_layers} continue
        lappend kept "    LAYER $layer ;"
        foreach box $boxes {
          lassign $box x0 y0 x1 y1
          foreach rectangle $outline {
            lassign $rectangle left bottom right top
            set left [expr {max($x0, double($left) / $scale)}]
            set bottom [expr {max($y0, double($bottom) / $scale)}]
            set right [expr {min($x1, double($right) / $scale)}]
            set top [expr {min($y1, double($top) / $scale)}]
            if {$left < $right && $bottom < $top} {
              lappend kept [format "     RECT  %.3f %.3f %.3f %.3f ;" $left $bottom $right $top]
            }
          }
        }
      }
      lappend kept "  END"
    }
    lappend kept $line
  }
  if {![dict size $obstructed]} {
    error "abstract: $bloated has no obstructions"
  }

  set file [open $out/$design.lef w]
  puts $file [join $kept \n]
  close $file
  file delete $bloated
  puts "abstract: $out/$design.lef, outline of [llength $outline] rectangles, supply pins on $supply_layers"
  exit
}

# Timing model, constraints or idle power of one mode at one corner
set mode $::env(MODE)
set corner $::env(CORNER)
suppress_msg 1212
handoff_read_liberty $::env(LIBERTY) $work/liberty
foreach library $::env(MACRO_LIBERTY) {
  read_liberty $library
}
read_db $::env(ODB)
read_spef $::env(SPEF)

set missing [handoff_unannotated]
if {[llength $missing]} {
  error "parasitics: [llength $missing] loaded drivers have none in $::env(SPEF), such as [lrange $missing 0 4]"
}

set ::clock_tree_built 1
cd $::env(ROOT)
if {$view eq "idle"} {
  source $::env(MODE_SDC)
  set_propagated_clock [all_clocks]

  # Idle: the clocks run, every input holds still and every functional clock gate is closed.
  # This is a vectorless estimate, and macros count nothing here.
  set_power_activity -input -activity 0 -duty 0
  set enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "name == ENA"]
  if {[llength $enables]} {
    set_power_activity -pins $enables -activity 0 -duty 0
  }
  lassign [sta::design_power [sta::cmd_scene]] internal switching leakage total
  set file [open $::env(IDLE_OUT) w]
  puts $file [format "%.6f %.6f %d %s" [expr {$total * 1e3}] [expr {$leakage * 1e3}] [llength $enables] $corner]
  close $file
  puts [format "idle power: %.4f mW, leakage %.4f mW, %d clock gates closed" [expr {$total * 1e3}] \
    [expr {$leakage * 1e3}] [llength $enables]]
  exit
}

if {$view eq "sdc"} {
  source $::env(MODE_SDC)
  set_propagated_clock [all_clocks]
  set name ${design}_${mode}_[string tolower $::env(CORNER)].sdc
  set written $work/$name
  write_sdc -no_timestamp -digits 4 $written

  # The kit's libraries time in ps and fF, and the written constraints say so.
  set file [open $written]
  set text [read $file]
  close $file
  set file [open $out/$name w]
  puts $file "set_units -time ps -capacitance fF"
  puts -nonewline $file $text
  close $file
  puts "constraints: $out/$name"
  exit
}

# write_timing_model counts the input driver into every arc, the clock's too, so the mode SDC
# is read with its set_driving_cell and its output loads left out: the
# model counts the SDC's load into each clocked output arc besides the table's own, which made
# the tile's outputs 14.4 ps late (rt_index[7] at SS on tile run 8).
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
rename set_load sdc_set_load
proc set_load {args} {}
source $::env(MODE_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
rename set_load {}
rename sdc_set_load set_load

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
source [file join $::env(ROOT) flow common view_checks.tcl]
if {[info exists tile_input_transition]} {
  set_view_clock_transition clk
}

set name ${design}_${mode}_[string tolower $corner]
set written $work/$name.lib
write_timing_model -library_name $name -cell_name $design $written

# The model's checks are written without the SDC's derates: measure them again with them, over
# the input transitions that the tile is closed for. The top's views have two clocks, for which
# the rule is not written: their checks stay as the model writes them (README, Known weaknesses).
if {[info exists tile_input_transition]} {
  derate_view_checks $written [list 10 20 40 $tile_input_transition]
} else {
  puts "view checks: [llength [all_clocks]] clocks, the checks of $written left as the model writes them, without derates"
}

# The model writes the supplies as signal inputs. They become supply pins on the corner's
# voltage map, so that a power-aware reader ties them to the rails.
set file [open $written]
set text [read $file]
close $file
if {![regexp -line {^(\s*)nom_voltage\s*:\s*([0-9.]+)\s*;$} $text line indent voltage]} {
  error "timing model: no nom_voltage in $written"
}
set supplies {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "POWER"} {
    lappend supplies [$net getName] $voltage primary_power
  } elseif {[$net getSigType] eq "GROUND"} {
    lappend supplies [$net getName] 0.0 primary_ground
  }
}
set map $line
# A literal brace in the replacement would unbalance the loop's body, so it is made here.
set brace [format %c 123]
foreach {supply level type} $supplies {
  append map "\n${indent}voltage_map (\"$supply\", $level);"
  set pin [format {(\n\s*)pin\("%s"\) \{\n\s*direction : input;\n\s*capacitance : [0.]+;\n} $supply]
  set supply_pin "\\1pg_pin(\"$supply\") $brace\\1  voltage_name : \"$supply\";\\1  pg_type : $type;\n"
  if {[regsub $pin $text $supply_pin text] != 1} {
    error "timing model: no supply pin $supply in $written"
  }
}
set text [string map [list $line $map] $text]
set file [open $out/$name.lib w]
puts -nonewline $file $text
close $file
# The tile's view carries the pin limits of the view that the top was built and signed off
# with: its inputs' transition and its outputs' load.
if {[info exists tile_input_transition]} {
  source [file join $::env(ROOT) flow common pin_limits.tcl]
  limit_input_transition $out/$name.lib $tile_input_transition clk
  limit_clock_transition $out/$name.lib clk
  limit_output_capacitance $out/$name.lib $tile_input_transition
}
puts "timing model: $out/$name.lib"
