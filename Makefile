REVISION ?= a

.PHONY: all
all: place

include tools/synth.mk
include tools/pnr.mk
include tools/scan.mk
include tools/sim.mk
include tools/units.mk
include tools/views.mk
include tools/top.mk

# trial top: its netlist from the abstract's pins, the routed DEF read back
# and checked in OpenROAD, and its picture
.PHONY: top-check top-check-bad top-picture
TOP_OPENROAD = openroad -exit -no_init -no_splash -threads $(TOP_THREADS)

$(TOP_DIR)/santee_pcd_top.v: $(TOP_LEF) scripts/top/top_netlist.py
	@mkdir -p $(@D)
	python3 scripts/top/top_netlist.py $(TOP_LEF) --output $@.tmp
	mv $@.tmp $@

# read-back check of a routed DEF: DEF, log
define top_check
$(TOP_ENV) TOP_LEF=$(abspath $(TOP_LEF)) TOP_DEF=$(abspath $(1)) TOP_CHECK_DRC=$(abspath $(1:.def=_drc.rpt)) \
  $(TOP_OPENROAD) scripts/top/check_top.tcl > $(2) 2>&1
endef

top-check: $(TOP_DIR)/santee_pcd_top.def scripts/top/check_top.tcl
	@$(call top_check,$<,$(TOP_DIR)/check.log); status=$$?; \
	  grep -E '^(Top:|FAIL|check_top:)' $(TOP_DIR)/check.log; \
	  test $$status = 0 && grep -qx 'check_top: PASS' $(TOP_DIR)/check.log

# copies of the routed DEF without the route of clk and without the met5
# straps drawn across the block: the read-back check must fail on each
top-check-bad: $(TOP_DIR)/santee_pcd_top.def scripts/top/check_top.tcl
	@mkdir -p $(TOP_DIR)/bad
	awk '/^NETS/ { nets = 1 } nets && /^    - clk / { print "    - clk ( PIN clk ) ( block clk ) + USE SIGNAL ;"; skip = 1 } \
	  skip { if (/;$$/) skip = 0; next } { print }' $< > $(TOP_DIR)/bad/open.def
	! cmp -s $< $(TOP_DIR)/bad/open.def
	grep -vE '^ +NEW met5 [0-9]+ \+ SHAPE STRIPE \( 0 [^;]*$$' $< > $(TOP_DIR)/bad/straps.def
	! cmp -s $< $(TOP_DIR)/bad/straps.def
	@! { $(call top_check,$(TOP_DIR)/bad/open.def,$(TOP_DIR)/bad/check_open.log); }
	grep -qx 'FAIL net clk: not routed' $(TOP_DIR)/bad/check_open.log
	@! { $(call top_check,$(TOP_DIR)/bad/straps.def,$(TOP_DIR)/bad/check_straps.log); }
	grep -qE '^FAIL VDD: block strap .* has no top strap on it' $(TOP_DIR)/bad/check_straps.log
	grep -qE '^FAIL VSS: block strap .* has no top strap on it' $(TOP_DIR)/bad/check_straps.log
	@echo "top-check-bad: the read-back check failed on both copies, as it must"

top-picture: $(TOP_DIR)/santee_pcd_top-$(REVISION).png

$(TOP_DIR)/santee_pcd_top-$(REVISION).png: $(TOP_DIR)/santee_pcd_top.def scripts/top/picture_top.tcl
	QT_QPA_PLATFORM=offscreen $(TOP_ENV) TOP_LEF=$(abspath $(TOP_LEF)) TOP_DEF=$(abspath $<) PICTURE=$(abspath $@) \
	  $(TOP_OPENROAD) scripts/top/picture_top.tcl > $(TOP_DIR)/picture.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/picture.log; false; }

