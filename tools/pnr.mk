REVISION ?= a
LAYOUT_DIR ?= build/layout-$(REVISION)
# Revision B places revision A's stitched netlist, chain order included.
ifeq ($(REVISION),b)
LAYOUT_NETLIST ?= build/layout-a/santee_pcd.scan.v
else
LAYOUT_NETLIST ?= build/synth/santee_pcd.v
endif
KIT_DIR ?= build/kit
LAYOUT_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
LAYOUT_RESULTS := $(LAYOUT_DIR)/results/sky130hd/santee_pcd/$(REVISION)
LAYOUT_LOGS := $(LAYOUT_DIR)/logs/sky130hd/santee_pcd/$(REVISION)
LAYOUT_REPORTS := $(LAYOUT_DIR)/reports/sky130hd/santee_pcd/$(REVISION)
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
  flow/blockages.tcl flow/tapcell.tcl flow/pdn.tcl flow/pdn_sram.tcl tools/pnr.mk
PLACE_INPUTS := $(STAMPS)/floorplan.sha flow/config.mk flow/padding.tcl flow/detail_place.tcl flow/spares.tcl flow/stage_report.tcl \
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

# Each stage after placement writes its DEF and a report of slack by corner,
# utilization and, once routed, wire length and antennas: STAGE, DB, SDC,
# PARASITICS.
define stage_files
	$(ROUTER_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=$(1)_def \
	  STAGE_DB=$(2) STAGE_SDC=$(3) STAGE_DEF=$(abspath $(LAYOUT_DIR)/santee_pcd.$(1).def)
	$(ROUTER_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/layout_report.tcl RUN_LOG_NAME_STEM=$(1)_report \
	  STAGE_DB=$(2) STAGE_SDC=$(3) STAGE_PARASITICS=$(4) \
	  STAGE_REPORT=$(abspath $(LAYOUT_DIR)/santee_pcd.$(1).rpt)
	cat $(LAYOUT_DIR)/santee_pcd.$(1).rpt
endef

CTS_INPUTS := $(STAMPS)/place.sha flow/config.mk flow/padding.tcl flow/clock_trunk.tcl flow/clock_gate_clone.tcl \
  flow/clock_balance.tcl flow/post_cts.tcl flow/port_buffers.tcl \
  flow/stage_report.tcl flow/layout_report.tcl
GRT_INPUTS := $(STAMPS)/cts.sha flow/config.mk flow/padding.tcl flow/global_route.tcl \
  flow/antennas.tcl flow/layout_report.tcl
ROUTE_INPUTS := $(STAMPS)/grt.sha flow/config.mk flow/decap.tcl flow/stage_report.tcl \
  flow/layout_report.tcl
FINISH_INPUTS := $(STAMPS)/route.sha flow/config.mk flow/stage_report.tcl flow/layout_report.tcl
GDS_INPUTS := $(STAMPS)/finish.sha flow/gds_pins.py tools/pnr.mk

$(STAMPS)/cts.sha: $(CTS_INPUTS) FORCE
	$(content_stamp)

$(STAMPS)/grt.sha: $(GRT_INPUTS) FORCE
	$(content_stamp)

$(STAMPS)/route.sha: $(ROUTE_INPUTS) FORCE
	$(content_stamp)

$(STAMPS)/finish.sha: $(FINISH_INPUTS) FORCE
	$(content_stamp)

$(STAMPS)/gds.sha: $(GDS_INPUTS) FORCE
	$(content_stamp)

# cts: clock tree, then timing repair in the post-tree hook
$(LAYOUT_DIR)/santee_pcd.cts.def: $(STAMPS)/cts.sha $(LAYOUT_DIR)/santee_pcd.place.def
	rm -f $(LAYOUT_RESULTS)/4_* $(LAYOUT_LOGS)/4_*
	$(ROUTER_FLOW) do-cts
	$(call stage_files,cts,4_cts.odb,4_cts.sdc,placement)

# global route, with repair and antenna diodes; judged before detailed routing
$(LAYOUT_DIR)/santee_pcd.grt.rpt: $(STAMPS)/grt.sha $(LAYOUT_DIR)/santee_pcd.cts.def
	rm -f $(LAYOUT_RESULTS)/5_* $(LAYOUT_LOGS)/5_* $(LAYOUT_RESULTS)/route.guide \
	  $(LAYOUT_REPORTS)/congestion*.rpt $(LAYOUT_REPORTS)/*antennas.log $(LAYOUT_REPORTS)/5_route_drc.rpt*
	$(ROUTER_FLOW) do-5_1_grt
	$(ROUTER_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/layout_report.tcl RUN_LOG_NAME_STEM=grt_report \
	  STAGE_DB=5_1_grt.odb STAGE_SDC=5_1_grt.sdc STAGE_PARASITICS=global_routing \
	  STAGE_REPORT=$(abspath $@)
	sed -n '/GRT-0096/,/^Total/p' $(LAYOUT_LOGS)/5_1_grt.log
	grep 'GRT-9010' $(LAYOUT_LOGS)/5_1_grt.log | tail -1
	cat $@

# route: decap, detailed route, filler cells
$(LAYOUT_DIR)/santee_pcd.route.def: $(STAMPS)/route.sha $(LAYOUT_DIR)/santee_pcd.grt.rpt
	rm -f $(LAYOUT_RESULTS)/5_2_* $(LAYOUT_RESULTS)/5_3_* $(LAYOUT_RESULTS)/5_route.* \
	  $(LAYOUT_LOGS)/5_2_* $(LAYOUT_LOGS)/5_3_*
	$(ROUTER_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call stage_files,route,5_route.odb,5_route.sdc,extracted)
	test -f $(LAYOUT_REPORTS)/5_route_drc.rpt
	@echo "router violations: $$(grep -c '^violation type' $(LAYOUT_REPORTS)/5_route_drc.rpt)"

# finish: metal fill and the final report
# The fill stays off met5, which the top keeps for its straps and wires over
# the block, so the platform's fill rules are copied without that layer.
$(LAYOUT_DIR)/kit/fill.json: $(FLOW_HOME)/platforms/sky130hd/fill.json tools/pnr.mk
	@mkdir -p $(@D)
	python3 -c 'import json, sys; rules = json.load(open(sys.argv[1])); del rules["layers"]["met5"]; json.dump(rules, open(sys.argv[2], "w"), indent=2)' $< $@.tmp
	mv $@.tmp $@

$(LAYOUT_DIR)/santee_pcd.final.def: $(STAMPS)/finish.sha $(LAYOUT_DIR)/santee_pcd.route.def $(LAYOUT_DIR)/kit/fill.json
	rm -f $(LAYOUT_RESULTS)/6_* $(LAYOUT_LOGS)/6_*
	$(ROUTER_FLOW) do-finish FILL_CONFIG=$(abspath $(LAYOUT_DIR)/kit/fill.json)
	$(call stage_files,final,6_final.odb,6_final.sdc,extracted)

# gds: KLayout's merge, then pin shapes copied to drawing
# The platform's layer map has no fill layers, and the merge would put the
# metal fill and the soft blockages on numbers of its own. The copy maps the
# fill to the kit's fill layers and leaves the blockages out.
$(LAYOUT_DIR)/kit/sky130hd.lyt: $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt tools/pnr.mk
	@mkdir -p $(@D)
	sed -E -e "s#<layer-map>layer_map\('#<layer-map>layer_map('met1.FILL : 36/28';'met2.FILL : 41/28';'met3.FILL : 34/28';'met4.FILL : 51/28';'met5.FILL : 59/28';'#" \
	  -e "s#<produce-placement-blockages>true#<produce-placement-blockages>false#" $< > $@.tmp
	grep -q "met5.FILL : 59/28" $@.tmp
	grep -q "<produce-placement-blockages>false" $@.tmp
	mv $@.tmp $@

$(LAYOUT_DIR)/santee_pcd.gds: $(STAMPS)/gds.sha $(LAYOUT_DIR)/santee_pcd.final.def $(LAYOUT_DIR)/kit/sky130hd.lyt
	rm -f $(LAYOUT_RESULTS)/6_final.gds $(LAYOUT_RESULTS)/6_1_merged.gds
	$(ROUTER_FLOW) do-gds KLAYOUT_TECH_FILE=$(abspath $(LAYOUT_DIR)/kit/sky130hd.lyt)
	klayout -zz -rd input=$(LAYOUT_RESULTS)/6_final.gds -rd output=$(abspath $(LAYOUT_DIR))/santee_pcd.tmp.gds \
	  -r flow/gds_pins.py
	mv $(LAYOUT_DIR)/santee_pcd.tmp.gds $@

.PHONY: cts global-route route finish gds
cts: $(LAYOUT_DIR)/santee_pcd.cts.def
global-route: $(LAYOUT_DIR)/santee_pcd.grt.rpt
route: $(LAYOUT_DIR)/santee_pcd.route.def
finish: $(LAYOUT_DIR)/santee_pcd.final.def
gds: $(LAYOUT_DIR)/santee_pcd.gds

# revision B's input is revision A's stitched netlist
ifeq ($(REVISION),b)
build/layout-a/santee_pcd.scan.v:
	$(MAKE) place REVISION=a
endif

# stamp check of a layout folder, which writes nothing
LAYOUT_STAMPS_LAST ?= gds
LAYOUT_STAMPS_ARGS = floorplan "$(FLOORPLAN_INPUTS)" place "$(PLACE_INPUTS)" cts "$(CTS_INPUTS)" \
  grt "$(GRT_INPUTS)" route "$(ROUTE_INPUTS)" finish "$(FINISH_INPUTS)" gds "$(GDS_INPUTS)"

.PHONY: layout-stamps layout-stamps-bad
layout-stamps:
	@scripts/layout_stamps.sh $(REVISION) $(STAMPS) $(LAYOUT_STAMPS_LAST) $(LAYOUT_STAMPS_ARGS)

# Targets that only read a layout never name its files as prerequisites,
# because make would restamp the folder from this checkout and rebuild the
# layout in place. They call layout_read on the files instead, which fails on
# a missing file and checks the stamps of each file's folder up to the stage
# that wrote it. A file under LAYOUT_DIR is taken as REVISION, one under
# build/layout-<revision> as that revision, and any other is no layout.
layout_revision = $(if $(filter $(LAYOUT_DIR)/%,$(1)),$(REVISION),$(if $(filter build/layout-%,$(1)),$(firstword $(subst /, ,$(patsubst build/layout-%,%,$(1))))))
layout_folder = $(if $(filter $(LAYOUT_DIR)/%,$(1)),$(LAYOUT_DIR),$(if $(filter build/layout-%,$(1)),build/layout-$(call layout_revision,$(1))))
layout_stage = $(or $(if $(filter %.place.def %.place.v %.scan.v %/scan_chains.txt,$(1)),place),$(if $(filter %.final.def %/6_final.v,$(1)),finish),gds)
layout_checks = $(sort $(foreach file,$(1),$(if $(call layout_folder,$(file)),$(call layout_revision,$(file)):$(call layout_folder,$(file)):$(call layout_stage,$(file)))))

define layout_read
@for file in $(1); do test -f $$file || { echo "$@: FAIL (no $$file)"; exit 1; }; done
$(foreach check,$(call layout_checks,$(1)),
+@$(MAKE) --no-print-directory layout-stamps $(join REVISION= LAYOUT_DIR= LAYOUT_STAMPS_LAST=,$(subst :, ,$(check))))
endef

# A copy of the folder's stamps and of the files that they hash is restamped
# by the flow's own rule, which must change exactly the stamps that the check
# finds stale in the folder. The check must then pass on the copy and fail on
# a changed stamp, a missing stamp and a changed input.
LAYOUT_STAMPS_BAD = build/stamps-bad
LAYOUT_STAMPS_INPUTS = $(filter-out $(STAMPS)/%,$(sort $(FLOORPLAN_INPUTS) $(PLACE_INPUTS) $(CTS_INPUTS) \
  $(GRT_INPUTS) $(ROUTE_INPUTS) $(FINISH_INPUTS) $(GDS_INPUTS)))
LAYOUT_STAMPS_COPY = cd $(LAYOUT_STAMPS_BAD) && $(CURDIR)/scripts/layout_stamps.sh $(REVISION) $(STAMPS) gds $(LAYOUT_STAMPS_ARGS)
LAYOUT_STAMPS_STALE = sed -n 's/^layout_stamps: FAIL \([a-z]*\) .*/\1/p'
LAYOUT_STAMPS_PLACE_INPUT = $(firstword $(filter-out $(STAMPS)/% $(FLOORPLAN_INPUTS),$(PLACE_INPUTS)))

layout-stamps-bad:
	@test -z "$(filter /% ../%,$(LAYOUT_DIR) $(LAYOUT_STAMPS_INPUTS))" \
	  || { echo "$@: FAIL (LAYOUT_DIR and the stamps' inputs must lie inside the checkout)"; exit 1; }
	rm -rf $(LAYOUT_STAMPS_BAD)
	mkdir -p $(LAYOUT_STAMPS_BAD)/$(STAMPS) $(LAYOUT_STAMPS_BAD)/saved
	cp --parents $(LAYOUT_STAMPS_INPUTS) $(LAYOUT_STAMPS_BAD)/
	cp $(STAMPS)/*.sha $(LAYOUT_STAMPS_BAD)/$(STAMPS)/
	scripts/layout_stamps.sh $(REVISION) $(STAMPS) gds $(LAYOUT_STAMPS_ARGS) > $(LAYOUT_STAMPS_BAD)/folder.log || true
	cat $(LAYOUT_STAMPS_BAD)/folder.log
	$(MAKE) --no-print-directory -C $(LAYOUT_STAMPS_BAD) -f $(CURDIR)/tools/pnr.mk REVISION=$(REVISION) \
	  LAYOUT_DIR=$(LAYOUT_DIR) $(STAMPS)/gds.sha > $(LAYOUT_STAMPS_BAD)/restamp.log
	cat $(LAYOUT_STAMPS_BAD)/restamp.log
	test "$$($(LAYOUT_STAMPS_STALE) $(LAYOUT_STAMPS_BAD)/folder.log | sort)" \
	  = "$$(sed -n 's#^.*/\([a-z]*\)\.sha changed$$#\1#p' $(LAYOUT_STAMPS_BAD)/restamp.log | sort)"
	$(LAYOUT_STAMPS_COPY)
	cp $(LAYOUT_STAMPS_BAD)/$(STAMPS)/*.sha $(LAYOUT_STAMPS_BAD)/saved/

	printf '%064d  -\n' 0 > $(LAYOUT_STAMPS_BAD)/$(STAMPS)/route.sha
	! { $(LAYOUT_STAMPS_COPY); } > $(LAYOUT_STAMPS_BAD)/route.log
	cat $(LAYOUT_STAMPS_BAD)/route.log
	test "$$($(LAYOUT_STAMPS_STALE) $(LAYOUT_STAMPS_BAD)/route.log)" = route
	grep -qxF "layout_stamps: FAIL route ($(STAMPS)/route.sha differs from this checkout's inputs)" $(LAYOUT_STAMPS_BAD)/route.log
	cp $(LAYOUT_STAMPS_BAD)/saved/*.sha $(LAYOUT_STAMPS_BAD)/$(STAMPS)/

	rm $(LAYOUT_STAMPS_BAD)/$(STAMPS)/gds.sha
	! { $(LAYOUT_STAMPS_COPY); } > $(LAYOUT_STAMPS_BAD)/missing.log
	cat $(LAYOUT_STAMPS_BAD)/missing.log
	grep -qxF "layout_stamps: FAIL gds (no stamp at $(STAMPS)/gds.sha)" $(LAYOUT_STAMPS_BAD)/missing.log
	cp $(LAYOUT_STAMPS_BAD)/saved/*.sha $(LAYOUT_STAMPS_BAD)/$(STAMPS)/

	echo >> $(LAYOUT_STAMPS_BAD)/$(LAYOUT_STAMPS_PLACE_INPUT)
	! { $(LAYOUT_STAMPS_COPY); } > $(LAYOUT_STAMPS_BAD)/input.log
	cat $(LAYOUT_STAMPS_BAD)/input.log
	test "$$($(LAYOUT_STAMPS_STALE) $(LAYOUT_STAMPS_BAD)/input.log | tr '\n' ' ')" = "place cts grt route finish gds "
	@echo "layout-stamps-bad: the check failed on the changed stamp, the missing stamp and the changed input, as it must"
