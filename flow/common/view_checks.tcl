# Setup and hold checks of a block's timing view, measured again under the mode's derates
#
# write_timing_model sets the mode SDC's port delays, loads and derates aside while it writes a
# view, so each input's setup and hold check is the block's margin without derates: data delay less
# clock latency plus the register's own check. The top cannot add the derate back, since its
# set_timing_derate -cell_delay scales the view's delay arcs and not its checks. On the tile
# that left the setup check of rt_ready at 92.3 ps at SS, where the derated margin is 103.3 ps
# (129.1 ps of late data, 92.2 ps of early clock, 66.4 ps of gate setup), and the top's reading
# through the view was 17.6 ps better than flat timing on top run 25.
#
# derate_view_checks measures each input's margins in the written view's own session, with the
# SDC's derates in force, by the model's own rule: an input delay of 0 against the input's
# clock, and for each transition the largest of data arrival less target clock delay plus the
# check (setup and recovery) or of target clock delay less data arrival plus the check (hold
# and removal). The model takes them at the SDC's input transition alone (80 ps at most on the
# tile), which read the tile's inputs up to 27 ps late against flat timing on top run 25, where
# the top delivers 15 to 30 ps; so they are measured at each input transition in TRANSITIONS
# (ps) and written over the view's scalar checks as tables on the constrained pin's transition.
# Every check arc in the view must get a value, and every value an arc, or the view is refused.
# The SDC's input transitions are set back afterwards.

# The clock transition that a tile's views are written at. The tile is closed with its clock
# port at the SDC's 45 ps, which changes only the latency that all its registers share, and the
# top drives each tile clock pin from a buffer of its own beside the pin (15 to 18 ps at SS on
# top run 26). Written at 45 ps, the views placed the tile's registers about 9 ps later at SS
# than flat timing did, which read every tile input that much worse and every output that much
# better (top run 26's port agreement), and was the whole of that run's flat setup miss. The
# views are therefore written at this transition, and limit_clock_transition makes it the
# clock pin's max_transition, so that the top's electrical checks hold the tree to what the
# views assume.
set ::view_clock_transition_ps 22.0

proc set_view_clock_transition {clock_ports} {
  set ports [get_ports $clock_ports]
  if {[llength $ports] != [llength $clock_ports]} {
    error "view checks: clock ports $clock_ports not all found"
  }
  set_input_transition $::view_clock_transition_ps $ports
  puts "view checks: [join $clock_ports {, }] written at a transition of $::view_clock_transition_ps ps"
}

proc derate_view_checks {lib_file transitions} {
  set clocks [all_clocks]
  if {[llength $clocks] != 1} {
    error "view checks: [llength $clocks] clocks in the mode, the rule is written for one"
  }
  set clock [lindex $clocks 0]
  set sources {}
  foreach source [get_property $clock sources] {
    lappend sources [get_full_name $source]
  }
  if {[llength $transitions] < 2} {
    error "view checks: [llength $transitions] input transitions, a table needs two or more"
  }

  set ports {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $sources} {
      lappend ports $port
    }
  }
  if {![llength $ports]} {
    error "view checks: no data input in the mode"
  }
  # The SDC's own transitions, to be set back
  set saved {}
  foreach port $ports {
    foreach delay {max min} {
      foreach transition {rise fall} {
        lappend saved [list $port $delay $transition [get_property $port slew_${delay}_$transition]]
      }
    }
  }

  # margins(pin,setup|hold,rise|fall) is a list of values in ps, one for each transition
  array set margins {}
  set first 1
  foreach slew $transitions {
    set_input_transition $slew $ports
    foreach port $ports {
      set name [get_full_name $port]
      set_input_delay 0 -clock $clock $port
      foreach side {setup hold} delay {max min} {
        foreach transition {rise fall} {
          set key $name,$side,$transition
          set worst ""
          foreach path_end [find_timing_paths -${transition}_from $port -path_delay $delay \
                              -group_path_count 1 -endpoint_path_count 1] {
            if {![$path_end is_check] && ![$path_end is_gated_clock]} {
              continue
            }
            set arrival [$path_end data_arrival_time]
            set latency [$path_end target_clk_delay]
            set check [$path_end margin]
            if {$side eq "setup"} {
              set margin [expr {($arrival - $latency + $check) * 1e12}]
            } else {
              set margin [expr {($latency - $arrival + $check) * 1e12}]
            }
            if {$worst eq "" || $margin > $worst} {
              set worst $margin
            }
          }
          if {$first} {
            if {$worst ne ""} {
              set margins($key) [list $worst]
            }
          } elseif {[info exists margins($key)] != ($worst ne "")} {
            error "view checks: $name has a $side check ($transition) at some input transitions and not at others"
          } elseif {$worst ne ""} {
            lappend margins($key) $worst
          }
        }
      }
    }
    set first 0
  }
  foreach entry $saved {
    lassign $entry port delay transition value
    set_input_transition -$delay -$transition $value $port
  }

  set stream [open $lib_file]
  set text [read $stream]
  close $stream
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    error "view checks: $lib_file does not time in ps"
  }
  set index [join [lmap slew $transitions {format %.5f $slew}] ", "]

  # The written view names each pin, then each of its check groups by timing_type
  # (setup_rising or hold_rising), each with a scalar rise_constraint and fall_constraint
  # holding one value. The table template goes in ahead of the view's first one.
  set lines {}
  set pin ""
  set side ""
  set transition ""
  set written 0
  set template 0
  set used {}
  foreach line [split $text \n] {
    if {!$template && [regexp {^(\s*)lu_table_template\(} $line -> indent]} {
      lappend lines "${indent}lu_table_template(view_check_transition) \{" \
        "${indent}  variable_1 : constrained_pin_transition;" \
        "${indent}  index_1(\"$index\");" "${indent}\}"
      set template 1
    }
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set side ""
    } elseif {[regexp {^\s*timing_type\s*:\s*(setup|hold)_rising\s*;} $line -> side]} {
    } elseif {[regexp {^\s*timing_type\s*:} $line]} {
      set side ""
    } elseif {$side ne "" && [regexp {^(\s*)(rise|fall)_constraint\(scalar\)(.*)$} $line -> indent transition rest]} {
      set line "${indent}${transition}_constraint(view_check_transition)$rest"
    } elseif {$side ne "" && $transition ne "" && [regexp {^(\s*)values\("([-0.-9]+)"\);\s*$} $line -> indent old]} {
      set key $pin,$side,$transition
      if {![info exists margins($key)]} {
        error "view checks: $lib_file has a $side check on $pin ($transition) that the derated timing does not find"
      }
      lappend lines "${indent}index_1(\"$index\");"
      set line [format {%svalues("%s");} $indent [join [lmap value $margins($key) {format %.5f $value}] ", "]]
      lappend used $key
      incr written
      set transition ""
    }
    lappend lines $line
  }
  if {!$template} {
    error "view checks: no lu_table_template in $lib_file to place the check table beside"
  }
  foreach key [array names margins] {
    if {$key ni $used} {
      error "view checks: derated timing finds [string map {, { }} $key] with no arc in $lib_file"
    }
  }
  if {!$written} {
    error "view checks: no setup or hold check in $lib_file"
  }
  set stream [open $lib_file w]
  puts -nonewline $stream [join $lines \n]
  close $stream
  puts "view checks: $written setup and hold tables of [llength $ports] inputs at [join $transitions {, }] ps written under the mode's derates into $lib_file"
}
