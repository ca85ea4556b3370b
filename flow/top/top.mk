TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
TOP_DIR := $(TOP_ROOT)/flow/top
FLOW_HOME ?= /opt/orfs/flow
TOP_WORK ?= $(TOP_ROOT)/build/jmm_top
TOP_CPUS ?= 9-14
TOP_THREADS ?= 6
TOP_RESULTS = $(TOP_WORK)/results/asap7/jmm_top/base
TOP_REPORTS = $(TOP_WORK)/reports/asap7/jmm_top/base
TOP_VIEWS = $(TOP_WORK)/views

# The platform sets DONT_USE_CELLS itself, so the addition goes on the command line. DFFHQx4 has no scan twin.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

TOP_ORFS = taskset -c $(TOP_CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_DIR)/config.mk \
  WORK_HOME=$(TOP_WORK) \
  NUM_CORES=$(TOP_THREADS) \
  DONT_USE_CELLS='$(TOP_DONT_USE)'

# INPUTS
# The tile is hardened first: the top reads its LEF and Liberty, and its GDS goes into the top's
TOP_TILE_VIEWS = $(TILE_VIEWS)/jmm_tile.lef
TOP_RTL = $(filter-out %/jmm_tile.sv %/jmm_pe.sv,$(wildcard $(TOP_ROOT)/rtl/*.sv))
TOP_SDC = $(wildcard $(TOP_ROOT)/constraints/jmm_top.*.sdc)

# STAGES
# A stage reruns when the stage before it or one of its own scripts changes
$(TOP_RESULTS)/1_synth.odb: $(TOP_RTL) $(TOP_SDC) $(TOP_TILE_VIEWS)
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(addprefix $(TOP_DIR)/,floorplan_util.tcl macro_place.tcl \
  pins.tcl pdn.tcl scan_swap.tcl parasitics.tcl)
	$(TOP_ORFS) do-floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(addprefix $(TOP_DIR)/,scan_stitch.tcl resize.tcl detail_place.tcl)
	$(TOP_ORFS) do-place

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(addprefix $(TOP_DIR)/,pre_cts.tcl post_cts.tcl tile_clock.tcl)
	$(TOP_ORFS) do-cts

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb
	$(TOP_ORFS) do-5_1_grt

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_route.odb $(addprefix $(TOP_DIR)/,layer_rc.tcl final_report.tcl)
	$(TOP_ORFS) do-finish do-gds

$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/6_final.gds

# VIEWS
# Each Liberty view is written in a session with its corner alone, so the fast view keeps its own clock-to-output
# times, and from constraints without a driver on clk, whose delay would otherwise go into every arc
$(TOP_VIEWS)/jmm_top.lef: $(TOP_RESULTS)/6_final.gds $(TOP_DIR)/write_views.tcl $(TOP_SDC)
	for corner in slow fast; do \
	  $(TOP_ORFS) VIEW_CORNER=$$corner VIEW_DIR=$(TOP_VIEWS) RUN_LOG_NAME_STEM=views_$$corner \
	    run RUN_SCRIPT=$(TOP_DIR)/write_views.tcl || exit 1; \
	done
	cp $(TOP_RESULTS)/6_final.v $(TOP_VIEWS)/jmm_top.v
	cp $(TOP_RESULTS)/6_final.gds $(TOP_VIEWS)/jmm_top.gds
	for corner in slow fast; do cp $(TOP_RESULTS)/6_final_$$corner.spef $(TOP_VIEWS)/jmm_top_$$corner.spef; done
	for mode in func shift; do cp $(TOP_ROOT)/constraints/jmm_top.$$mode.sdc $(TOP_VIEWS)/jmm_top.$$mode.sdc; done

# TARGETS
.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final top-views
.PHONY: top-check-floorplan top-image top-clean

top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb
top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_RESULTS)/6_final.gds
top-views: $(TOP_VIEWS)/jmm_top.lef

top-check-floorplan: $(TOP_RESULTS)/3_place.odb
	TOP_ODB=$(TOP_RESULTS)/3_place.odb $(TOP_ORFS) run RUN_SCRIPT=$(TOP_DIR)/check_floorplan.tcl

# Display controls need the GUI, which runs offscreen here. TOP_STAGE picks the database.
TOP_STAGE ?= 6_final
top-image: $(TOP_RESULTS)/$(TOP_STAGE).odb
	QT_QPA_PLATFORM=offscreen TOP_ODB=$< TOP_IMAGE=$(TOP_WORK)/jmm_top_$(TOP_STAGE).png \
	  $(if $(filter 5_% 6_%,$(TOP_STAGE)),TOP_IMAGE_ROUTED=1) \
	  taskset -c $(TOP_CPUS) openroad -gui -no_splash -exit $(TOP_DIR)/image.tcl

top-clean:
	$(TOP_ORFS) clean_all
