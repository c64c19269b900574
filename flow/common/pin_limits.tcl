# Input transition limit on a block's timing view

# write_timing_model gives scalar checks, taken at the mode SDC's input transitions, and no
# limit on the pins. The limit is written onto every data input here, so that the top's
# repair and its electrical checks hold each pin to the transition the block was closed at.
proc limit_input_transition {lib_file transition_ps clock_pins} {
  set stream [open $lib_file]
  set text [read $stream]
  close $stream
  if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]} {
    error "pin limits: no time unit in $lib_file"
  }
  set value [expr {$unit eq "ps" ? $transition_ps : $transition_ps / 1000.0}]
  set lines {}
  set pin ""
  set limited 0
  foreach line [split $text \n] {
    if {[regexp {^\s*pin\(\"?([^\")]+)\"?\)} $line -> name]} {
      set pin $name
    }
    lappend lines $line
    if {$pin ne "" && [regexp {^(\s*)direction\s*:\s*input\s*;} $line -> indent] && $pin ni $clock_pins} {
      lappend lines "${indent}max_transition : $value;"
      incr limited
      set pin ""
    }
  }
  if {!$limited} {
    error "pin limits: no input pin found in $lib_file"
  }
  set stream [open $lib_file w]
  puts -nonewline $stream [join $lines \n]
  close $stream
  puts "pin limits: max_transition $transition_ps ps on $limited input pins of $lib_file"
}

# Clock transition limit on a block's timing view
#
# A view's checks and clocked output arcs hold the clock port's transition in its session (the
# tile's views are written at 22 ps, set_view_clock_transition in view_checks.tcl). On top run
# 25 the tree reached tile clock pins at up to 114 ps at SS (estimate), which took the tile's first clock
# buffer from 38 to 47 ps, a shift that flat timing sees and the view does not. Each clock pin
# is limited here to the transition that the session gives it, so that the top's electrical
# checks hold the tree to it.
proc limit_clock_transition {lib_file clock_pins} {
  set stream [open $lib_file]
  set text [read $stream]
  close $stream
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    error "pin limits: $lib_file does not time in ps"
  }
  set lines {}
  set pin ""
  set limited 0
  foreach line [split $text \n] {
    if {[regexp {^\s*pin\(\"?([^\")]+)\"?\)} $line -> name]} {
      set pin $name
    }
    lappend lines $line
    if {$pin in $clock_pins && [regexp {^(\s*)direction\s*:\s*input\s*;} $line -> indent]} {
      set transition [get_property [get_ports $pin] slew_max]
      if {![string is double -strict $transition] || $transition <= 0} {
        error "pin limits: the SDC gives clock port $pin no input transition"
      }
      lappend lines [format "%smax_transition : %.1f;" $indent $transition]
      puts "pin limits: max_transition $transition ps on clock pin $pin of $lib_file"
      incr limited
      set pin ""
    }
  }
  if {$limited != [llength $clock_pins]} {
    error "pin limits: $limited of [llength $clock_pins] clock pins found in $lib_file"
  }
  set stream [open $lib_file w]
  puts -nonewline $stream [join $lines \n]
  close $stream
}

# Output capacitance limit on a block's timing view
#
# write_timing_model gives outputs no max_capacitance, so the top's repair left a tile output
# driving 36 fF unbuffered, at a transition of about 210 ps at SS (top run 17). Each output is
# limited here to the load at which its slowest transition arc in this view reaches the
# transition that the block's inputs are held to, read off the arc's table by linear
# interpolation. Tile outputs that drive other tiles' inputs then meet those inputs' limit as
# long as the wire adds little, and the top's repair buffers longer nets near the pin.
proc output_capacitance_limits {text transition} {
  set limits {}
  set pin ""
  set output 0
  set index {}
  set curves {}
  set kind ""
  foreach line [split $text \n] {
    if {[regexp {^\s*pin\(\"?([^\")]+)\"?\)} $line -> name]} {
      if {$output && [llength $curves]} {
        dict set limits $pin [capacitance_at_transition $pin $curves $transition]
      }
      set pin $name
      set output 0
      set curves {}
      set kind ""
    } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*output\s*;} $line]} {
      set output 1
    } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
      set kind transition
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\(} $line]} {
      set kind ""
    } elseif {$kind eq "transition" && [regexp {^\s*index_1\(\"([^\"]*)\"\)} $line -> values]} {
      set index [split [string map {" " ""} $values] ,]
    } elseif {$kind eq "transition" && [regexp {^\s*values\(\"([^\"]*)\"\)} $line -> values]} {
      set values [split [string map {" " ""} $values] ,]
      if {[llength $values] != [llength $index]} {
        error "pin limits: $pin: a transition table of [llength $values] values on [llength $index] loads"
      }
      lappend curves [list $index $values]
      set kind ""
    }
  }
  if {$output && [llength $curves]} {
    dict set limits $pin [capacitance_at_transition $pin $curves $transition]
  }
  return $limits
}

# The largest load at which every curve stays at or under the transition
proc capacitance_at_transition {pin curves transition} {
  set limit ""
  foreach curve $curves {
    lassign $curve loads values
    set at [lindex $loads end]
    if {[lindex $values 0] > $transition} {
      set at [lindex $loads 0]
    } else {
      for {set i 1} {$i < [llength $loads]} {incr i} {
        set t1 [lindex $values $i]
        if {$t1 > $transition} {
          set c0 [lindex $loads [expr {$i - 1}]]
          set c1 [lindex $loads $i]
          set t0 [lindex $values [expr {$i - 1}]]
          set at [expr {$c0 + ($c1 - $c0) * ($transition - $t0) / ($t1 - $t0)}]
          break
        }
      }
    }
    if {$limit eq "" || $at < $limit} {
      set limit $at
    }
  }
  return $limit
}

proc limit_output_capacitance {lib_file transition_ps} {
  set stream [open $lib_file]
  set text [read $stream]
  close $stream
  if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]} {
    error "pin limits: no time unit in $lib_file"
  }
  if {![regexp {capacitive_load_unit\s*\(\s*1\s*,\s*(fF|pf|pF)\s*\)} $text -> cap_unit]} {
    error "pin limits: no capacitive load unit in $lib_file"
  }
  set transition [expr {$unit eq "ps" ? $transition_ps : $transition_ps / 1000.0}]
  set limits [output_capacitance_limits $text $transition]
  if {![dict size $limits]} {
    error "pin limits: no output pin with a transition table in $lib_file"
  }
  set lines {}
  set pin ""
  set limited 0
  set least ""
  foreach line [split $text \n] {
    if {[regexp {^\s*pin\(\"?([^\")]+)\"?\)} $line -> name]} {
      set pin $name
    }
    lappend lines $line
    if {$pin ne "" && [regexp {^(\s*)direction\s*:\s*output\s*;} $line -> indent] && [dict exists $limits $pin]} {
      set value [dict get $limits $pin]
      lappend lines "${indent}max_capacitance : [format %.4f $value];"
      incr limited
      if {$least eq "" || $value < [lindex $least 1]} {
        set least [list $pin $value]
      }
      set pin ""
    }
  }
  set stream [open $lib_file w]
  puts -nonewline $stream [join $lines \n]
  close $stream
  puts "pin limits: max_capacitance on $limited output pins of $lib_file at $transition_ps ps,\
    least [format %.2f [lindex $least 1]] $cap_unit on [lindex $least 0]"
}
