JMM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
export TOP_FLOW := $(JMM_ROOT)/flow/top

export PLATFORM = asap7
export DESIGN_NAME = jmm_top
export DESIGN_NICKNAME = jmm_top

# SOURCES
# The tile is a hardened macro here: its RTL stays out and its Liberty makes it a black box
TILE_RTL = $(wildcard $(JMM_ROOT)/rtl/jmm_tile*.sv $(JMM_ROOT)/rtl/jmm_pe*.sv)
export VERILOG_FILES = $(filter-out $(TILE_RTL),$(wildcard $(JMM_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export CONSTRAINTS_DIR = $(JMM_ROOT)/constraints
export SDC_FILE = $(CONSTRAINTS_DIR)/jmm_top.flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# MACRO VIEWS
TILE_VIEWS ?= $(JMM_ROOT)/build/jmm_tile/views
export TILE_LEF ?= $(TILE_VIEWS)/jmm_tile.lef
export TILE_LIB_SLOW ?= $(TILE_VIEWS)/jmm_tile_slow.lib
export TILE_LIB_FAST ?= $(TILE_VIEWS)/jmm_tile_fast.lib
SRAM_NAMES = fakeram7_64x256 fakeram_256x128 fakeregfile_32x46
SRAM_LEFS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
SRAM_LIBS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export ADDITIONAL_LEFS = $(TILE_LEF) $(SRAM_LEFS)
export ADDITIONAL_LIBS = $(TILE_LIB_SLOW) $(SRAM_LIBS)
# The tile's layout goes into the top's GDS, while the fake SRAMs have none
TILE_GDS ?= $(JMM_ROOT)/build/jmm_tile/results/asap7/jmm_tile/base/6_final.gds
export ADDITIONAL_GDS = $(TILE_GDS)
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_LIB_SLOW) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_LIB_FAST) $(SRAM_LIBS)
export LAYER_PARASITICS_FILE = $(TOP_FLOW)/parasitics.tcl

# SYNTHESIS
# Adders are mapped by ABC for delay instead of the stock full-adder cells
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# FLOORPLAN
# Die from the tile outline: four tile columns, two 8 um channels and the spine, four tile rows and three channels
TILE_SIZE := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(TILE_LEF))
export TILE_WIDTH = $(word 1,$(TILE_SIZE))
export TILE_HEIGHT = $(word 2,$(TILE_SIZE))
export TILE_CHANNEL = 8.0
export SPINE_WIDTH = 95.0
export CORE_MARGIN = 2.0
CORE_WIDTH := $(shell echo "4 * $(TILE_WIDTH) + 2 * $(TILE_CHANNEL) + $(SPINE_WIDTH)" | bc)
CORE_HEIGHT := $(shell echo "4 * $(TILE_HEIGHT) + 3 * $(TILE_CHANNEL)" | bc)
DIE_WIDTH := $(shell echo "$(CORE_WIDTH) + 2 * $(CORE_MARGIN)" | bc)
DIE_HEIGHT := $(shell echo "$(CORE_HEIGHT) + 2 * $(CORE_MARGIN)" | bc)
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = $(CORE_MARGIN) $(CORE_MARGIN) $(shell echo "$(DIE_WIDTH) - $(CORE_MARGIN)" | bc) $(shell echo "$(DIE_HEIGHT) - $(CORE_MARGIN)" | bc)

export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macro_place.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PIN_STRIP_WIDTH = 8.0
export HOLD_STRIP_WIDTH = 3.0
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/scan_swap.tcl

# PINS
export IO_CONSTRAINTS = $(TOP_FLOW)/pins.tcl
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW)/pins.tcl
export IO_PLACER_H = M6
export IO_PLACER_V = M5 M7

# POWER GRID
export PDN_TCL = $(TOP_FLOW)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.55
# Routability mode kept reverting at 0.3 overflow and then diverged (GPL-0305); congestion is judged at global route
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(TOP_FLOW)/resize.tcl
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW)/detail_place.tcl
export ENABLE_DPO = 0
# Repair keeps slews and loads a fifth inside their limits: routed nets come out longer than their estimates, and
# 270 pins were over 320 ps at SS after routing (top run 14)
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# CLOCK TREE AND REPAIR
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 15
export TNS_END_PERCENT = 100
export SKIP_CTS_REPAIR_TIMING = 1
# Gated branches and the tiles are balanced after the tree by tile_clock.tcl (-balance_levels is obsolete here)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -obstruction_aware
export PRE_CTS_TCL = $(TOP_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/grt_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/grt_clock.tcl
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/layer_rc.tcl
export POST_FINAL_REPORT_TCL = $(TOP_FLOW)/final_report.tcl
