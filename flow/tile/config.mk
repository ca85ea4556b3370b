TILE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = jmm_tile
export VERILOG_FILES = $(addprefix $(TILE_ROOT)/rtl/,jmm_pkg.sv jmm_clock_gate.sv jmm_pe.sv jmm_tile.sv)
export SDC_FILE = $(TILE_ROOT)/constraints/jmm_tile.flow.sdc
export TILE_SDC = $(SDC_FILE)

# LVT first, so flops and clock buffers are LVT. Synthesis maps to LVT alone; repair takes
# SLVT where a path needs the speed and RVT where it can save leakage.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export LAYER_PARASITICS_FILE = $(TILE_ROOT)/flow/tile/parasitics.tcl

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =

# FLOORPLAN
# 62% of the core with the scan flops and taps (make tile-outline)
export DIE_AREA = 0 0 66.312 59.130
export CORE_AREA = 0.540 0.540 65.772 58.590
export FOOTPRINT_TCL = $(TILE_ROOT)/flow/tile/pins.tcl
export POST_FLOORPLAN_TCL = $(TILE_ROOT)/flow/common/scan_swap.tcl
export PDN_TCL = $(TILE_ROOT)/flow/tile/pdn.tcl

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TILE_ROOT)/flow/common/scan_stitch.tcl
export PLACE_DENSITY = 0.70
export POST_DETAIL_PLACE_TCL = $(TILE_ROOT)/flow/common/connect_supplies.tcl

# CLOCK TREE
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_ROOT)/flow/tile/cts_repair.tcl
export CLOCK_BALANCE_TCL = $(TILE_ROOT)/flow/tile/cts_balance.tcl
# Hold inside the tile reads a few ps worse in the top's flat timing than alone. A margin of
# 15 ps doubled the hold buffers and gained 1 ps after extraction.
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# VIEWS
# The top's power and clock-slew checks run at the typical corner
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)
