# trial ECO on revision A's routed database

ECO_DIR ?= build/eco-trial
ECO_START ?= build/layout-a
ECO_START_RESULTS = $(ECO_START)/results/sky130hd/santee_pcd/a
ECO_RESULTS = $(ECO_DIR)/results/sky130hd/santee_pcd/a
ECO_LOGS = $(ECO_DIR)/logs/sky130hd/santee_pcd/a
ECO_START_FILES = $(ECO_START_RESULTS)/6_final.odb $(ECO_START_RESULTS)/6_final.sdc \
  $(ECO_START)/kit/fill.json $(ECO_START)/kit/sky130hd.lyt

ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(abspath $(ECO_DIR)) \
  KIT_DIR=$(abspath $(KIT_DIR)) \
  REVISION=a \
  NUM_CORES=$(LAYOUT_CORES) \
  OPENROAD_EXE=/usr/local/bin/laypnr

# The start is read through layout_read, never built from here: a
# prerequisite on it would let make rebuild revision A's layout in place. The
# trial is therefore made again on every call.
$(ECO_DIR)/santee_pcd.gds: eco/trial.tcl flow/global_route.tcl flow/padding.tcl flow/stage_report.tcl \
  flow/layout_report.tcl flow/gds_pins.py tools/eco.mk FORCE
	$(call layout_read,$(ECO_START)/santee_pcd.final.def $(ECO_START)/santee_pcd.gds)
	@for file in $(ECO_START_FILES); do test -f $$file || { echo "eco-trial: FAIL (no $$file)"; exit 1; }; done
	rm -rf $(ECO_DIR)
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_START_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_START_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	ECO_START_DB=$(abspath $(ECO_START_RESULTS)/6_final.odb) ECO_START_SDC=$(abspath $(ECO_START_RESULTS)/6_final.sdc) \
	  ECO_FILL_RULES=$(abspath $(ECO_START)/kit/fill.json) \
	  $(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/trial.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  > /dev/null || { tail -20 $(ECO_LOGS)/6_0_eco.log; false; }
	$(ECO_FLOW) do-6_report > /dev/null || { tail -20 $(ECO_LOGS)/6_report.log; false; }
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=final_def \
	  STAGE_DB=6_final.odb STAGE_SDC=6_final.sdc STAGE_DEF=$(abspath $(ECO_DIR)/santee_pcd.final.def) \
	  > /dev/null || { tail -20 $(ECO_LOGS)/final_def.log; false; }
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/layout_report.tcl RUN_LOG_NAME_STEM=final_report \
	  STAGE_DB=6_final.odb STAGE_SDC=6_final.sdc STAGE_PARASITICS=extracted \
	  STAGE_REPORT=$(abspath $(ECO_DIR)/santee_pcd.final.rpt) \
	  > /dev/null || { tail -20 $(ECO_LOGS)/final_report.log; false; }
	$(ECO_FLOW) do-gds KLAYOUT_TECH_FILE=$(abspath $(ECO_START)/kit/sky130hd.lyt) \
	  > $(ECO_LOGS)/gds.log || { tail -20 $(ECO_LOGS)/gds.log; false; }
	klayout -zz -rd input=$(ECO_RESULTS)/6_final.gds -rd output=$(abspath $(ECO_DIR))/santee_pcd.tmp.gds \
	  -r flow/gds_pins.py
	mv $(ECO_DIR)/santee_pcd.tmp.gds $@
	grep '^eco:' $(ECO_LOGS)/6_0_eco.log
	cat $(ECO_DIR)/santee_pcd.final.rpt

.PHONY: eco-trial
eco-trial: $(ECO_DIR)/santee_pcd.gds

# li1 and the layers below it against revision A's GDS
ECO_BASE_GDS ?= $(ECO_START)/santee_pcd.gds
ECO_COMPARE = $(PYTHON_EXE) scripts/compare_li1.py

.PHONY: eco-li1 eco-li1-bad
eco-li1: scripts/compare_li1.py
	$(call layout_read,$(ECO_BASE_GDS))
	@test -f $(ECO_DIR)/santee_pcd.gds || { echo "$@: FAIL (no $(ECO_DIR)/santee_pcd.gds, run make eco-trial)"; exit 1; }
	$(ECO_COMPARE) $(ECO_BASE_GDS) $(ECO_DIR)/santee_pcd.gds

# A copy of the trial GDS with the li1 pad of one via moved off its pin must
# fail the comparison on li1.
eco-li1-bad: scripts/compare_li1.py
	$(call layout_read,$(ECO_BASE_GDS))
	@test -f $(ECO_DIR)/santee_pcd.gds || { echo "$@: FAIL (no $(ECO_DIR)/santee_pcd.gds, run make eco-trial)"; exit 1; }
	@mkdir -p $(ECO_DIR)/li1-bad
	$(ECO_COMPARE) --move-pad $(ECO_DIR)/santee_pcd.gds $(ECO_DIR)/li1-bad/santee_pcd.gds
	! $(ECO_COMPARE) $(ECO_BASE_GDS) $(ECO_DIR)/li1-bad/santee_pcd.gds > $(ECO_DIR)/li1-bad/compare.log 2>&1
	cat $(ECO_DIR)/li1-bad/compare.log
	grep -qE '^li1 .* 1 differences' $(ECO_DIR)/li1-bad/compare.log
	grep -q '^compare_li1: FAIL (li1 of ' $(ECO_DIR)/li1-bad/compare.log
	@echo "eco-li1-bad: the comparison failed on the moved pad, as it must"
