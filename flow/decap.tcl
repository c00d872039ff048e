# Cells added after the floorplan (scan buffers, lockup latches, repair and
# tree buffers) get their supplies first, or the drop analysis skips them.
global_connect

# decap where the static drop is highest
# Capacitances are each cell's gate area at 8.4 fF/um2. The logic draws about
# 50 mW at 82 MHz, some 200 pF switched a cycle, and gets 2.5 times that.
analyze_power_grid -net VDD
insert_decap -target_cap 500 -cells {
  sky130_fd_sc_hd__decap_12 0.056
  sky130_fd_sc_hd__decap_8 0.034
  sky130_fd_sc_hd__decap_6 0.024
  sky130_fd_sc_hd__decap_4 0.0125
  sky130_fd_sc_hd__decap_3 0.007
}
global_connect
