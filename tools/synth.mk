# Synthesis, the run-time SRAM views and the equivalence check of a netlist
# against the RTL. Included by the top Makefile, which runs from the root.

SYNTH_DIR ?= build/synth
KIT_DIR ?= build/kit
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_LIB := $(KIT_DIR)/$(SRAM).lib
SRAM_VIEWS := $(SRAM_LIB) $(KIT_DIR)/$(SRAM).lef
SLOW_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: synth sram-views equivalence

# run-time SRAM views
# The 0.04 ns slew limit on the address and mask pins is taken out of the
# Liberty, because no cell meets it, and the SDC's limit holds those pins.
# The LEF gets a gate area on every input, so that antenna repair sees them.
# Its met4 obstruction slivers outside the outer ring (x = 0.62 to 0.76 and
# 682.34 to 682.48) and between the rings (3.7 to 4.16 and 678.94 to 679.4)
# are taken out, because the GDS has no met4 there, and the power grid
# widens the rings into them where the met5 straps cross.
sram-views: $(SRAM_VIEWS)

$(KIT_DIR)/$(SRAM).lib: $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed -E '/^\s*max_transition\s*:\s*0\.04\s*;/d' $< > $@.tmp
	mv $@.tmp $@

$(KIT_DIR)/$(SRAM).lef: $(SRAM_KIT)/lef/$(SRAM).lef
	@mkdir -p $(@D)
	sed -E -e 's/^(\s*)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' \
	  -e '/^\s*LAYER\s+met4\s*;/,/^\s*(LAYER|END)/{/^\s*RECT\s+(0\.62\s+\S+\s+0\.76|3\.7\s+\S+\s+4\.16|678\.94\s+\S+\s+679\.4|682\.34\s+\S+\s+682\.48)\s+\S+\s*;/d}' \
	  $< > $@.tmp
	mv $@.tmp $@

# synthesis
synth: $(SYNTH_DIR)/santee_pcd.v $(SYNTH_DIR)/cells.txt

$(SYNTH_DIR)/santee_pcd.v: tools/synth.tcl $(RTL_FILES) constraints/santee_pcd_func.sdc $(SRAM_LIB)
	@mkdir -p $(@D)
	rm -rf $(SYNTH_DIR)/stages
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(SRAM_LIB) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -30 $(SYNTH_DIR)/synth.log; false; }
	grep -E '^(Warning|Note: \[FLOW-04[0-6]\]|Note: \[PROOF-001\])' $(SYNTH_DIR)/synth.log || true

# cell count, with logic cells counted as the sign-off size check does:
# macros apart, buffers and ties aside
$(SYNTH_DIR)/cells.txt: $(SYNTH_DIR)/santee_pcd.v
	gatesyn counts --lib $(SLOW_LIB) --lib $(SRAM_LIB) --top santee_pcd $< > $(SYNTH_DIR)/counts.txt
	awk '$$3 ~ /^sky130_fd_sc_hd__/ { cells += $$1 } \
	     $$3 ~ /__(buf|clkbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$$/ { buffers += $$1 } \
	     $$3 ~ /__conb_/ { ties += $$1 } \
	     $$3 ~ /__(df|sdf|edf|sedf|dl)[a-z]*_[0-9]+$$/ && $$3 !~ /clkp|dly/ { registers += $$1 } \
	     $$3 ~ /^sky130_sram_/ { macros += $$1 } \
	     END { printf "cells        %d\nlogic_cells  %d\nbuffers      %d\nties         %d\nregisters    %d\nmacros       %d\n", \
	           cells, cells - buffers - ties, buffers, ties, registers, macros }' $(SYNTH_DIR)/counts.txt > $@
	cat $@

# equivalence of a netlist with the RTL
# The checker refuses links and inputs in its own folder, so it runs in the
# real synthesis folder with its inputs in eq/. A stitched netlist
# (EQ_SCAN=1) is compared with scan_en low and without scan_out, which the
# RTL ties low.
NETLIST ?= $(SYNTH_DIR)/santee_pcd.v
EQ_DIR := $(SYNTH_DIR)/eq
EQ_SCAN ?= 0

# A netlist from a layout folder is read through layout_read, and only the
# others are prerequisites.
equivalence: $(filter-out build/layout-%,$(NETLIST)) $(SRAM_LIB)
	$(call layout_read,$(NETLIST))
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)
	gatesyn ref --top santee_pcd --lib $(SLOW_LIB) --lib $(SRAM_LIB) \
	    $(if $(filter 1,$(EQ_SCAN)),--remove-port scan_out) \
	    -o $(EQ_DIR)/ref.v --findings $(EQ_DIR)/findings.txt $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1
ifeq ($(EQ_SCAN),1)
	sed -E -e 's/^(\s*)output(\s+\[7:0\])?\s+scan_out\s*;/\1wire\2 scan_out;/' $(NETLIST) \
	    | sed -E -z 's/(module santee_pcd\s*\([^;]*)(,\s*scan_out\>|\<scan_out\s*,)/\1/' > $(EQ_DIR)/net.v
else
	cp $(NETLIST) $(EQ_DIR)/net.v
