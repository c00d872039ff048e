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
include tools/eco.mk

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
# These targets read the DEFs through layout_read and never start the layout.
POWER_BUILD ?= build/power
SUPPLY_SOURCES = python3 scripts/supply_sources.py

.PHONY: supply-sources supply-sources-check supply-sources-bad
supply-sources: scripts/supply_sources.py
	$(call layout_read,build/layout-a/santee_pcd.final.def build/layout-b/santee_pcd.final.def)
	$(SUPPLY_SOURCES) build/layout-a/santee_pcd.final.def signoff/santee_pcd_a.sources.toml
	$(SUPPLY_SOURCES) build/layout-b/santee_pcd.final.def signoff/santee_pcd_b.sources.toml

supply-sources-check: scripts/supply_sources.py
	$(call layout_read,build/layout-a/santee_pcd.final.def build/layout-b/santee_pcd.final.def)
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
	$(call layout_read,build/layout-a/santee_pcd.final.def)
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
	$(call layout_read,$(DENSITY_GDS))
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

# supply current of the fast corner over that of tt, for CURRENT_SCALE below
# The sign-off command's power check runs alone at each corner on both
# revisions' final layouts, one run at a time, from configurations that include
# the committed ones and set only the power corner. The SRAMs' Liberty is
# typical only and power.macro_mw adds the same figure at every corner, so the
# ratio is taken on the logic (all but the macros). The summary refuses a
# report made from another DEF than the one now in place. These targets name
# no DEF as a prerequisite, so that they never start the layout.
CURRENT_SCALE_DIR ?= build/current-scale
CURRENT_SCALE_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CURRENT_SCALE_REPORT = python3 scripts/current_scale.py

# power check at one corner: folder, revision, configuration, corner
define current_scale_run
printf 'include = "%s"\n\n[power]\ncorner = "%s"\n' $(3) $(4) > $(1)/santee_pcd-$(2).$(4).toml; \
signoff run $(1)/santee_pcd-$(2).$(4).toml --only power --out $(1)/santee_pcd-$(2)/$(4) -j 4 \
  > $(1)/santee_pcd-$(2).$(4).log 2>&1
endef


