# Cell switch flow settings

# Each section holds the settings of one stage, in flow order. A stage is
# rebuilt when its section or one above it changes.

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SOURCE_DIR := $(abspath $(FLOW_DIR)/..)

# Design
export PLATFORM = asap7
export DESIGN_NAME = cell_switch
export DESIGN_NICKNAME = cell_switch
export VERILOG_FILES = $(SOURCE_DIR)/rtl/cell_switch_pkg.sv \
  $(filter-out %/cell_switch_pkg.sv,$(sort $(wildcard $(SOURCE_DIR)/rtl/*.sv)))
export SDC_FILE = $(SOURCE_DIR)/constraints/func.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# Macros
MACROS = fakeram_256x64 fakeram_256x128 fakeregfile_64x64
MACRO_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Libraries and corners
# LVT comes first so that flip-flops and clock buffers are LVT. RVT stays in
# the list for the port drivers of the constraints.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl

# Timing repair
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10

# Floorplan
# Core from the synthesized netlist with its scan flip-flops: 10,749 um2 of
# cells and 11,002 um2 of macros at 53% give 41,040 um2. At 2:1 on a 2.16 um
# grid (rows and M4 tracks) that is 285.12 x 142.56 um, or 53.5%.
export DIE_AREA = 0 0 289.44 146.88
export CORE_AREA = 2.16 2.16 287.28 144.72
export SKIP_REPORT_METRICS = 1
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scan_enable.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 2.0
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl

# Clock tree
# The fishbone script builds the trunk, the spine, the TX lane trees and the RX lane trees, and hands the rib nets to
# the tree builder.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_TREE_SDC = $(SDC_FILE)
export TX_FCLK_DELAY_CELL = BUFx4f_ASAP7_75t_SL
export RX_DATA_DELAY_CELL = BUFx2_ASAP7_75t_R
export RX_DATA_DELAY_STAGES = 2

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/eco.tcl
export ECO_SHIFT_SDC = $(SOURCE_DIR)/constraints/shift.sdc
export ECO_DELAY_PROC = $(FLOW_DIR)/eco_delay.tcl

# Finish
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/finish.tcl
