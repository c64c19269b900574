# Hand-off views of a finished block: the abstract, or the timing model of one corner

file mkdir $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)

if {$::env(VIEW) eq "lef"} {
  read_db $::env(FINAL_ODB)
  set bloated $::env(VIEWS_DIR)/${design}_bloated.lef
  write_abstract_lef -bloat_occupied_layers $bloated

  # The bloated abstract blocks the whole of the top layer, where the block has only its
  # supply straps, and those are pins already. Its obstruction on that layer is dropped so that
  # the top can route over the block between the straps.
  set top_layer $::env(TOP_SUPPLY_LAYER)
  set in [open $bloated]
  set out [open $::env(VIEWS_DIR)/$design.lef w]
  set in_obstruction 0
  set skip 0
  foreach line [split [string trimright [read $in] \n] \n] {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
      set skip 0
    }
    if {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set skip [expr {$layer eq $top_layer}]
    }
    if {!$skip} {
      puts $out $line
    }
  }
  close $in
  close $out
  file delete $bloated
  exit
}

# One corner a session: with several loaded, the fast view takes the slow clock-to-output.
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_db $::env(FINAL_ODB)
read_spef $::env(FINAL_SPEF)

# write_timing_model adds the input driver into every arc, the clock's too, so the mode SDC
# is read with its set_driving_cell and its output loads left out: the
# model counts the SDC's load into each clocked output arc besides the table's own, which made
# the tile's outputs 14.4 ps late (rt_index[7] at SS on tile run 8).
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
rename set_load sdc_set_load
proc set_load {args} {}
set ::clock_tree_built 1
source $::env(MODE_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
rename set_load {}
rename sdc_set_load set_load

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
source [file join [file dirname [info script]] view_checks.tcl]
set_view_clock_transition clk

write_timing_model -library_name ${design}_$::env(VIEW) -cell_name $design \
  $::env(VIEWS_DIR)/${design}_$::env(VIEW).lib

# The model's checks are written without the SDC's derates: measure them again with them.
derate_view_checks $::env(VIEWS_DIR)/${design}_$::env(VIEW).lib [list 10 20 40 $tile_input_transition]

source [file join [file dirname [info script]] pin_limits.tcl]
limit_input_transition $::env(VIEWS_DIR)/${design}_$::env(VIEW).lib $tile_input_transition clk
limit_clock_transition $::env(VIEWS_DIR)/${design}_$::env(VIEW).lib clk
limit_output_capacitance $::env(VIEWS_DIR)/${design}_$::env(VIEW).lib $tile_input_transition