# proof that the grower's look-ahead queue holds at most 7 labels and always
# the three that a decision reads, on the sweep and the grower with free
# memory read data
.PHONY: lookahead
lookahead: tests/formal/lookahead.sby tests/formal/lookahead_top.sv tests/formal/clock_gate_open.sv \
  tests/formal/sram_free.sv rtl/pcd_sweep.sv rtl/pcd_component_table.sv rtl/pcd_label_grower.sv
	@mkdir -p build/formal
	@cd tests/formal && timeout 600 sby -f -d $(abspath build/formal/lookahead) lookahead.sby \
	  > $(abspath build/formal/lookahead.log) 2>&1; status=$$?; \
	  grep -a -E 'summary: successful|DONE' $(abspath build/formal/lookahead.log); test $$status = 0

# the same proof with a bound of 6 labels, which must not pass: induction
# finds a state with 6 labels held and one arriving
.PHONY: lookahead-bad
lookahead-bad: tests/formal/lookahead.sby tests/formal/lookahead_top.sv
	@mkdir -p build/formal
	sed 's/--top lookahead_top$$/--top lookahead_top -G QUEUE_BOUND=6/' tests/formal/lookahead.sby > tests/formal/lookahead_bad.sby
	@cd tests/formal && timeout 600 sby -f -d $(abspath build/formal/lookahead_bad) lookahead_bad.sby \
	  > $(abspath build/formal/lookahead_bad.log) 2>&1; status=$$?; rm -f lookahead_bad.sby; \
	  grep -a 'DONE' $(abspath build/formal/lookahead_bad.log); \
	  test $$status != 0 && grep -qaE 'DONE \((FAIL|UNKNOWN)' $(abspath build/formal/lookahead_bad.log)
	@echo "lookahead-bad: the proof did not pass with a bound of 6, as it must"

# supply feed points for the sign-off command: both ends of every met5 strap of
# VDD and VSS, written from the final DEFs into the files that the two
# configurations include; supply-sources-check fails on a stale committed file.
# These targets name no DEF as a prerequisite, so that they never start the
# layout; a missing DEF fails the scripts.
POWER_BUILD ?= build/power
SUPPLY_SOURCES = python3 scripts/supply_sources.py

.PHONY: supply-sources supply-sources-check supply-sources-bad
supply-sources: scripts/supply_sources.py
	$(SUPPLY_SOURCES) build/layout-a/santee_pcd.final.def signoff/santee_pcd_a.sources.toml
	$(SUPPLY_SOURCES) build/layout-b/santee_pcd.final.def signoff/santee_pcd_b.sources.toml

supply-sources-check: scripts/supply_sources.py
	mkdir -p $(POWER_BUILD)
	for revision in a b; do \
	  $(SUPPLY_SOURCES) build/layout-$$revision/santee_pcd.final.def $(POWER_BUILD)/santee_pcd_$$revision.sources.toml || exit 1; \
	  cmp signoff/santee_pcd_$$revision.sources.toml $(POWER_BUILD)/santee_pcd_$$revision.sources.toml \
	    || { echo "supply-sources-check: FAIL (signoff/santee_pcd_$$revision.sources.toml is stale, run make supply-sources)"; exit 1; }; \
	done
	@echo "supply-sources-check: PASS"

# a copy of revision A's supply wiring without its met5 straps, and one with an
# extension on a met5 stripe that the generator does not read: both must fail
supply-sources-bad: scripts/supply_sources.py
	mkdir -p $(POWER_BUILD)
	awk '/^DIEAREA/; /^SPECIALNETS/,/^END SPECIALNETS/' build/layout-a/santee_pcd.final.def | grep -v ' met5 ' > $(POWER_BUILD)/no_met5.def
	awk '/^DIEAREA/; /^SPECIALNETS/,/^END SPECIALNETS/' build/layout-a/santee_pcd.final.def \
	  | sed '0,/ met5 .* STRIPE /s/\( met5 .*STRIPE ( [0-9]* [0-9]*\) )/\1 0 )/' > $(POWER_BUILD)/odd_met5.def
	for bad in no_met5 odd_met5; do \
	  ! $(SUPPLY_SOURCES) $(POWER_BUILD)/$$bad.def $(POWER_BUILD)/$$bad.toml > $(POWER_BUILD)/$$bad.log 2>&1 || exit 1; \
	  grep 'supply_sources: FAIL' $(POWER_BUILD)/$$bad.log || exit 1; \
	done
	@echo "supply-sources-bad: PASS (the generator refused both bad copies)"

