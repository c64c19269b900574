# Flat timing of katabatic with its eight rate_tile netlists, one mode and corner per session.
# With VIEW=hier the tiles are their Liberty views (TILE_LIB), as the hierarchical sign-off
# reads them, so that both readings of each top port can be compared (scripts/port_agreement.py).

set root [file dirname [file dirname [file normalize [info script]]]]
set mode $::env(MODE)
set view [expr {[info exists ::env(VIEW)] ? $::env(VIEW) : "flat"}]
if {$view ni {flat hier}} {
  error "VIEW is $view, not flat or hier"
}
set corner $::env(CORNER)
set out [file normalize $::env(OUT)]
set limits_file [file normalize $::env(LIMITS)]
file mkdir $out/liberty

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

# A warning while reading stops the run, with the step that gave it.
proc quietly {step script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$status} {
    error "$step: $message"
  }
  foreach line [split $text \n] {
    if {[regexp {^(Warning|Error)} $line]} {
      error "$step: $line"
    }
  }
}

suppress_msg 1212
# core_clk and reg_clk share no period that the timer will search for. Every path between them
# is bounded by set_max_delay, so the warning that each report repeats is dropped.
suppress_msg 1010

# Liberty
# The kit's ICG cells pass CLK to GCLK only under (ENA) + (!ENA * SE). With scan_en held at 1
# in shift the timer then lets no clock through, and every gated register is unclocked, so that
# condition is dropped from a copy of each sequential library.
set condition {(timing_type : combinational_fall;\s*\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";[ \t]*\n}
foreach library $::env(LIBERTY) {
  set file [open $library rb]
  set text [read $file]
  close $file
  if {[string match *.gz $library]} {
    set text [zlib gunzip $text]
  }
  if {[string first clock_gating_integrated_cell $text] >= 0} {
    if {![regsub -all $condition $text {\1} text]} {
      error "liberty: $library has clock gates without the expected condition"
    }
    set library $out/liberty/[file rootname [file tail $library]]
    set file [open $library wb]
    puts -nonewline $file $text
    close $file
  }
  quietly liberty {read_liberty $library}
}

# Netlists
set tile_netlist $::env(TILE_SIGNOFF)/layout/final.v
set top_netlist $::env(TOP_SIGNOFF)/layout/final.v
if {$view eq "hier"} {
  quietly liberty {read_liberty $::env(TILE_LIB)}
  set tile_netlist $::env(TILE_LIB)
}
quietly netlist {
  if {$view eq "flat"} {
    read_verilog $tile_netlist
  }
  read_verilog $top_netlist
  link_design -no_black_boxes katabatic
}
set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == rate_tile" *] {get_full_name $cell}]]
if {[llength $tiles] != 8} {
  error "netlist: $top_netlist has [llength $tiles] rate_tile instances, not 8"
}
set children [[sta::find_instance [lindex $tiles 0]] child_iterator]
set empty [expr {![$children has_next]}]
$children finish
if {$view eq "hier" && !$empty} {
  error "netlist: [lindex $tiles 0] has cells inside, so it is not the view $tile_netlist"
} elseif {$view eq "flat" && $empty} {
  error "netlist: [lindex $tiles 0] is empty, so $tile_netlist holds no rate_tile"
}
puts "netlist: [llength [sta::network_leaf_instances]] cells"

# Parasitics
# The top's SPEF must be read first. Read after the tiles' SPEF, it leaves every net that
# crosses a tile pin without parasitics on both sides.
quietly parasitics {
  read_spef $::env(TOP_SIGNOFF)/parasitics/$corner.spef
  if {$view eq "flat"} {
    foreach tile $tiles {
      read_spef -path $tile $::env(TILE_SIGNOFF)/parasitics/$corner.spef
    }
  }
}

# Annotation by level
# A driver counts where its net has a load. Unannotated and partly annotated drivers are listed
# with one leading space, and the loads that a partly annotated driver misses with two.
proc level {name} {
  expr {$::view eq "flat" && [regexp {^(u_tile\[\d+\])/} $name -> tile] ? $tile : "top"}
}
proc loaded {pin} {
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        $edges finish
        return 1
      }
    }
    $edges finish
  }
  return 0
}
set levels [expr {$view eq "flat" ? [concat top $tiles] : "top"}]
foreach name $levels {
  set drivers($name) 0
  set missing($name) 0
}
foreach pin [get_pins -hierarchical -filter "direction == output" *] {
  if {![$pin is_hierarchical] && [loaded $pin]} {
    incr drivers([level [get_full_name $pin]])
  }
}
foreach port [get_ports -filter "direction == input" *] {
  if {[loaded [sta::find_pin [get_full_name $port]]]} {
    incr drivers(top)
  }
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set file [open $out/annotation.rpt w]
puts $file $text
close $file
if {[regexp -all -line {^Found \d+ (partially )?unannotated drivers\.$} $text] != 2} {
  error "parasitics: cannot read report_parasitic_annotation"
}
foreach line [split $text \n] {
  if {$line eq "" || [string match Found* $line] || [regexp {^  \S+$} $line]} continue
  if {![regexp {^ (\S+)$} $line -> name]} {
    error "parasitics: cannot read '$line' in report_parasitic_annotation"
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "parasitics: report_parasitic_annotation names $name, which is no pin"
  }
  if {[loaded $pin]} {
    incr missing([level [get_full_name $pin]])
  }
}
set shares {}
foreach name $levels {
  set share [expr {$drivers($name) ? 100.0 * ($drivers($name) - $missing($name)) / $drivers($name) : 0.0}]
  lappend shares "$name [format %.2f $share]%"
  if {$missing($name) || !$drivers($name)} {
    fail "parasitics: $name has $missing($name) of $drivers($name) loaded drivers without parasitics"
  }
}
puts "annotated: [join $shares {, }]"

# Mode constraints
# The SDC comes after the SPEF and sets its port loads before its first timing query, the mean
# clock arrival, because a load set after that is timed wrongly until the SPEF is read again.
# clock_tree_built makes that query propagate the clocks. Over the flat netlist the mean counts
# the tiles' registers too.
set ::clock_tree_built 1
cd $root
quietly constraints {source constraints/katabatic_$mode.sdc}
cd $out

# Propagated clocks, 5% OCV, and the recovery, removal and gating checks
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set_cmd_units -time ns -capacitance fF
write_sdc -no_timestamp -digits 4 $out/constraints.sdc

# Clock limits
# For each key the first entry whose name (clock or source port) and modes match binds.
set reader {
import sys, tomllib
for clock in tomllib.load(open(sys.argv[1], "rb"))["timing"]["clock"]:
    names = clock["name"] if isinstance(clock["name"], list) else [clock["name"]]
    hold, setup = clock.get("uncertainty_ns", ["-", "-"])
    print(",".join(names), ",".join(clock.get("modes", ["*"])), clock.get("period_ns", "-"), hold, setup)
}
set limits [split [string trim [exec python3 -c $reader $limits_file]] \n]
set file [open $out/constraints.sdc]
set sdc [read $file]
close $file
foreach clock [all_clocks] {
  set name [get_name $clock]
  set aliases [concat $name [lmap pin [$clock sources] {get_full_name $pin}]]
  array unset bound
  foreach line $limits {
    lassign $line names modes period hold setup
    if {$modes ne "*" && $mode ni [split $modes ,]} continue
    set named 0
    foreach pattern [split $names ,] {
      if {[lsearch -glob $aliases $pattern] >= 0} {
        set named 1
      }
    }
    if {!$named} continue
    foreach key {period hold setup} {
      if {![info exists bound($key)] && [set $key] ne "-"} {
        set bound($key) [set $key]
      }
    }
  }
  if {![info exists bound(period)] && ![info exists bound(setup)]} {
    fail "limits: no clock entry in $limits_file covers $name in $mode"
    continue
  }
  set period [sta::time_sta_ui [$clock period]]
  if {[info exists bound(period)] && $period > $bound(period) + 1e-6} {
    fail "limits: $name has a period of [format %.4f $period] ns, above $bound(period) ns"
  }
  set uncertainty(setup) 0
  set uncertainty(hold) 0
  foreach {-> side value objects} [regexp -all -inline -line {^set_clock_uncertainty(?: -(setup|hold))? (\S+) (.+)$} $sdc] {
    if {$name ni [string map {"[get_clocks " "" "]" "" "{" "" "}" ""} $objects]} continue
    foreach key [expr {$side eq "" ? {setup hold} : $side}] {
      set uncertainty($key) $value
    }
  }
  foreach side {setup hold} {
    if {[info exists bound($side)] && $uncertainty($side) < $bound($side) - 1e-6} {
      fail "limits: $name has a $side uncertainty of $uncertainty($side) ns, below $bound($side) ns"
    }
  }
}

# Constraint coverage
# An input without a delay may stay so only where case analysis stops it at its first gates,
# as the clock ports that the mode does not use stop at the clock muxes.
proc live {pin} {
  set queue [list $pin]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue pin]
    if {[dict exists $seen $pin]} continue
    dict set seen $pin 1
    if {[$pin is_top_level_port] && [get_property $pin direction] ne "input"} {
      return 1
    }
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      set count 0
      while {[$edges has_next]} {
        set edge [$edges next]
        incr count
        if {[$edge is_disabled_constant]} continue
        if {[$edge role] ni {wire combinational}} {
          $edges finish
          return 1
        }
        lappend queue [$edge to_pin]
      }
      $edges finish
      # a data pin ends here, its checks hang from the clock pin
      if {$count == 0} {
        return 1
      }
    }
  }
  return 0
}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops -multiple_clock \
  -no_input_delay -no_output_delay
