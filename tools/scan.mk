SCAN_DIR ?= build/scan
SCAN_NETLIST ?= $(LAYOUT_DIR)/santee_pcd.scan.v
SCAN_CHAINS ?= $(LAYOUT_DIR)/scan_chains.txt
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SCAN_MODELS := $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v \
  tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
SCAN_BENCH := tests/scan/santee_pcd_scan_tb.sv
SCAN_FAULT := $(SCAN_DIR)/fault/santee_pcd.moved_scd.v

.PHONY: check-chains scan-flush scan-faults

$(LAYOUT_DIR)/santee_pcd.scan.v $(LAYOUT_DIR)/scan_chains.txt: $(LAYOUT_DIR)/santee_pcd.place.def ;

# flush in the simulator: DIR, NETLIST
# Flops and latches get a unit delay of 1 ns in the cell models. With none,
# a flop behind a clock gate takes its neighbour's new bit in the same edge.
define scan_flush
mkdir -p $(1) && printf '%s\n' $(SCAN_MODELS) $(2) $(SCAN_BENCH) > $(1)/files.f && \
	{ poppy sim -f $(1)/files.f --top santee_pcd_scan_tb -DFUNCTIONAL '-DUNIT_DELAY=#1' -nospecify \
	  --threads 4 --seed 1 +chains=$(abspath $(SCAN_CHAINS)) > $(1)/flush.log 2>&1 \
	  || { tail -20 $(1)/flush.log; false; }; } && \
	grep '^chain\|^SCAN' $(1)/flush.log && grep -q '^SCAN PASS' $(1)/flush.log
endef

check-chains: scripts/check_chains.py
	$(call layout_read,$(SCAN_NETLIST) $(SCAN_CHAINS))
	python3 scripts/check_chains.py $(SCAN_NETLIST) --chains $(SCAN_CHAINS) $(if $(SCAN_SPARES),--spares $(SCAN_SPARES))

scan-flush: $(SCAN_BENCH) $(SCAN_MODELS)
	$(call layout_read,$(SCAN_NETLIST) $(SCAN_CHAINS))
	$(call scan_flush,$(SCAN_DIR),$(SCAN_NETLIST))

# moved scan input: both checks must fail on it
# The copy is made again on every call, because the netlist is read through
# layout_read and is no prerequisite.
$(SCAN_FAULT): tests/faults/scan_moved_scd.py FORCE
	$(call layout_read,$(SCAN_NETLIST) $(SCAN_CHAINS))
	@mkdir -p $(@D)
	python3 tests/faults/scan_moved_scd.py $(SCAN_NETLIST) $(SCAN_CHAINS) $@

scan-faults: $(SCAN_FAULT) $(SCAN_BENCH) $(SCAN_MODELS)
	! python3 scripts/check_chains.py $(SCAN_FAULT) --chains $(SCAN_CHAINS) $(if $(SCAN_SPARES),--spares $(SCAN_SPARES)) \
	  > $(SCAN_DIR)/fault/chains.log
	grep '^error' $(SCAN_DIR)/fault/chains.log
	! { $(call scan_flush,$(SCAN_DIR)/fault,$(SCAN_FAULT)); }
	grep -q '^SCAN FAIL' $(SCAN_DIR)/fault/flush.log
