# a run passes only if the simulator exits 0 and the bench printed its PASS
# line, and every run goes ahead before the target fails

UNITS_DIR := build/units
UNITS_THREADS ?= 4
UNIT_MODELS := tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/models/sky130_fd_sc_hd__sdlclkp_4.v

UNIT_GROWER_FILES := $(UNIT_MODELS) rtl/pcd_clock_gate.sv rtl/pcd_sram_512x32.sv \
  rtl/pcd_component_table.sv rtl/pcd_label_grower.sv tests/units/pcd_label_grower_tb.sv
UNIT_SWEEP_FILES := $(UNIT_MODELS) rtl/pcd_clock_gate.sv rtl/pcd_sram_512x32.sv rtl/pcd_sweep.sv \
  rtl/pcd_label_out.sv tests/units/pcd_count_plane_stub.sv tests/units/pcd_background_stub.sv \
  tests/units/pcd_label_grower_stub.sv tests/units/pcd_sweep_tb.sv
UNIT_BACKGROUND_FILES := tb/models/sky130_fd_sc_hd__sdlclkp_4.v rtl/pcd_clock_gate.sv \
  rtl/pcd_sqrt_table.sv rtl/pcd_background.sv tests/units/pcd_background_tb.sv
UNIT_LABEL_OUT_FILES := tb/models/sky130_fd_sc_hd__sdlclkp_4.v rtl/pcd_clock_gate.sv rtl/pcd_label_out.sv \
  tests/units/pcd_label_out_tb.sv
UNIT_BINNER_FILES := $(UNIT_MODELS) rtl/pcd_clock_gate.sv rtl/pcd_sram_512x32.sv rtl/pcd_binner.sv \
  rtl/pcd_count_plane.sv tests/units/pcd_sweep_stub.sv tests/units/pcd_binner_tb.sv
UNIT_RING_FILES := rtl/pcd_sync.sv rtl/pcd_reset_sync.sv rtl/pcd_register_ring.sv \
  tests/units/pcd_register_ring_tb.sv

# one run: name, bench, files, extra arguments
define unit_run
printf '%s\n' $(3) > $(UNITS_DIR)/$(1).f; \
if timeout 600 poppy sim -f $(UNITS_DIR)/$(1).f --top $(2) --seed 1 --threads $(UNITS_THREADS) --build-threads $(UNITS_THREADS) $(4) > $(UNITS_DIR)/$(1).log 2>&1 \
  && grep -qx '$(2): PASS' $(UNITS_DIR)/$(1).log; then \
  echo "$(1): PASS"; \
else \
  echo "$(1): FAIL, see $(UNITS_DIR)/$(1).log"; grep -m 5 -E 'ERROR|FATAL|FAIL|error:' $(UNITS_DIR)/$(1).log || tail -n 5 $(UNITS_DIR)/$(1).log; failed=1; \
fi;
endef

.PHONY: units
units: $(sort $(UNIT_GROWER_FILES) $(UNIT_SWEEP_FILES) $(UNIT_BACKGROUND_FILES) $(UNIT_LABEL_OUT_FILES) \
  $(UNIT_BINNER_FILES) $(UNIT_RING_FILES))
	@mkdir -p $(UNITS_DIR)
	@failed=0; \
	$(call unit_run,label_grower_16,pcd_label_grower_tb,$(UNIT_GROWER_FILES),-GCOMPONENT_DEPTH=16) \
	$(call unit_run,label_grower_32,pcd_label_grower_tb,$(UNIT_GROWER_FILES),-GCOMPONENT_DEPTH=32) \
	$(call unit_run,label_grower_48,pcd_label_grower_tb,$(UNIT_GROWER_FILES),-GCOMPONENT_DEPTH=48) \
	$(call unit_run,sweep,pcd_sweep_tb,$(UNIT_SWEEP_FILES)) \
	$(call unit_run,background,pcd_background_tb,$(UNIT_BACKGROUND_FILES)) \
	$(call unit_run,label_out,pcd_label_out_tb,$(UNIT_LABEL_OUT_FILES)) \
	$(call unit_run,binner,pcd_binner_tb,$(UNIT_BINNER_FILES)) \
	$(call unit_run,register_ring,pcd_register_ring_tb,$(UNIT_RING_FILES)) \
	test $$failed = 0
