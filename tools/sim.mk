# Four-state simulation of the reset: no control output may be unknown once
# both resets have been released. Runs the simulator on the RTL.

XCHECK_DIR := build/xcheck
XCHECK_FILES := $(RTL_FILES) tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
  tb/models/sky130_fd_sc_hd__sdlclkp_4.v tests/xcheck/santee_pcd_xcheck_tb.sv

.PHONY: xcheck
xcheck: $(XCHECK_FILES)
	@mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(XCHECK_FILES) > $(XCHECK_DIR)/files.f
	poppy sim -f $(XCHECK_DIR)/files.f --top santee_pcd_xcheck_tb --seed 1 > $(XCHECK_DIR)/xcheck.log 2>&1 \
	  || { tail -20 $(XCHECK_DIR)/xcheck.log; false; }
	@grep -q '^XCHECK PASS' $(XCHECK_DIR)/xcheck.log || { tail -20 $(XCHECK_DIR)/xcheck.log; false; }
	@grep '^XCHECK' $(XCHECK_DIR)/xcheck.log
