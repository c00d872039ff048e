REVISION ?= a
LAYOUT_DIR := build/layout-$(REVISION)
LAYOUT_NETLIST ?= build/synth/santee_pcd.v
KIT_DIR ?= build/kit
LAYOUT_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
LAYOUT_RESULTS := $(LAYOUT_DIR)/results/sky130hd/santee_pcd/$(REVISION)
LAYOUT_LOGS := $(LAYOUT_DIR)/logs/sky130hd/santee_pcd/$(REVISION)
STAMPS := $(LAYOUT_DIR)/stamps
LAYOUT_SRAM_VIEWS := $(KIT_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef $(KIT_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lib

# OpenROAD-flow-scripts, once with the router and once with OpenROAD itself
# for the steps that read DEF and draw.
LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(abspath $(LAYOUT_DIR)) \
  KIT_DIR=$(abspath $(KIT_DIR)) \
  REVISION=$(REVISION) \
  NUM_CORES=$(LAYOUT_CORES)
ROUTER_FLOW = $(LAYOUT_FLOW) OPENROAD_EXE=/usr/local/bin/laypnr \
  SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST))
OPENROAD_FLOW = $(LAYOUT_FLOW) OPENROAD_EXE=$(shell command -v openroad)

# Stages are redone when the content of their inputs changes. A stamp holds
# the hash of a stage's inputs and is rewritten only when the hash differs,
# so make's date check follows the content.
define content_stamp
	@mkdir -p $(dir $@)
	@{ echo "$(REVISION)"; sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

.PHONY: FORCE
FORCE:

FLOORPLAN_INPUTS := $(LAYOUT_NETLIST) constraints/santee_pcd_func.sdc $(LAYOUT_SRAM_VIEWS) \
  flow/config.mk flow/floorplan.tcl flow/pins.tcl flow/scan_swap.tcl flow/macros.tcl \
  flow/blockages.tcl flow/tapcell.tcl flow/pdn.tcl tools/pnr.mk
PLACE_INPUTS := $(STAMPS)/floorplan.sha flow/config.mk flow/padding.tcl flow/stage_report.tcl \
  flow/scan_stitch.tcl

$(STAMPS)/floorplan.sha: $(FLOORPLAN_INPUTS) FORCE
	$(content_stamp)

$(STAMPS)/place.sha: $(PLACE_INPUTS) FORCE
	$(content_stamp)

# floorplan: netlist, outline, pins, scan twins, macros, taps, power grid
$(LAYOUT_DIR)/santee_pcd.floorplan.def: $(STAMPS)/floorplan.sha
	rm -rf $(LAYOUT_RESULTS) $(LAYOUT_LOGS)
	$(ROUTER_FLOW) do-yosys do-1_synth do-floorplan
	$(ROUTER_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=2_report \
	  STAGE_DB=2_floorplan.odb STAGE_SDC=2_floorplan.sdc STAGE_DEF=$(abspath $@)

# place: global placement, repair, detailed placement
$(LAYOUT_DIR)/santee_pcd.place.def: $(STAMPS)/place.sha $(LAYOUT_DIR)/santee_pcd.floorplan.def
	rm -f $(LAYOUT_RESULTS)/3_* $(LAYOUT_LOGS)/3_*
	$(ROUTER_FLOW) do-place
	$(ROUTER_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=3_report \
	  STAGE_DB=3_place.odb STAGE_SDC=3_place.sdc STAGE_DEF=$(abspath $@) \
	  STAGE_NETLIST=$(abspath $(LAYOUT_DIR)/santee_pcd.place.v) \
	  STAGE_REPORT=$(abspath $(LAYOUT_DIR)/santee_pcd.place.rpt)

.PHONY: floorplan place
floorplan: $(LAYOUT_DIR)/santee_pcd.floorplan.def
place: $(LAYOUT_DIR)/santee_pcd.place.def