set text [sta::redirect_string_end]
set file [open $out/check_setup.rpt w]
puts $file $text
close $file
set heading ""
foreach line [split $text \n] {
  if {[regexp {^Warning: (.*)} $line -> heading] || [string trim $line] eq ""} continue
  set name [string trim $line]
  if {[string match *set_input_delay* $heading] && ![live [sta::find_pin $name]]} continue
  fail "constraints: $heading $name"
}

# Slack
set summary {}
foreach {side word} {max setup min hold} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  lappend summary [format "%s WNS %.4f TNS %.4f" $word $worst $total]
  if {$worst >= 1e20} {
    fail "$word: no path is timed"
  } elseif {$worst < 0} {
    fail "$word: worst slack [format %.4f $worst] ns"
  }
  report_checks -path_delay $side -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 4 > $out/$word.rpt
}

# Each data port's worst slack, for the comparison of the flat and the hierarchical reading
proc write_ports {file_name} {
  set file [open $file_name w]
  puts $file "port\tdirection\tsetup_ns\thold_ns"
  foreach port [lsort -dictionary [lmap port [concat [all_inputs -no_clocks] [all_outputs]] {get_full_name $port}]] {
    set pin [sta::find_pin $port]
    set values {}
    foreach property {slack_max slack_min} {
      set value [get_property $pin $property]
      lappend values [expr {$value eq "" || abs($value) >= 1e20 ? "-" : [format %.4f $value]}]
    }
    puts $file [join [list $port [get_property $pin direction] {*}$values] \t]
  }
  close $file
}
write_ports $out/ports.tsv

# The register that each clock's port budgets are referred to (at_mean_arrival: the one nearest
# the mean over the registers that the reading sees, the tiles' too in the flat one), and its
# clock arrival midway between early and late.
set file [open $out/reference.tsv w]
puts $file "clock\treference\tarrival_ps"
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock label
  set pin $::clock_arrival::chosen($key)
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times $clock]} {
    error "reference: no arrival of $clock at $label"
  }
  set arrival [lindex [dict values [dict get $times $clock]] 0]
  puts $file [format "%s\t%s\t%.1f" $clock $label [expr {$arrival * 1e12}]]
  puts [format "$view reference %s: %s at %.1f ps" $clock $label [expr {$arrival * 1e12}]]
}
close $file

# The views' arcs are read as sign-off reads them. write_timing_model sets the SDC's derates aside
# while it writes a view, so its delay arcs hold none and the mode SDC's 5% applies to them once
# (tile run 8 with and without the derates gave the same view); its input checks are measured
# again under the derates when the view is written (flow/common/view_checks.tcl).

puts "$view $mode $corner: [join $summary {, }] ns: [expr {[llength $failures] ? "FAIL" : "PASS"}]"
exit [expr {[llength $failures] > 0}]
