PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(PROJECT_DIR)/flow

export PLATFORM = sky130hd
export DESIGN_NAME = santee_pcd
export DESIGN_NICKNAME = santee_pcd

REVISION ?= a
export REVISION
export FLOW_VARIANT = $(REVISION)

# kit views
# The SRAM views are run-time copies made by the build: the Liberty file
# without the 0.04 ns pin slew limit, and the LEF with antenna gate areas.
KIT_DIR ?= $(PROJECT_DIR)/build/kit
SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
export ADDITIONAL_LEFS = $(KIT_DIR)/$(SRAM).lef
export ADDITIONAL_LIBS = $(KIT_DIR)/$(SRAM).lib
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds

# corners
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# constraints
export SDC_FILE = $(PROJECT_DIR)/constraints/santee_pcd_func.sdc
export FLOW_SCAN_FREE = 1

# floorplan, both revisions
export FLOORPLAN_ASPECT = 1.6
# Placement repair grew the scan netlist's logic by 16% in the first full
# pass, and the clock tree and hold repair take a few percent more.
export FLOORPLAN_LOGIC_GROWTH = 1.20
export FLOORPLAN_MARGIN = 10.12 10.88
export MACRO_WEST_OFFSET = 230
export MACRO_COLUMN_GAP = 60
export MACRO_CHANNEL = 190
export MACRO_HALO = 10
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)
export SIDE_PIN_SPAN = 620 1400
export SIDE_PIN_LIMIT = 1750
export PIN_PITCH = 5.44
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/blockages.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_sram.tcl
export MAX_ROUTING_LAYER = met4

# floorplan, revision A
ifeq ($(REVISION),a)
export FLOORPLAN_UTILIZATION = 43.0
endif

# floorplan, revision B
# Revision B keeps revision A's core width and gives up height along the
# north edge.
ifeq ($(REVISION),b)
export FLOORPLAN_UTILIZATION = 48.0
endif

# Revision B keeps revision A's netlist, so its timing repair may size,
# buffer and copy gates but never rebuild a cone of logic. Pin swaps go
# with it.
ifeq ($(REVISION),b)
export SKIP_PIN_SWAP = 1
endif

# outline, frozen with the RTL
# Both revisions share revision A's core width, so the west, east and south
# pins stay in place. Revision A's height is its 43% outline at freeze, and
# revision B's comes from the routed cell and tap area of revision A with
# taps scaled to B's free area (48.0%).
export FLOORPLAN_CORE_WIDTH = 3263.24
ifeq ($(REVISION),a)
export FLOORPLAN_CORE_HEIGHT = 2040.00
endif
ifeq ($(REVISION),b)
export FLOORPLAN_CORE_HEIGHT = 1827.84
endif

# place
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place.tcl

# spare cells
# Thirty-six groups go in as fixed cells ahead of detailed placement, each on
# two rows. The mix and the spacing are derived in the specification.
export SPARE_LOWER_ROW = dfrtp_2 dfrtp_2 sdlclkp_2 diode_2 conb_1 diode_2
export SPARE_UPPER_ROW = inv_4 inv_4 buf_4 clkbuf_4 nand2_4 nor2_4 a22oi_2 o21ai_2 mux2_2 xor2_2

# Chains are stitched once, by revision A's locations. Revision B places the
# frozen stitched netlist and keeps its chain order.
ifeq ($(REVISION),a)
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
endif
export SKIP_REPORT_METRICS = 1

# clock tree
# Timing is repaired in the hook after the tree, once the port budgets follow
# it. The flow unsets SDC_FILE before this stage, so the hook reads the SDC
# under a name of its own.
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_SDC_FILE = $(SDC_FILE)
# The trunk, the gate copies and the balance step are scripted; the tree
# builder then works only on the tap nets and ring_clk.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_trunk.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export CLOCK_MAX_SKEW = 0.2
export HOLD_SLACK_MARGIN = 0.15

# global route
# Layer adjustments are set in the hook, where the placer does not read them.
# Antennas are repaired in the hook, with a margin on the ratios.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/antennas.tcl
export SKIP_ANTENNA_REPAIR = 1

# detailed route
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/decap.tcl

# finish
export USE_FILL = 1
