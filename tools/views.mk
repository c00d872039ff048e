# Hand-off views of a routed revision: laypnr writes them from the final DEF,
# one session a view, and OpenROAD reads them back.

VIEWS_DIR ?= build/views-$(REVISION)
VIEWS_DEF ?= $(LAYOUT_DIR)/santee_pcd.final.def
VIEWS_GDS ?= $(LAYOUT_DIR)/santee_pcd.gds
VIEWS_SPEF_DIR ?= build/signoff/santee_pcd-$(REVISION)/parasitics
VIEWS_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEWS_MODES := func shift
VIEWS_THREADS ?= 4
VIEWS_LOGS = $(VIEWS_DIR)/logs
VIEWS_STAMPS = $(VIEWS_DIR)/stamps

VIEWS_LEF = $(VIEWS_DIR)/santee_pcd.lef
VIEWS_LIBS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/santee_pcd_$(corner).lib)
VIEWS_NETLISTS = $(VIEWS_DIR)/santee_pcd.v $(VIEWS_DIR)/santee_pcd.pg.v
VIEWS_SPEFS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/santee_pcd_$(corner).spef)
VIEWS_SDCS = $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/santee_pcd_$(mode).sdc)
VIEWS_FILES = $(VIEWS_DIR)/santee_pcd.gds $(VIEWS_LEF) $(VIEWS_LIBS) $(VIEWS_NETLISTS) $(VIEWS_SPEFS) $(VIEWS_SDCS)
VIEWS_COMMON := scripts/views/load.tcl $(SRAM_VIEWS)

# The functional SDC is read as sign-off reads it, with scan_en and test_mode
# held low.
VIEWS_ENV = LAYOUT_DEF=$(abspath $(VIEWS_DEF)) KIT_DIR=$(abspath $(KIT_DIR)) FLOW_HOME=$(FLOW_HOME) FLOW_SCAN_FREE=0
VIEWS_ROUTER = laypnr -exit -no_init -no_splash -threads $(VIEWS_THREADS)

# one router session: script, log name, settings
define views_session
@mkdir -p $(VIEWS_LOGS)
$(VIEWS_ENV) $(3) $(VIEWS_ROUTER) scripts/views/$(1).tcl > $(VIEWS_LOGS)/$(2).log 2>&1 \
  || { tail -20 $(VIEWS_LOGS)/$(2).log; false; }
endef

.PHONY: views views-check views-check-bad pin-table

views: $(VIEWS_FILES) scripts/check_views.tcl
	@$(call views_check,$(VIEWS_LEF),$(VIEWS_LIBS),$(VIEWS_LOGS)/check.log)

# inputs by content
# The layout's files have rules in the flow, which must never run from here,
# so they are hashed by name instead of being prerequisites.
define views_stamp
@mkdir -p $(@D)
@for file in $(1); do test -s $$file || { echo "views: missing $$file $(2)"; exit 1; }; done
@sha256sum $(1) | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

$(VIEWS_STAMPS)/layout.sha: FORCE
	$(call layout_read,$(VIEWS_DEF))
	$(call views_stamp,$(VIEWS_DEF),(the routed layout; set LAYOUT_DIR))

$(VIEWS_STAMPS)/gds.sha: FORCE
	$(call layout_read,$(VIEWS_GDS))
	$(call views_stamp,$(VIEWS_GDS),(make gds, or set LAYOUT_DIR))

$(VIEWS_STAMPS)/spef.sha: FORCE
	$(call views_stamp,$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_SPEF_DIR)/$(corner).spef),(the sign-off extraction; set VIEWS_SPEF_DIR))

# GDS and SPEF, copied
$(VIEWS_DIR)/santee_pcd.gds: $(VIEWS_STAMPS)/gds.sha
	cp $(VIEWS_GDS) $@.tmp
	mv $@.tmp $@

$(VIEWS_DIR)/santee_pcd_%.spef: $(VIEWS_STAMPS)/spef.sha
	cp $(VIEWS_SPEF_DIR)/$*.spef $@.tmp
	mv $@.tmp $@

# abstract
$(VIEWS_LEF): $(VIEWS_STAMPS)/layout.sha scripts/views/abstract.tcl scripts/views/pin_antennas.tcl $(VIEWS_COMMON)
	$(call views_session,abstract,abstract,VIEWS_OUT=$(abspath $@.tmp))
	mv $@.tmp $@

# netlists, without and with supplies
$(VIEWS_NETLISTS) &: $(VIEWS_STAMPS)/layout.sha scripts/views/netlist.tcl $(VIEWS_COMMON)
	$(call views_session,netlist,netlist,VIEWS_NETLIST=$(abspath $(VIEWS_DIR)/santee_pcd.v.tmp) \
	  VIEWS_SUPPLY_NETLIST=$(abspath $(VIEWS_DIR)/santee_pcd.pg.v.tmp))
	mv $(VIEWS_DIR)/santee_pcd.v.tmp $(VIEWS_DIR)/santee_pcd.v
	mv $(VIEWS_DIR)/santee_pcd.pg.v.tmp $(VIEWS_DIR)/santee_pcd.pg.v

# constraints of each mode, written out on the routed design with every
# corner's wires
$(VIEWS_DIR)/santee_pcd_%.sdc: constraints/santee_pcd_%.sdc $(VIEWS_STAMPS)/layout.sha $(VIEWS_STAMPS)/spef.sha \
  scripts/views/constraints.tcl $(VIEWS_COMMON)
	$(call views_session,constraints,constraints_$*,VIEWS_CORNERS="$(VIEWS_CORNERS)" \
	  VIEWS_SPEF_DIR=$(abspath $(VIEWS_SPEF_DIR)) VIEWS_SDC=$(abspath $<) VIEWS_OUT=$(abspath $@.tmp))
	mv $@.tmp $@

