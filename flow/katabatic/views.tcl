# Tile abstract and timing views from one of the tile's own databases

set view $::env(TILE_VIEW)
set views_dir $::env(VIEWS_DIR)
set stage [file rootname [file tail $::env(TILE_ODB)]]
file mkdir $views_dir

# Tile SDC files source each other from the repository root
cd $::env(KATABATIC_ROOT)

if {$view eq "lef"} {
    read_db $::env(TILE_ODB)
    set raw $views_dir/rate_tile_bloated.lef
    write_abstract_lef -bloat_occupied_layers $raw

    # The bloated abstract blocks all of M6, but the tile uses M6 only for its supply straps,
    # which are pins already. Dropping the M6 obstruction leaves the gaps between the straps
    # free for the top's routes over the tile.
    set in [open $raw]
    set out [open $views_dir/rate_tile.lef w]
    set in_obs 0
    set skip 0
    foreach line [split [string trimright [read $in] \n] \n] {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obs 1
        } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
            set in_obs 0
            set skip 0
        }
        if {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            set skip [expr {$layer eq "M6"}]
        }
        if {!$skip} {
            puts $out $line
        }
    }
    close $in
    close $out
    file delete $raw
    exit
}

# One corner per session: with several loaded, every view takes the slow clock-to-output
foreach lib $::env(TILE_LIBERTY) {
    read_liberty $lib
}
read_db $::env(TILE_ODB)

# Parasitics as good as the stage has: the final SPEF, extraction of the routed wires, or
# the placement estimate with the tile's own clock wire model.
set spef [file rootname $::env(TILE_ODB)].spef
if {$stage eq "6_final" && [file exists $spef]} {
    read_spef $spef
} elseif {$stage in {6_final 5_route}} {
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
} else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# write_timing_model counts the input driver into every arc, the clock's too, so the mode
# SDC is read with its set_driving_cell and its output loads left out: the
# model counts the SDC's load into each clocked output arc besides the table's own, which made
# the tile's outputs 14.4 ps late (rt_index[7] at SS on tile run 8).
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
rename set_load sdc_set_load
proc set_load {args} {}
set ::clock_tree_built [expr {$stage ne "3_place"}]
source $::env(TILE_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
rename set_load {}
rename sdc_set_load set_load

# Before the tree the clock stays ideal, and the model's insertion delay means nothing.
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]
source $::env(KATABATIC_ROOT)/flow/common/view_checks.tcl
set_view_clock_transition clk

report_worst_slack -max
report_worst_slack -min
report_tns

write_timing_model -library_name rate_tile_$view -cell_name rate_tile $views_dir/rate_tile_$view.lib

# The model's checks are written without the SDC's derates: measure them again with them.
derate_view_checks $views_dir/rate_tile_$view.lib [list 10 20 40 $tile_input_transition]

source $::env(KATABATIC_ROOT)/flow/common/pin_limits.tcl
limit_input_transition $views_dir/rate_tile_$view.lib $tile_input_transition clk
limit_clock_transition $views_dir/rate_tile_$view.lib clk
limit_output_capacitance $views_dir/rate_tile_$view.lib $tile_input_transition
