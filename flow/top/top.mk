TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
FLOW_HOME ?= /opt/orfs/flow
TOP_WORK ?= $(TOP_ROOT)/build/jmm_top
TOP_CPUS ?= 9-14
TOP_THREADS ?= 6
TOP_RESULTS = $(TOP_WORK)/results/asap7/jmm_top/base
TOP_REPORTS = $(TOP_WORK)/reports/asap7/jmm_top/base

# The platform sets DONT_USE_CELLS itself, so the addition goes on the command line. DFFHQx4 has no scan twin.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

TOP_ORFS = taskset -c $(TOP_CPUS) $(MAKE) -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_ROOT)/flow/top/config.mk \
  WORK_HOME=$(TOP_WORK) \
  NUM_CORES=$(TOP_THREADS) \
  DONT_USE_CELLS='$(TOP_DONT_USE)'

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final
.PHONY: top-check-floorplan top-image top-clean

top-synth:
	$(TOP_ORFS) synth

top-floorplan:
	$(TOP_ORFS) floorplan

top-place:
	$(TOP_ORFS) place

top-cts:
	$(TOP_ORFS) cts

top-grt:
	$(TOP_ORFS) grt

top-route:
	$(TOP_ORFS) route

top-final:
	$(TOP_ORFS) finish

top-check-floorplan: top-place
	TOP_ODB=$(TOP_RESULTS)/3_place.odb $(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/top/check_floorplan.tcl

# Display controls need the GUI, which runs offscreen here
top-image: top-place
	QT_QPA_PLATFORM=offscreen TOP_ODB=$(TOP_RESULTS)/3_place.odb TOP_IMAGE=$(TOP_WORK)/jmm_top_place.png \
	  taskset -c $(TOP_CPUS) openroad -gui -no_splash -exit $(TOP_ROOT)/flow/top/image.tcl

top-clean:
	$(TOP_ORFS) clean_all