# timing model of each corner
# The driving cells are left out, because the model would count the clock
# port's driver into every arc. views_model.tcl holds the timer settings
# that the session takes before it writes the model.
$(VIEWS_DIR)/work/santee_pcd_model.sdc: constraints/santee_pcd_func.sdc
	@mkdir -p $(@D)
	grep -q '^set_driving_cell' $<
	grep -v '^set_driving_cell' $< > $@.tmp
	mv $@.tmp $@

$(VIEWS_DIR)/santee_pcd_%.lib: $(VIEWS_DIR)/work/santee_pcd_model.sdc $(VIEWS_STAMPS)/layout.sha \
  $(VIEWS_STAMPS)/spef.sha scripts/views/timing_model.tcl tools/views_model.tcl $(VIEWS_COMMON)
	$(call views_session,timing_model,model_$*,VIEWS_CORNERS=$* VIEWS_SPEF_DIR=$(abspath $(VIEWS_SPEF_DIR)) \
	  VIEWS_SDC=$(abspath $<) VIEWS_MODEL_SETTINGS=$(abspath tools/views_model.tcl) VIEWS_OUT=$(abspath $@.tmp))
	mv $@.tmp $@

# read-back in OpenROAD: abstract, netlists, timing models, constraints, log
# A run passes only on the script's PASS line with no unmatched name in its log.
define views_check
mkdir -p $(dir $(3)) && $(VIEWS_ENV) VIEWS_LEF=$(abspath $(1)) VIEWS_LIBS="$(abspath $(2))" VIEWS_FILES="$(abspath $(VIEWS_FILES))" \
  VIEWS_NETLIST=$(abspath $(VIEWS_DIR)/santee_pcd.v) VIEWS_SUPPLY_NETLIST=$(abspath $(VIEWS_DIR)/santee_pcd.pg.v) \
  VIEWS_SDCS="$(abspath $(VIEWS_SDCS))" \
  openroad -exit -no_init -no_splash -threads $(VIEWS_THREADS) scripts/check_views.tcl > $(3) 2>&1; \
  status=$$?; grep -E '^(FAIL|check_views:|netlist:|supply netlist:|abstract:|santee_pcd_)|STA-036[678]|not found' $(3); \
  test $$status = 0 && grep -qx 'check_views: PASS' $(3) && ! grep -qE 'STA-036[678]|not found' $(3)
endef

views-check:
	$(call layout_read,$(VIEWS_DEF))
	@$(call views_check,$(VIEWS_LEF),$(VIEWS_LIBS),$(VIEWS_LOGS)/check.log)

# copies with the scan_en pin taken out of the abstract, then out of the slow
# timing model, and an abstract with a met5 obstruction: the check must fail
# on each
VIEWS_BAD = $(VIEWS_DIR)/bad
VIEWS_BAD_LIB = $(VIEWS_BAD)/santee_pcd_$(firstword $(VIEWS_CORNERS)).lib

views-check-bad: $(VIEWS_FILES) scripts/check_views.tcl
	$(call layout_read,$(VIEWS_DEF))
	@mkdir -p $(VIEWS_BAD)
	sed '/^  PIN scan_en$$/,/^  END scan_en$$/d' $(VIEWS_LEF) > $(VIEWS_BAD)/santee_pcd.lef
	! cmp -s $(VIEWS_LEF) $(VIEWS_BAD)/santee_pcd.lef
	awk '/^    pin\("scan_en"\)/ { skip = 1 } \
	     skip { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth == 0) skip = 0; next } { print }' \
	  $(firstword $(VIEWS_LIBS)) > $(VIEWS_BAD_LIB)
	! cmp -s $(firstword $(VIEWS_LIBS)) $(VIEWS_BAD_LIB)
	@! { $(call views_check,$(VIEWS_BAD)/santee_pcd.lef,$(VIEWS_LIBS),$(VIEWS_BAD)/check_lef.log); }
	grep -qx 'FAIL abstract: missing (1): scan_en' $(VIEWS_BAD)/check_lef.log
	@! { $(call views_check,$(VIEWS_LEF),$(VIEWS_BAD_LIB) $(wordlist 2,99,$(VIEWS_LIBS)),$(VIEWS_BAD)/check_lib.log); }
	grep -qx 'FAIL santee_pcd_$(firstword $(VIEWS_CORNERS)): missing (1): scan_en' $(VIEWS_BAD)/check_lib.log
	sed -z 's/\n  END\nEND santee_pcd/\n    LAYER met5 ;\n     RECT  0 0 100 100 ;\n  END\nEND santee_pcd/' $(VIEWS_LEF) > $(VIEWS_BAD)/santee_pcd_met5.lef
	! cmp -s $(VIEWS_LEF) $(VIEWS_BAD)/santee_pcd_met5.lef
	@! { $(call views_check,$(VIEWS_BAD)/santee_pcd_met5.lef,$(VIEWS_LIBS),$(VIEWS_BAD)/check_met5.log); }
	grep -qx 'FAIL abstract: obstruction on met5' $(VIEWS_BAD)/check_met5.log
	@echo "views-check-bad: the check failed on all three copies, as it must"

# pin table of both revisions, committed under doc/
PIN_TABLE_DEF_A ?= build/layout-a/santee_pcd.final.def
PIN_TABLE_DEF_B ?= build/layout-b/santee_pcd.final.def

pin-table: scripts/pin_table.py
	$(call layout_read,$(PIN_TABLE_DEF_A) $(PIN_TABLE_DEF_B))
	python3 scripts/pin_table.py $(PIN_TABLE_DEF_A) --revision a --output doc/pins-a.csv
	python3 scripts/pin_table.py $(PIN_TABLE_DEF_B) --revision b --output doc/pins-b.csv
