lassign $argv out sram_lib
set sources [lrange $argv 2 end]
set kit $env(PDK_ROOT)/sky130A/libs.ref
set platform $env(FLOW_HOME)/platforms/sky130hd

set_thread_count 4

# libraries, slow corner first since it sets the units
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $sram_lib
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# Probe and low-power cells are barred as in the platform. Scan flops are
# left to the scan swap after the floorplan, and enable flops are barred too,
# because their scan twin (sedfxtp) is about 0.2 ns slower than sdfxtp at ss.
set_dont_use {
    sky130_fd_sc_hd__probe_p_*
    sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__sdf*
    sky130_fd_sc_hd__sedf*
    sky130_fd_sc_hd__edf*
}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

# registers as written, for the register-by-register checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n ring_rst_n}

# Paths between registers get 5% more than the SDC's derate, to leave room
# for the scan muxes that the layout flow adds.
set_layout_estimate -figures {derate 0.05}

read_rtl -top santee_pcd {*}$sources
read_sdc -read_dir /opt/signoff constraints/santee_pcd_func.sdc

# The clock gates stay as instantiated, also where an enable is constant.
set clock_gates [get_cells -hierarchical -filter "ref_name == sky130_fd_sc_hd__sdlclkp_4"]
puts "keeping [llength $clock_gates] clock gates"
set_dont_touch $clock_gates

synthesize -stages $out/stages

report_results > $out/results.txt
report_checks -path_count 4 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage -flat > $out/usage.txt
write_netlist $out/santee_pcd.v
