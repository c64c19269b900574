# katabatic, functional mode (ps, fF)

# Clocks
create_clock -name core_clk -period 888.8 [get_ports core_clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode: test_mode low selects the functional clocks and releases the domain resets to their synchronizers
set_case_analysis 0 [get_ports test_mode]
# Mode: scan_en low makes every scan flop capture its functional input
set_case_analysis 0 [get_ports scan_en]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set reg_edge [at_mean_arrival reg_clk]

# Point links
set point_in [get_ports -filter "direction == input" pt_*]
set point_out [get_ports -filter "direction == output" pt_*]
set_input_delay {*}$core_edge -max 311 $point_in
set_input_delay {*}$core_edge -min 0 $point_in
set_output_delay {*}$core_edge -max 356 $point_out
set_output_delay {*}$core_edge -min 0 $point_out

# Rate links
set rate_in [get_ports -filter "direction == input" rt_*]
set rate_out [get_ports -filter "direction == output" rt_*]
set_input_delay {*}$core_edge -max 311 $rate_in
set_input_delay {*}$core_edge -min 0 $rate_in
set_output_delay {*}$core_edge -max 356 $rate_out
set_output_delay {*}$core_edge -min 0 $rate_out

# Commit link
set commit_in [get_ports -filter "direction == input" cm_*]
set commit_out [get_ports -filter "direction == output" cm_*]
set_input_delay {*}$core_edge -max 445 $commit_in
set_input_delay {*}$core_edge -min 0 $commit_in
set_output_delay {*}$core_edge -max 445 $commit_out
set_output_delay {*}$core_edge -min 0 $commit_out

# Register port
set register_in [get_ports -filter "direction == input" rp_*]
set register_out [get_ports -filter "direction == output" rp_*]
set_input_delay {*}$reg_edge -max 1800 $register_in
set_input_delay {*}$reg_edge -min 0 $register_in
set_output_delay {*}$reg_edge -max 1800 $register_out
set_output_delay {*}$reg_edge -min 0 $register_out

# Scan ports
# Chains 0 to 33 hold core flops and chain 34 the register domain's, so each port is timed
# against the clock of the flops it reaches.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 34} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set register_scan_in [get_ports {scan_in[34]}]
set register_scan_out [get_ports {scan_out[34]}]
set_input_delay {*}$core_edge -max 444 $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max 444 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$reg_edge -max 1800 $register_scan_in
set_input_delay {*}$reg_edge -min 0 $register_scan_in
set_output_delay {*}$reg_edge -max 1800 $register_scan_out
set_output_delay {*}$reg_edge -min 0 $register_scan_out
# Scan data moves only in shift. With scan_en held low every flop captures D, so no setup relation from
# scan_in or to scan_out is a functional transfer; the shift SDC times them. Hold stays checked.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]

# Resets
set_input_delay {*}$core_edge 0 [get_ports core_rst_n]
set_input_delay {*}$reg_edge 0 [get_ports reg_rst_n]
# core_rst_n is asynchronous and enters only the core reset synchronizer. The bound keeps its wire within
# one core cycle of that synchronizer; a hold check has no meaning for an asynchronous pin.
set_max_delay 888.8 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
# reg_rst_n is asynchronous and enters only the register reset synchronizer, bounded the same way.
set_max_delay 888.8 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# Domain crossings
# core_clk and reg_clk are asynchronous. Every crossing between them goes through the reg_sync handshake.
# The launch copy changes only when the register side raises a request, and the core takes it at the rise
# of its synchronized request, two or more core cycles later. The counter snapshot changes only while the
# acknowledge is low: at a capture, in the core cycle in which the acknowledge rises, and, while the core is
# in reset, in cycles in which its synchronized request and acknowledge are both low, when it takes the
# cleared counters. The register side takes it on its synchronized acknowledge, two or more reg_clk cycles
# after the acknowledge rose, and the acknowledge falls only after the synchronized request has fallen,
# two or more core cycles after the register side took the snapshot. A core reset does not move the
# acknowledge, and a register reset, held at least 4 reg_clk cycles, lasts until the core has let the
# acknowledge of an open round fall. Each direction's data is therefore still for at least two cycles of
# the receiving clock when it is taken, and is bounded to one core period (skew across the data bus)
# instead of being cut by a clock group.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# Hold across the handshake is not a single-edge relation between the two clocks.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