# windowed density by the kit's own magic script: 700 um windows stepped by
# 70 um, 35% to 60% on li1 and met1 to met4. Sign-off does not run it, so the
# target reports the windows and fails only when the check cannot run. The
# kit's script polls magic in a busy loop, so one run holds two cores for
# about an hour, most of it in the tiles over the SRAMs.
PYTHON_EXE ?= python3
DENSITY_GDS ?= build/layout-$(REVISION)/santee_pcd.gds
DENSITY_DIR ?= build/density-$(REVISION)
DENSITY_KIT = $(PDK_ROOT)/sky130A/libs.tech/magic/check_density.py
DENSITY_CHECK = $(PYTHON_EXE) scripts/density_windows.py --kit $(DENSITY_KIT)

.PHONY: density-windows density-windows-bad
density-windows: scripts/density_windows.py
	$(DENSITY_CHECK) --gds $(DENSITY_GDS) --output $(DENSITY_DIR)

# a missing GDS and a GDS without the top cell: the check must fail on both
density-windows-bad: scripts/density_windows.py
	mkdir -p build/density-bad/empty
	printf 'not a layout\n' > build/density-bad/empty.gds
	! $(DENSITY_CHECK) --gds build/density-bad/missing.gds --output build/density-bad/missing \
	  > build/density-bad/missing.log 2>&1
	grep -x 'density_windows: FAIL (no GDS at build/density-bad/missing.gds)' build/density-bad/missing.log
	! $(DENSITY_CHECK) --gds build/density-bad/empty.gds --output build/density-bad/empty \
	  > build/density-bad/empty.log 2>&1
	grep '^density_windows: FAIL' build/density-bad/empty.log
	@echo "density-windows-bad: PASS (the check refused both inputs)"