.PHONY: current-scale current-scale-report current-scale-bad
current-scale:
	$(call layout_read,build/layout-a/santee_pcd.final.def build/layout-b/santee_pcd.final.def)
	mkdir -p $(CURRENT_SCALE_DIR)
	for revision in a b; do \
	  test -f build/layout-$$revision/santee_pcd.final.def \
	    || { echo "current-scale: FAIL (no build/layout-$$revision/santee_pcd.final.def)"; exit 1; }; \
	done
	for run in a:santee_pcd b:santee_pcd_b; do \
	  revision=$${run%%:*}; \
	  for corner in $(CURRENT_SCALE_CORNERS); do \
	    echo "santee_pcd-$$revision: power at $$corner"; \
	    $(call current_scale_run,$(CURRENT_SCALE_DIR),$$revision,signoff/$${run#*:}.toml,$$corner) \
	      || { tail -5 $(CURRENT_SCALE_DIR)/santee_pcd-$$revision.$$corner.log; exit 1; }; \
	  done; \
	done
	$(MAKE) current-scale-report

current-scale-report:
	$(CURRENT_SCALE_REPORT) $(CURRENT_SCALE_DIR)/santee_pcd-a $(CURRENT_SCALE_DIR)/santee_pcd-b \
	  > $(CURRENT_SCALE_DIR)/current_scale.txt; status=$$?; cat $(CURRENT_SCALE_DIR)/current_scale.txt; exit $$status

# a corner that the configuration lacks must stop the run, and a revision
# without its ff report, with one that has no SRAM figure or with one made
# from another DEF must fail the summary
current-scale-bad:
	rm -rf $(CURRENT_SCALE_DIR)/bad
	mkdir -p $(CURRENT_SCALE_DIR)/bad
	! { $(call current_scale_run,$(CURRENT_SCALE_DIR)/bad,a,signoff/santee_pcd.toml,ff_n40C_1v96); }
	grep 'power.corner must be one of' $(CURRENT_SCALE_DIR)/bad/santee_pcd-a.ff_n40C_1v96.log
	for corner in ss_100C_1v60 tt_025C_1v80; do \
	  for bad in missing garbled stale; do \
	    mkdir -p $(CURRENT_SCALE_DIR)/bad/$$bad/$$corner; \
	    cp $(CURRENT_SCALE_DIR)/santee_pcd-a/$$corner/report.json $(CURRENT_SCALE_DIR)/bad/$$bad/$$corner/ || exit 1; \
	  done; \
	done
	mkdir -p $(CURRENT_SCALE_DIR)/bad/garbled/ff_n40C_1v95 $(CURRENT_SCALE_DIR)/bad/stale/ff_n40C_1v95
	sed 's/"macro_power_mw"/"sram_power_mw"/' $(CURRENT_SCALE_DIR)/santee_pcd-a/ff_n40C_1v95/report.json \
	  > $(CURRENT_SCALE_DIR)/bad/garbled/ff_n40C_1v95/report.json
	sed 's#\("build/layout-a/santee_pcd.final.def": "\)[0-9a-f]*#\10000#' $(CURRENT_SCALE_DIR)/santee_pcd-a/ff_n40C_1v95/report.json \
	  > $(CURRENT_SCALE_DIR)/bad/stale/ff_n40C_1v95/report.json
	! $(CURRENT_SCALE_REPORT) $(CURRENT_SCALE_DIR)/bad/missing > $(CURRENT_SCALE_DIR)/bad/missing.log
	grep -x 'current_scale: FAIL (no report at .*/bad/missing/ff_n40C_1v95/report.json)' $(CURRENT_SCALE_DIR)/bad/missing.log
	! $(CURRENT_SCALE_REPORT) $(CURRENT_SCALE_DIR)/bad/garbled > $(CURRENT_SCALE_DIR)/bad/garbled.log
	grep "current_scale: FAIL (.*/bad/garbled/ff_n40C_1v95/report.json: KeyError 'macro_power_mw')" \
	  $(CURRENT_SCALE_DIR)/bad/garbled.log
	! $(CURRENT_SCALE_REPORT) $(CURRENT_SCALE_DIR)/bad/stale > $(CURRENT_SCALE_DIR)/bad/stale.log
	grep -x 'current_scale: FAIL (.*/bad/stale/ff_n40C_1v95/report.json: ValueError build/layout-a/santee_pcd.final.def has changed since the run)' \
	  $(CURRENT_SCALE_DIR)/bad/stale.log
	@echo "current-scale-bad: PASS (the run and the summary refused all four inputs)"

# current density of the supply grid from the sign-off run's static drop
# analysis, held to the technology LEF's DCCURRENTDENSITY carried to 100 C.
# CURRENT_SCALE carries the tt currents to the fast corner: the logic's current
# there over its current at tt, 1.0564 on revision A and 1.0554 on revision B
# of release 1.2 by make current-scale, rounded up. The SRAM view is typical
# only, so the SRAMs' currents are scaled as the logic's.
TECH_LEF ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
CURRENT_IR ?= build/signoff/santee_pcd-$(REVISION)/ir
CURRENT_SCALE ?= 1.057
CURRENT_CHECK = python3 scripts/current_density.py --def $(LAYOUT_DIR)/santee_pcd.final.def \
  --tech-lef $(TECH_LEF) --macro-lef $(KIT_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
  --current-scale $(CURRENT_SCALE)

.PHONY: current-density current-density-all current-density-bad
current-density: scripts/current_density.py
	$(call layout_read,$(LAYOUT_DIR)/santee_pcd.final.def)
	$(CURRENT_CHECK) --ir $(CURRENT_IR)

current-density-all:
	status=0; \
	$(MAKE) current-density REVISION=a || status=1; \
	$(MAKE) current-density REVISION=b || status=1; \
	exit $$status

# the sign-off run's VDD currents ten times over: the check must fail, and on
# VDD, so that the bad copy and not the real VSS figures made it fail
current-density-bad: scripts/current_density.py
	$(call layout_read,$(LAYOUT_DIR)/santee_pcd.final.def)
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
	$(call layout_read,build/layout-a/santee_pcd.gds build/layout-b/santee_pcd.gds)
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
# The DEF is read through layout_read, so a picture is drawn again on every
# call.
.PHONY: picture picture-final check-floorplan check-floorplan-bad check-placed
picture: $(LAYOUT_DIR)/santee_pcd-$(REVISION).png
picture-final: $(LAYOUT_DIR)/santee_pcd-$(REVISION).final.png

$(LAYOUT_DIR)/santee_pcd-$(REVISION).png: scripts/picture.tcl FORCE
	$(call layout_read,$(LAYOUT_DIR)/santee_pcd.place.def)
	QT_QPA_PLATFORM=offscreen $(OPENROAD_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/picture.tcl \
	  RUN_LOG_NAME_STEM=picture LAYOUT_DEF=$(abspath $(LAYOUT_DIR)/santee_pcd.place.def) PICTURE=$(abspath $@)

$(LAYOUT_DIR)/santee_pcd-$(REVISION).final.png: scripts/picture.tcl scripts/mark_spares.py FORCE
	$(call layout_read,$(LAYOUT_DIR)/santee_pcd.final.def)
	QT_QPA_PLATFORM=offscreen $(OPENROAD_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/picture.tcl \
	  RUN_LOG_NAME_STEM=picture_final LAYOUT_DEF=$(abspath $(LAYOUT_DIR)/santee_pcd.final.def) PICTURE=$(abspath $@).tmp.png PICTURE_ROUTED=1
	python3 scripts/mark_spares.py --png $@.tmp.png --def $(LAYOUT_DIR)/santee_pcd.final.def \
	  --spares $(LAYOUT_DIR)/spares.txt --output $@
	rm $@.tmp.png

CHECK_DEF ?= $(LAYOUT_DIR)/santee_pcd.place.def

FLOORPLAN_SPARES ?= $(dir $(CHECK_DEF))spares.txt
FLOORPLAN_BAD ?= build/floorplan-bad-$(REVISION)

check-floorplan: scripts/check_floorplan.tcl
	$(call layout_read,$(CHECK_DEF))
	$(OPENROAD_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan LAYOUT_DEF=$(abspath $(CHECK_DEF)) \
	  SPARE_LIST=$(abspath $(FLOORPLAN_SPARES))

# a spare flop with its data input cut from the tie, and a spare list without
# one flop: the scan rule must fail on both
check-floorplan-bad: scripts/check_floorplan.tcl tests/faults/def_faults.py
	$(call layout_read,$(CHECK_DEF))
	rm -rf $(FLOORPLAN_BAD)
	mkdir -p $(FLOORPLAN_BAD)
	$(DEF_FAULT) $(CHECK_DEF) $(FLOORPLAN_BAD)/untied.def disconnected spare_g04_dfrtp_2_0 D
	! $(OPENROAD_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan_untied LAYOUT_DEF=$(abspath $(FLOORPLAN_BAD))/untied.def \
	  SPARE_LIST=$(abspath $(FLOORPLAN_SPARES)) > $(FLOORPLAN_BAD)/untied.log 2>&1
	grep -x '  plain flop spare_g04_dfrtp_2_0 (sky130_fd_sc_hd__dfrtp_2)' $(FLOORPLAN_BAD)/untied.log
	grep -F 'FAIL scan: 1 flops have no scan input' $(FLOORPLAN_BAD)/untied.log
	grep -v ' spare_g05_dfrtp_2_1 ' $(FLOORPLAN_SPARES) > $(FLOORPLAN_BAD)/spares.txt
	! $(OPENROAD_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan_unlisted LAYOUT_DEF=$(abspath $(CHECK_DEF)) \
	  SPARE_LIST=$(abspath $(FLOORPLAN_BAD))/spares.txt > $(FLOORPLAN_BAD)/unlisted.log 2>&1
	grep -x '  plain flop spare_g05_dfrtp_2_1 (sky130_fd_sc_hd__dfrtp_2)' $(FLOORPLAN_BAD)/unlisted.log
	rm -f $(FLOORPLAN_BAD)/untied.def
	@echo "check-floorplan-bad: the scan rule failed on both copies, as it must"

# unconstrained endpoints, names that match nothing, illegal macros and
# unconnected supplies on the placed design
# The spares' pins that their tie holds are left out for the instances in
# PLACED_SPARES only.
PLACED_SDC ?= constraints/santee_pcd_func.sdc
PLACED_SPARES ?= $(LAYOUT_DIR)/spares.txt

check-placed: scripts/check_placed.tcl
	$(call layout_read,$(CHECK_DEF))
	@test -f $(PLACED_SPARES) || { echo "$@: FAIL (no $(PLACED_SPARES))"; exit 1; }
	$(OPENROAD_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_placed.tcl \
	  RUN_LOG_NAME_STEM=check_placed LAYOUT_DEF=$(abspath $(CHECK_DEF)) FLOW_SCAN_FREE=0 \
	  SPARE_LIST=$(abspath $(PLACED_SPARES)) \
	  CHECK_SDC="$(abspath $(PLACED_SDC))" > $(LAYOUT_DIR)/check_placed.log 2>&1 \
	  || { grep -E 'FAIL|ERROR' $(LAYOUT_DIR)/check_placed.log; false; }
	@if grep -E 'STA-0366|STA-0367|STA-0368|not found' $(LAYOUT_DIR)/check_placed.log; then \
	  echo "check_placed: FAIL (a constraint matches nothing)"; false; fi
	@grep 'check_placed:' $(LAYOUT_DIR)/check_placed.log

# figures of the spare plan: setup slack at every endpoint of revision A at ss
# with the sign-off run's extraction, and the delay and transition of cells
# driving a wire at ss
SPARE_PLAN_SPEF ?= build/signoff/santee_pcd-a/parasitics/ss_100C_1v60.spef
SS_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

.PHONY: spare-plan
spare-plan: scripts/endpoint_slack.tcl scripts/spare_reach.py
	$(call layout_read,build/layout-a/santee_pcd.final.def $(SPARE_PLAN_SPEF))
	TECH_LEF=$(TECH_LEF) CELL_LEF=$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
	  SRAM_LEF=$(KIT_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef SRAM_LIB=$(KIT_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lib \
	  CELL_LIB=$(SS_LIB) LAYOUT_DEF=build/layout-a/santee_pcd.final.def LAYOUT_SDC=constraints/santee_pcd_func.sdc \
	  LAYOUT_SPEF=$(SPARE_PLAN_SPEF) openroad -exit -no_init -threads 4 scripts/endpoint_slack.tcl \
	  > build/spare_plan.log 2>&1 || { tail -5 build/spare_plan.log; false; }
	grep -E '^(endpoints|lower_quartile|median|upper_quartile) ' build/spare_plan.log
	python3 scripts/spare_reach.py --lib $(SS_LIB) inv_4 buf_4 a22oi_2 nand2_1 and2_1 nor2_1 nor3_1 o21ai_0

# spare cells: each group in its sites, of the configured mix, its inputs on
# its own tie and its outputs open, and every logic cell within reach of a
# group. The mix is read from the layout settings by a make of its own,
# without this make's flags, so that make -n shows it too.
SPARES_DEF ?= $(LAYOUT_DIR)/santee_pcd.final.def
SPARES_LIST ?= $(LAYOUT_DIR)/spares.txt
SPARES_BAD ?= build/spares-bad-$(REVISION)
SPARE_GROUPS = 36
SPARE_REACH = 400
CELL_LEF = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
spare_row = $(shell MAKEFLAGS= $(MAKE) -s --no-print-directory -f flow/config.mk REVISION=$(REVISION) \
  --eval 'spare-row: ; @echo $$(SPARE_$(1)_ROW)' spare-row)
CHECK_SPARES = python3 scripts/check_spares.py --spares $(SPARES_LIST) --lef $(CELL_LEF) \
  --lower-row "$(call spare_row,LOWER)" --upper-row "$(call spare_row,UPPER)" \
  --groups $(SPARE_GROUPS) --reach $(SPARE_REACH)
DEF_FAULT = python3 tests/faults/def_faults.py

.PHONY: check-spares check-spares-bad
check-spares: scripts/check_spares.py
	$(call layout_read,$(SPARES_DEF))
	@test -f $(SPARES_LIST) || { echo "$@: FAIL (no $(SPARES_LIST))"; exit 1; }
	$(CHECK_SPARES) $(SPARES_DEF)

# bad copies of the DEF, on each of which the check must fail with its own
# line: a spare removed, moved, resized, swapped to a scan flop, an input
# untied, an output on a logic net and a logic pin on a tie net
check-spares-bad: scripts/check_spares.py tests/faults/def_faults.py
	$(call layout_read,$(SPARES_DEF))
	@test -f $(SPARES_LIST) || { echo "$@: FAIL (no $(SPARES_LIST))"; exit 1; }
	rm -rf $(SPARES_BAD)
	mkdir -p $(SPARES_BAD)
	$(DEF_FAULT) $(SPARES_DEF) $(SPARES_BAD)/removed.def removed spare_g35_xor2_2_0
	! $(CHECK_SPARES) $(SPARES_BAD)/removed.def > $(SPARES_BAD)/removed.log 2>&1
	grep -x 'FAIL spare_g35_xor2_2_0 (group g35) is missing from the DEF' $(SPARES_BAD)/removed.log
	$(DEF_FAULT) $(SPARES_DEF) $(SPARES_BAD)/moved.def moved spare_g01_dfrtp_2_0
	! $(CHECK_SPARES) $(SPARES_BAD)/moved.def > $(SPARES_BAD)/moved.log 2>&1
	grep -E '^FAIL spare_g01_dfrtp_2_0 is at .*, listed at ' $(SPARES_BAD)/moved.log
	$(DEF_FAULT) $(SPARES_DEF) $(SPARES_BAD)/resized.def resized spare_g02_nand2_4_0 sky130_fd_sc_hd__nand2_2
	! $(CHECK_SPARES) $(SPARES_BAD)/resized.def > $(SPARES_BAD)/resized.log 2>&1
	grep -x 'FAIL spare_g02_nand2_4_0 is sky130_fd_sc_hd__nand2_2, listed as sky130_fd_sc_hd__nand2_4' $(SPARES_BAD)/resized.log
	$(DEF_FAULT) $(SPARES_DEF) $(SPARES_BAD)/scan.def resized spare_g03_dfrtp_2_1 sky130_fd_sc_hd__sdfrtp_1
	! $(CHECK_SPARES) $(SPARES_BAD)/scan.def > $(SPARES_BAD)/scan.log 2>&1
	grep -x 'FAIL spare_g03_dfrtp_2_1 became a scan flop (sky130_fd_sc_hd__sdfrtp_1), listed as sky130_fd_sc_hd__dfrtp_2' $(SPARES_BAD)/scan.log
	$(DEF_FAULT) $(SPARES_DEF) $(SPARES_BAD)/untied.def disconnected spare_g04_mux2_2_0 S
	! $(CHECK_SPARES) $(SPARES_BAD)/untied.def > $(SPARES_BAD)/untied.log 2>&1
	grep -x 'FAIL spare_g04_mux2_2_0/S is on no net, not on spare_g04_lo' $(SPARES_BAD)/untied.log
	$(DEF_FAULT) $(SPARES_DEF) $(SPARES_BAD)/output.def connected spare_g05_inv_4_0 Y
	! $(CHECK_SPARES) $(SPARES_BAD)/output.def > $(SPARES_BAD)/output.log 2>&1
	grep -E '^FAIL spare_g05_inv_4_0/Y drives net .*, which also holds ' $(SPARES_BAD)/output.log
	$(DEF_FAULT) $(SPARES_DEF) $(SPARES_BAD)/tie_net.def extra-pin spare_g06_lo
	! $(CHECK_SPARES) $(SPARES_BAD)/tie_net.def > $(SPARES_BAD)/tie_net.log 2>&1
	grep -E '^FAIL net spare_g06_lo carries .*, outside group g06$$' $(SPARES_BAD)/tie_net.log
	rm -f $(SPARES_BAD)/*.def
	@echo "check-spares-bad: the check failed on all seven copies, as it must"

# a copy of the placed DEF with one logic flop's clock pin off its net: the
# check must still fail, and on that pin
PLACED_BAD ?= build/placed-bad-$(REVISION)

.PHONY: check-placed-bad
check-placed-bad: scripts/check_placed.tcl tests/faults/def_faults.py
	$(call layout_read,$(CHECK_DEF))
	@test -f $(PLACED_SPARES) || { echo "$@: FAIL (no $(PLACED_SPARES))"; exit 1; }
	rm -rf $(PLACED_BAD)
	mkdir -p $(PLACED_BAD)
	awk '$$1 == "-" && $$3 ~ /__sdf/ && $$2 ~ /^[A-Za-z0-9_.$$]+$$/ { print $$2; exit }' $(CHECK_DEF) > $(PLACED_BAD)/flop.txt
	test -s $(PLACED_BAD)/flop.txt
	$(DEF_FAULT) $(CHECK_DEF) $(PLACED_BAD)/unclocked.def disconnected $$(cat $(PLACED_BAD)/flop.txt) CLK
	! $(OPENROAD_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_placed.tcl \
	  RUN_LOG_NAME_STEM=check_placed_bad LAYOUT_DEF=$(abspath $(PLACED_BAD))/unclocked.def FLOW_SCAN_FREE=0 \
	  SPARE_LIST=$(abspath $(PLACED_SPARES)) \
	  CHECK_SDC="$(abspath $(PLACED_SDC))" > $(PLACED_BAD)/check_placed.log 2>&1
	grep -F 'unclocked register/latch pin' $(PLACED_BAD)/check_placed.log | grep -F ": $$(cat $(PLACED_BAD)/flop.txt)/CLK"
	grep -x 'check_placed: FAIL (constraints)' $(PLACED_BAD)/check_placed.log
	rm -f $(PLACED_BAD)/unclocked.def
	@echo "check-placed-bad: the check failed on the unclocked flop, as it must"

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
clock-check: scripts/clock_insertion.tcl
	$(call layout_read,$(CLOCK_DEF))
	LAYOUT_DEF=$(abspath $(CLOCK_DEF)) LAYOUT_SPEF=$(CLOCK_SPEF) CLOCK_CORNER=$(CLOCK_CORNER) \
	  KIT_DIR=$(abspath $(KIT_DIR)) $(CLOCK_CHECK)

# every clock buffer at its smallest size: the check must fail
clock-check-bad: scripts/clock_insertion.tcl tests/clock_downsize.tcl
	$(call layout_read,$(CLOCK_DEF))
	LAYOUT_DEF=$(abspath $(CLOCK_DEF)) BAD_DEF=$(abspath $(LAYOUT_DIR)/clock_bad.def) KIT_DIR=$(abspath $(KIT_DIR)) \
	  openroad -exit -no_init -threads 4 tests/clock_downsize.tcl
	! LAYOUT_DEF=$(abspath $(LAYOUT_DIR)/clock_bad.def) KIT_DIR=$(abspath $(KIT_DIR)) $(CLOCK_CHECK)

# the path from clk to one sink, stage by stage, on extracted wires: the
# latest sink, or the latest of the pins that CLOCK_SINK names. Without
# CLOCK_SPEF the sign-off extraction at CLOCK_CORNER is read. The DEF is
# no prerequisite, so that the target never starts the layout.
CLOCK_SINK ?=
CLOCK_PATH_SPEF = $(or $(CLOCK_SPEF),build/signoff/santee_pcd-$(REVISION)/parasitics/$(CLOCK_CORNER).spef)

.PHONY: clock-path
clock-path: scripts/clock_path.tcl
	$(call layout_read,$(CLOCK_DEF))
	LAYOUT_DEF=$(abspath $(CLOCK_DEF)) LAYOUT_SPEF=$(abspath $(CLOCK_PATH_SPEF)) CLOCK_CORNER=$(CLOCK_CORNER) \
	  CLOCK_SINK='$(CLOCK_SINK)' KIT_DIR=$(abspath $(KIT_DIR)) openroad -exit -no_init -threads 4 scripts/clock_path.tcl

# revision B keeps the west, east and south pins of revision A and moves the
# north pins together with the edge
.PHONY: compare-pins
compare-pins: scripts/compare_pins.py
	$(call layout_read,build/layout-a/santee_pcd.final.def build/layout-b/santee_pcd.final.def)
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
	for revision in a b; do $(MAKE) check-spares REVISION=$$revision SPARES_LIST=build/layout-$$revision/spares.txt || status=1; done; \
	$(MAKE) check-spares-bad REVISION=a || status=1; \
	$(MAKE) check-chains scan-flush SCAN_NETLIST=$(call FINAL_NETLIST,a) SCAN_DIR=build/scan-a \
	  SCAN_SPARES=build/layout-a/spares.txt || status=1; \
	$(MAKE) check-chains scan-flush SCAN_NETLIST=$(call FINAL_NETLIST,b) SCAN_CHAINS=build/layout-a/scan_chains.txt \
	  SCAN_DIR=build/scan-b SCAN_SPARES=build/layout-b/spares.txt || status=1; \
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