endif
	{ echo "input_paths:"; \
	  echo "  - ['eq/ref.v', 'eq/ref.v.boxes']"; \
	  echo "  - ['eq/net.v', 'eq/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'santee_pcd'"; \
	  echo "verilog_design2_top: 'santee_pcd'"; \
	  echo "liberty_files: ['$(SLOW_LIB)', '$(abspath $(SRAM_LIB))']"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'ring_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  $(if $(filter $(SYNTH_DIR)/santee_pcd.v,$(NETLIST)),echo "hints: ['stages']";) \
	  echo "threads: 4"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: 'eq/report.json'"; \
	  echo "log_file: 'eq/eqcheck.log'"; } > $(EQ_DIR)/job.yaml
	cd $$(realpath $(SYNTH_DIR)) && eqcheck --config eq/job.yaml

# equivalence of two netlists of the same design: REF_NETLIST and NETLIST
# Both carry the chains, so the scan ports stay in the comparison and
# scan_en is left free.
REF_NETLIST ?= build/layout-a/santee_pcd.scan.v
EQ_NETLISTS_NAME ?= eq_netlists
EQ_NETLISTS_DIR = $(SYNTH_DIR)/$(EQ_NETLISTS_NAME)

# Diodes have no function, and the router's final netlist leaves them all
# out while the placed netlist keeps the spare ones, so both copies drop every
# one-pin diode instance before the comparison.
EQ_DIODE_LINE = ^ *sky130_fd_sc_hd__diode_2 [^ ]+ \(\.DIODE\([^()]*\)\);$$

.PHONY: equivalence-netlists
equivalence-netlists: $(filter-out build/layout-%,$(REF_NETLIST) $(NETLIST)) $(SRAM_LIB)
	$(call layout_read,$(REF_NETLIST) $(NETLIST))
	rm -rf $(EQ_NETLISTS_DIR)
	mkdir -p $(EQ_NETLISTS_DIR)
	grep -v -E "$(EQ_DIODE_LINE)" $(REF_NETLIST) > $(EQ_NETLISTS_DIR)/ref.v
	grep -v -E "$(EQ_DIODE_LINE)" $(NETLIST) > $(EQ_NETLISTS_DIR)/net.v
	@if grep -q 'sky130_fd_sc_hd__diode' $(EQ_NETLISTS_DIR)/ref.v $(EQ_NETLISTS_DIR)/net.v; then \
	  echo "equivalence-netlists: FAIL (a diode instance in a form the filter does not take)"; exit 1; fi
	@echo "diode instances left out: $$(grep -c -E "$(EQ_DIODE_LINE)" $(REF_NETLIST)) of the reference, $$(grep -c -E "$(EQ_DIODE_LINE)" $(NETLIST)) of the netlist"
	{ echo "input_paths:"; \
	  echo "  - ['$(EQ_NETLISTS_NAME)/ref.v']"; \
	  echo "  - ['$(EQ_NETLISTS_NAME)/net.v']"; \
	  echo "verilog_design1_top: 'santee_pcd'"; \
	  echo "verilog_design2_top: 'santee_pcd'"; \
	  echo "liberty_files: ['$(SLOW_LIB)', '$(abspath $(SRAM_LIB))']"; \
	  echo "mode: replace"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'ring_clk']"; \
	  echo "control_rule: off"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: '$(EQ_NETLISTS_NAME)/report.json'"; \
	  echo "log_file: '$(EQ_NETLISTS_NAME)/eqcheck.log'"; } > $(EQ_NETLISTS_DIR)/job.yaml
	cd $$(realpath $(SYNTH_DIR)) && eqcheck --config $(EQ_NETLISTS_NAME)/job.yaml

# revision A's routed netlist against its placed netlist, the clock gate
# copies included, and a copy with one gate changed, which must fail
ROUTE_EQ_REF ?= build/layout-a/santee_pcd.place.v
ROUTE_EQ_NETLIST ?= build/layout-a/results/sky130hd/santee_pcd/a/6_final.v
ROUTE_EQ_BAD = $(SYNTH_DIR)/eq_route_bad.v

.PHONY: equivalence-route equivalence-route-bad
equivalence-route:
	$(MAKE) equivalence-netlists REF_NETLIST=$(ROUTE_EQ_REF) NETLIST=$(ROUTE_EQ_NETLIST) EQ_NETLISTS_NAME=eq_route_a

equivalence-route-bad:
	$(call layout_read,$(ROUTE_EQ_REF) $(ROUTE_EQ_NETLIST))
	sed '0,/sky130_fd_sc_hd__and2_1 /s//sky130_fd_sc_hd__or2_1 /' $(ROUTE_EQ_NETLIST) > $(ROUTE_EQ_BAD)
	! cmp -s $(ROUTE_EQ_NETLIST) $(ROUTE_EQ_BAD)
	! $(MAKE) equivalence-netlists REF_NETLIST=$(ROUTE_EQ_REF) NETLIST=$(ROUTE_EQ_BAD) EQ_NETLISTS_NAME=eq_route_bad > $(SYNTH_DIR)/eq_route_bad.log 2>&1
	grep -q 'Verdict: NOT-EQUIVALENT' $(SYNTH_DIR)/eq_route_bad/eqcheck.log
	@echo "equivalence-route-bad: the changed gate was found, as it must be"