# current density of the supply grid from the sign-off run's static drop
# analysis, held to the technology LEF's DCCURRENTDENSITY carried to 100 C.
# CURRENT_SCALE carries the tt currents to the fast corner: the logic's current
# there over its current at tt, 1.056 on both revisions by the command's power
# check at each corner. The SRAM view is typical only, so the SRAMs' currents
# are scaled as the logic's.
TECH_LEF ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
CURRENT_IR ?= build/signoff/santee_pcd-$(REVISION)/ir
CURRENT_SCALE ?= 1.06
CURRENT_CHECK = python3 scripts/current_density.py --def $(LAYOUT_DIR)/santee_pcd.final.def \
  --tech-lef $(TECH_LEF) --macro-lef $(KIT_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
  --current-scale $(CURRENT_SCALE)

.PHONY: current-density current-density-all current-density-bad
current-density: scripts/current_density.py
	$(CURRENT_CHECK) --ir $(CURRENT_IR)

current-density-all:
	status=0; \
	$(MAKE) current-density REVISION=a || status=1; \
	$(MAKE) current-density REVISION=b || status=1; \
	exit $$status

# the sign-off run's VDD currents ten times over: the check must fail, and on
# VDD, so that the bad copy and not the real VSS figures made it fail
current-density-bad: scripts/current_density.py
	mkdir -p $(POWER_BUILD)/ir-bad
	awk -F, -v OFS=, 'NR > 1 { $$7 = $$7 * 10 } 1' $(CURRENT_IR)/VDD.current.csv > $(POWER_BUILD)/ir-bad/VDD.current.csv
	cp $(CURRENT_IR)/VSS.current.csv $(POWER_BUILD)/ir-bad/VSS.current.csv
	! $(CURRENT_CHECK) --ir $(POWER_BUILD)/ir-bad > $(POWER_BUILD)/ir-bad/check.log 2>&1
	grep 'current_density: FAIL (worst .* of VDD)' $(POWER_BUILD)/ir-bad/check.log
	@echo "current-density-bad: PASS (the check refused the bad currents)"

# timing models against the netlist
# Every port is registered in a generated wrapper, which is timed once with
# the netlist and its extraction and once with the model, one session a side
# and corner and two side by side. The views' netlist is written from the
# final DEF and keeps the antenna diodes that the extraction names, which the
# router's own final netlist leaves out.
MODEL_CHECK_DIR ?= build/model-check-$(REVISION)
MODEL_CHECK_LIB_DIR ?= $(VIEWS_DIR)
MODEL_CHECK_NETLIST ?= $(MODEL_CHECK_LIB_DIR)/santee_pcd.v
MODEL_CHECK_SPEF_DIR ?= $(VIEWS_SPEF_DIR)
MODEL_CHECK_TOLERANCE ?= 0.020
MODEL_CHECK_EXCEPTIONS := constraints/santee_pcd_top_exceptions.sdc
MODEL_CHECK_SCRIPTS := scripts/model_wrapper.tcl scripts/model_check.tcl scripts/model_compare.tcl
MODEL_CHECK_STA = sta -no_init -no_splash -exit -threads 4
MODEL_CHECK_ENV = KIT_DIR=$(abspath $(KIT_DIR)) MODEL_PORTS=$(abspath $(MODEL_CHECK_DIR))/ports.txt \
  MODEL_WRAPPER=$(abspath $(MODEL_CHECK_DIR))/santee_pcd_wrapper.v MODEL_SDC=$(abspath $(MODEL_CHECK_DIR))/santee_pcd_wrapper.sdc \
  MODEL_EXCEPTIONS=$(abspath $(MODEL_CHECK_EXCEPTIONS)) MODEL_NETLIST=$(abspath $(MODEL_CHECK_NETLIST))

# one timing session: side, corner, model library, output name, and any
# other setting
define model_check_session
rm -f $(MODEL_CHECK_DIR)/$(4).txt; $(MODEL_CHECK_ENV) $(5) MODEL_SIDE=$(1) MODEL_CORNER=$(2) \
  MODEL_SPEF=$(abspath $(MODEL_CHECK_SPEF_DIR))/$(2).spef MODEL_LIB=$(abspath $(MODEL_CHECK_LIB_DIR))/santee_pcd_$(3).lib \
  MODEL_OUT=$(abspath $(MODEL_CHECK_DIR))/$(4).txt $(MODEL_CHECK_STA) scripts/model_check.tcl > $(MODEL_CHECK_DIR)/$(4).log 2>&1 \
  || { tail -20 $(MODEL_CHECK_DIR)/$(4).log; false; }
endef

# table of one comparison: flat output, model output, label, table name
define model_check_compare
$(MODEL_CHECK_ENV) MODEL_FLAT=$(MODEL_CHECK_DIR)/$(1).txt MODEL_MODEL=$(MODEL_CHECK_DIR)/$(2).txt \
  MODEL_LABEL="$(3)" MODEL_TOLERANCE=$(MODEL_CHECK_TOLERANCE) $(MODEL_CHECK_STA) scripts/model_compare.tcl \
  > $(MODEL_CHECK_DIR)/$(4).table 2>&1; compared=$$?; cat $(MODEL_CHECK_DIR)/$(4).table; test $$compared = 0
endef

.PHONY: model-check model-check-all model-check-bad model-check-wrapper

model-check-wrapper: $(MODEL_CHECK_SCRIPTS)
	@mkdir -p $(MODEL_CHECK_DIR)
	$(MODEL_CHECK_ENV) MODEL_WORK=$(abspath $(MODEL_CHECK_DIR))/work MODEL_SDC=$(abspath constraints/santee_pcd_func.sdc) \
	  MODEL_WRAPPER_SDC=$(abspath $(MODEL_CHECK_DIR))/santee_pcd_wrapper.sdc \
	  $(MODEL_CHECK_STA) scripts/model_wrapper.tcl > $(MODEL_CHECK_DIR)/wrapper.log 2>&1 \
	  || { tail -20 $(MODEL_CHECK_DIR)/wrapper.log; false; }
	@grep '^model_wrapper:' $(MODEL_CHECK_DIR)/wrapper.log

# Every corner runs, and any failure fails.
model-check: model-check-wrapper $(MODEL_CHECK_EXCEPTIONS)
	@status=0; for corner in $(VIEWS_CORNERS); do \
	  { $(call model_check_session,flat,$$corner,$$corner,flat_$$corner); } & flat=$$!; \
	  { $(call model_check_session,model,$$corner,$$corner,model_$$corner); } & model=$$!; \
	  wait $$flat || status=1; wait $$model || status=1; \
	  { $(call model_check_compare,flat_$$corner,model_$$corner,$(REVISION) $$corner,$$corner); } || status=1; \
	done; exit $$status

model-check-all:
	status=0; \
	$(MAKE) model-check REVISION=a || status=1; \
	$(MAKE) model-check REVISION=b || status=1; \
	$(MAKE) model-check-bad REVISION=a || status=1; \
	exit $$status

# bad inputs, each of which must fail the comparison on its own figures:
# revision A's slow model timed at the fast corner, and the block's own
# crossing exceptions read at the top in place of the top's
MODEL_CHECK_BAD_FLAT = ff_n40C_1v95
MODEL_CHECK_BAD_LIB = ss_100C_1v60
MODEL_CHECK_BAD_CORNER = tt_025C_1v80

model-check-bad: model-check-wrapper $(MODEL_CHECK_EXCEPTIONS)
	@{ $(call model_check_session,flat,$(MODEL_CHECK_BAD_FLAT),$(MODEL_CHECK_BAD_FLAT),flat_$(MODEL_CHECK_BAD_FLAT)); } & flat=$$!; \
	{ $(call model_check_session,model,$(MODEL_CHECK_BAD_FLAT),$(MODEL_CHECK_BAD_LIB),bad_corner); } & model=$$!; \
	status=0; wait $$flat || status=1; wait $$model || status=1; exit $$status
	@! { $(call model_check_compare,flat_$(MODEL_CHECK_BAD_FLAT),bad_corner,$(REVISION) $(MODEL_CHECK_BAD_LIB) model at $(MODEL_CHECK_BAD_FLAT),bad_corner) > /dev/null; }
	grep -q 'differs by' $(MODEL_CHECK_DIR)/bad_corner.table
	! grep -qE 'missing|unparsed|one side only' $(MODEL_CHECK_DIR)/bad_corner.table
	@grep '^model_compare:' $(MODEL_CHECK_DIR)/bad_corner.table
	sed -n '/^# clock crossings/,$$p' constraints/santee_pcd_func.sdc | grep '^set_' > $(MODEL_CHECK_DIR)/block_crossings.sdc
	grep -q all_registers $(MODEL_CHECK_DIR)/block_crossings.sdc
	@{ $(call model_check_session,flat,$(MODEL_CHECK_BAD_CORNER),$(MODEL_CHECK_BAD_CORNER),flat_$(MODEL_CHECK_BAD_CORNER)); } & flat=$$!; \
	{ $(call model_check_session,model,$(MODEL_CHECK_BAD_CORNER),$(MODEL_CHECK_BAD_CORNER),bad_exceptions,MODEL_EXCEPTIONS=$(abspath $(MODEL_CHECK_DIR))/block_crossings.sdc); } & model=$$!; \
	status=0; wait $$flat || status=1; wait $$model || status=1; exit $$status
	@! { $(call model_check_compare,flat_$(MODEL_CHECK_BAD_CORNER),bad_exceptions,$(REVISION) $(MODEL_CHECK_BAD_CORNER) with the block's exceptions,bad_exceptions) > /dev/null; }
	grep -q 'hold timed on one side only' $(MODEL_CHECK_DIR)/bad_exceptions.table
	@grep '^model_compare:' $(MODEL_CHECK_DIR)/bad_exceptions.table
	@echo "model-check-bad: the check failed on both bad inputs, as it must"

# power of each sign-off run by group: the SRAM view, the specification's
# SRAM allowance, clock buffers, clock gates, flops and the rest
POWER_RUNS = build/signoff/santee_pcd-a build/signoff/santee_pcd-b
POWER_BAD = build/power-bad

.PHONY: power-groups power-groups-bad
power-groups: scripts/power_groups.py
	for run in $(POWER_RUNS); do \
	  python3 scripts/power_groups.py $$run --limits signoff/santee_pcd.limits.toml \
	    --output $$run/power_groups.rst || exit 1; done

# a copy of the instance power with one line cut short: the script must fail
power-groups-bad: scripts/power_groups.py
	@mkdir -p $(POWER_BAD)/power
	cp $(firstword $(POWER_RUNS))/report.json $(POWER_BAD)/
	sed '1000s/\t[^\t]*$$//' $(firstword $(POWER_RUNS))/power/instances.tsv > $(POWER_BAD)/power/instances.tsv
	! python3 scripts/power_groups.py $(POWER_BAD) --limits signoff/santee_pcd.limits.toml
	@echo "power-groups-bad: the breakdown failed on a cut line, as it must"

# layout pictures, in OpenROAD from the placed and the final DEF, and the
# floorplan check
.PHONY: picture picture-final check-floorplan check-placed
picture: $(LAYOUT_DIR)/santee_pcd-$(REVISION).png
picture-final: $(LAYOUT_DIR)/santee_pcd-$(REVISION).final.png

$(LAYOUT_DIR)/santee_pcd-$(REVISION).png: $(LAYOUT_DIR)/santee_pcd.place.def scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/picture.tcl \
	  RUN_LOG_NAME_STEM=picture LAYOUT_DEF=$(abspath $<) PICTURE=$(abspath $@)

$(LAYOUT_DIR)/santee_pcd-$(REVISION).final.png: $(LAYOUT_DIR)/santee_pcd.final.def scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/picture.tcl \
	  RUN_LOG_NAME_STEM=picture_final LAYOUT_DEF=$(abspath $<) PICTURE=$(abspath $@) PICTURE_ROUTED=1

CHECK_DEF ?= $(LAYOUT_DIR)/santee_pcd.place.def

check-floorplan: $(CHECK_DEF) scripts/check_floorplan.tcl
	$(OPENROAD_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan LAYOUT_DEF=$(abspath $(CHECK_DEF))

# unconstrained endpoints, names that match nothing, illegal macros and
# unconnected supplies on the placed design
PLACED_SDC ?= constraints/santee_pcd_func.sdc

check-placed: $(CHECK_DEF) scripts/check_placed.tcl
	$(OPENROAD_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_placed.tcl \
	  RUN_LOG_NAME_STEM=check_placed LAYOUT_DEF=$(abspath $<) FLOW_SCAN_FREE=0 \
	  CHECK_SDC="$(abspath $(PLACED_SDC))" > $(LAYOUT_DIR)/check_placed.log 2>&1 \
	  || { grep -E 'FAIL|ERROR' $(LAYOUT_DIR)/check_placed.log; false; }
	@if grep -E 'STA-0366|STA-0367|STA-0368|not found' $(LAYOUT_DIR)/check_placed.log; then \
	  echo "check_placed: FAIL (a constraint matches nothing)"; false; fi
	@grep 'check_placed:' $(LAYOUT_DIR)/check_placed.log

# continuous integration: the function checks, the four-state reset check,
# synthesis, placement with its checks, equivalence of the placed netlist and
# the early sign-off of the placed design
.PHONY: ci
ci:
	scripts/ci.sh

# clock insertion delay and skew, from each clock port to every register,
# latch and SRAM clock pin, with OCV; CLOCK_SPEF gives extracted wires and
# CLOCK_CORNER the corner (ss_100C_1v60 by default)
CLOCK_DEF ?= $(LAYOUT_DIR)/santee_pcd.final.def
CLOCK_SPEF ?=
CLOCK_CORNER ?= ss_100C_1v60
CLOCK_CHECK = openroad -exit -no_init -threads 4 scripts/clock_insertion.tcl

.PHONY: clock-check clock-check-bad
clock-check: $(CLOCK_DEF) scripts/clock_insertion.tcl
	LAYOUT_DEF=$(abspath $(CLOCK_DEF)) LAYOUT_SPEF=$(CLOCK_SPEF) CLOCK_CORNER=$(CLOCK_CORNER) \
	  KIT_DIR=$(abspath $(KIT_DIR)) $(CLOCK_CHECK)

# every clock buffer at its smallest size: the check must fail
clock-check-bad: $(CLOCK_DEF) scripts/clock_insertion.tcl tests/clock_downsize.tcl
	LAYOUT_DEF=$(abspath $(CLOCK_DEF)) BAD_DEF=$(abspath $(LAYOUT_DIR)/clock_bad.def) KIT_DIR=$(abspath $(KIT_DIR)) \
	  openroad -exit -no_init -threads 4 tests/clock_downsize.tcl
	! LAYOUT_DEF=$(abspath $(LAYOUT_DIR)/clock_bad.def) KIT_DIR=$(abspath $(KIT_DIR)) $(CLOCK_CHECK)

# revision B keeps the west, east and south pins of revision A and moves the
# north pins together with the edge
.PHONY: compare-pins
compare-pins: build/layout-a/santee_pcd.final.def build/layout-b/santee_pcd.final.def scripts/compare_pins.py
	python3 scripts/compare_pins.py build/layout-a/santee_pcd.final.def build/layout-b/santee_pcd.final.def

# hand-off views of both revisions, read back, and the read-back check shown
# to fail on bad copies
.PHONY: views-all
views-all:
	$(MAKE) views REVISION=a
	$(MAKE) views REVISION=b
	$(MAKE) views-check-bad REVISION=a

# the whole sign-off: both revisions to GDS, the sign-off command on each,
# then the project's own checks on both layouts, the hand-off views, the
# timing models against the netlist and the trial tops; every step runs, and
# any failure fails
FINAL_NETLIST = build/layout-$(1)/results/sky130hd/santee_pcd/$(1)/6_final.v
CORNERS_ALL = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
SIGNOFF_JOBS ?= 12
# A run records its figures in runs/signoff.csv. SIGNOFF_FLAGS=--release
# applies the release bars instead, which compare the figures with that
# record, so a release follows a recorded run.
SIGNOFF_FLAGS ?= --record

.PHONY: signoff
signoff:
	$(MAKE) gds REVISION=a
	$(MAKE) gds REVISION=b
	status=0; \
	signoff run signoff/santee_pcd.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/santee_pcd_b.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	for check in xcheck xcheck-bad units lookahead lookahead-bad latency latency-bad scan-faults clock-check-bad; do $(MAKE) $$check || status=1; done; \
	$(MAKE) check-floorplan REVISION=a CHECK_DEF=build/layout-a/santee_pcd.final.def || status=1; \
	$(MAKE) check-floorplan REVISION=b CHECK_DEF=build/layout-b/santee_pcd.final.def || status=1; \
	$(MAKE) check-chains scan-flush SCAN_NETLIST=$(call FINAL_NETLIST,a) SCAN_DIR=build/scan-a || status=1; \
	$(MAKE) check-chains scan-flush SCAN_NETLIST=$(call FINAL_NETLIST,b) SCAN_CHAINS=build/layout-a/scan_chains.txt \
	  SCAN_DIR=build/scan-b || status=1; \
	for revision in a b; do for corner in $(CORNERS_ALL); do \
	  $(MAKE) clock-check REVISION=$$revision CLOCK_CORNER=$$corner \
	    CLOCK_SPEF=$(abspath build)/signoff/santee_pcd-$$revision/parasitics/$$corner.spef || status=1; \
	done; done; \
	$(MAKE) compare-pins || status=1; \
	$(MAKE) equivalence-netlists NETLIST=build/layout-b/santee_pcd.place.v || status=1; \
	$(MAKE) equivalence-netlists REF_NETLIST=$(call FINAL_NETLIST,a) NETLIST=$(call FINAL_NETLIST,b) \
	  EQ_NETLISTS_NAME=eq_final || status=1; \
	$(MAKE) equivalence NETLIST=build/layout-a/santee_pcd.place.v EQ_SCAN=1 || status=1; \
	$(MAKE) equivalence-route equivalence-route-bad || status=1; \
	for check in supply-sources-check supply-sources-bad current-density-all current-density-bad \
	  power-groups power-groups-bad views-all model-check-all top-trials; do $(MAKE) $$check || status=1; done; \
	exit $$status
