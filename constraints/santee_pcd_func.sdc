# clocks
create_clock -name clk -period 12.2 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so it carries twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# functional mode: scan shift off, reset synchronizers in use
# The layout flow leaves both free, so that its hold repair also covers the
# shift paths along the chains; sign-off holds them here.
if {![info exists ::env(FLOW_SCAN_FREE)] || !$::env(FLOW_SCAN_FREE)} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk ring_clk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# The SRAM address and mask pins ask for 0.04 ns, which no cell drives, so the
# whole design is held to 0.75 ns instead.
set_max_transition 0.75 [current_design]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# photon events, west
set event_inputs [get_ports {event0_valid event0_data[*] event1_valid event1_data[*]}]
set event_outputs [get_ports {event0_ready event1_ready}]
set_input_delay {*}$core_edge -max 5.5 $event_inputs
set_input_delay {*}$core_edge -min 0.0 $event_inputs
set_output_delay {*}$core_edge -max 5.5 $event_outputs
set_output_delay {*}$core_edge -min 0.0 $event_outputs

# labeled bins, east
set label_inputs [get_ports {label0_ready label1_ready}]
set label_outputs [get_ports {label0_valid label0_data[*] label1_valid label1_data[*]}]
set_input_delay {*}$core_edge -max 4.9 $label_inputs
set_input_delay {*}$core_edge -min 0.0 $label_inputs
set_output_delay {*}$core_edge -max 4.9 $label_outputs
set_output_delay {*}$core_edge -min 0.0 $label_outputs

# register ring, south
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_edge -max 20.0 $ring_inputs
set_input_delay {*}$ring_edge -min 0.0 $ring_inputs
set_output_delay {*}$ring_edge -max 20.0 $ring_outputs
set_output_delay {*}$ring_edge -min 0.0 $ring_outputs

# scan, north
# The chains stay connected in this mode, so their ports get the shift budget
# on the core clock to leave no path unconstrained.
set scan_budget [expr {0.4 * 12.2}]
set_input_delay {*}$core_edge -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {scan_in[*]}]
# Chain 7 ends on the ring flops, behind its lockup latch, so its output
# counts from ring_clk.
set_output_delay {*}$core_edge -max $scan_budget [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$ring_edge -max $scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$ring_edge -min 0.0 [get_ports {scan_out[7]}]

# resets
# Both resets are asynchronous and released through their own synchronizer,
# so the pins are bounded to one core period with no hold check.
set_max_delay 12.2 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# clock crossings
# The register ring hands bundles over through toggle handshakes and two-flop
# synchronizers. Each register path between the clocks is bounded to one core
# period, which keeps the held bundle ahead of its synchronized request. The
# same bound times the core reset into the synchronizer that releases it on
# ring_clk.
set_max_delay 12.2 -ignore_clock_latency -from [get_clocks clk] -to [all_registers -clock ring_clk]
set_max_delay 12.2 -ignore_clock_latency -from [get_clocks ring_clk] -to [all_registers -clock clk]
set_false_path -hold -from [get_clocks clk] -to [all_registers -clock ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [all_registers -clock clk]
