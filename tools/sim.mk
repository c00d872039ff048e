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

# Label latency: every run of the top bench with a bound check bound into the
# design, on the RTL in the simulator. latency-bad repeats each run with the
# bound one below the worst latency that run measured, and each must fail on it.
LATENCY_DIR := build/latency
LATENCY_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
LATENCY_TESTS := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["plusargs"]))')
LATENCY_FILES := tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/models/sky130_fd_sc_hd__sdlclkp_4.v \
  $(RTL_FILES) $(LATENCY_BENCH) tests/latency/pcd_label_latency.sv
LATENCY_SIM = timeout 600 poppy sim -f $(LATENCY_DIR)/files.f --top santee_pcd_tb --seed 1 --threads 4 --build-threads 4

.PHONY: latency latency-bad
latency: $(LATENCY_FILES)
	@mkdir -p $(LATENCY_DIR)
	@printf '%s\n' $(LATENCY_FILES) > $(LATENCY_DIR)/files.f
	@failed=0; \
	for test in $(LATENCY_TESTS); do \
	  name=$${test#+test=}; log=$(LATENCY_DIR)/$$name.log; \
	  if $(LATENCY_SIM) $$test +period_ns=12.2 > $$log 2>&1 && grep -q '^BENCH PASS' $$log \
	    && test "$$(grep -c '^LATENCY label beam[01] worst' $$log)" = 2 && ! grep -q -E '^(ERROR|FATAL)' $$log; then \
	    grep '^LATENCY label' $$log | sed "s/^/$$name: /"; \
	  else \
	    echo "$$name: FAIL, see $$log"; grep -m 5 -E '^(ERROR|FATAL)|FAIL' $$log || tail -n 5 $$log; failed=1; \
	  fi; \
	done; \
	test $$failed = 0

latency-bad: latency
	@failed=0; \
	for test in $(LATENCY_TESTS); do \
	  name=$${test#+test=}; log=$(LATENCY_DIR)/$$name.bad.log; \
	  worst=$$(sed -n 's/^LATENCY label beam[01] worst \([0-9][0-9]*\) .*/\1/p' $(LATENCY_DIR)/$$name.log | sort -n | tail -n 1); \
	  bound=$$((worst - 1)); \
	  if $(LATENCY_SIM) -DLATENCY_BOUND=$$bound $$test +period_ns=12.2 > $$log 2>&1; then \
	    echo "$$name: FAIL, passed with the bound at $$bound"; failed=1; \
	  elif grep -q '^BENCH PASS' $$log && grep -q "over the bound of $$bound" $$log; then \
	    echo "$$name: fails with the bound at $$bound, as it must"; \
	  else \
	    echo "$$name: FAIL, failed with the bound at $$bound but not on the bound, see $$log"; failed=1; \
	  fi; \
	done; \
	test $$failed = 0
