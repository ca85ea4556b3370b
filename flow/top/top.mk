TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
TOP_DIR := $(TOP_ROOT)/flow/top
FLOW_HOME ?= /opt/orfs/flow
TOP_WORK ?= $(TOP_ROOT)/build/jmm_top
# Twelve threads gave release 1.1; the count is pinned, since a run repeats exactly only at the same count. The
# cores default to those that make itself was given (taskset -c LIST make ...), so the default serves any machine.
TOP_THREADS ?= 12
ifndef TOP_CPUS
TOP_CPUS := $(shell python3 -c 'import os; print(",".join(str(cpu) for cpu in sorted(os.sched_getaffinity(0))))')
endif
TOP_RESULTS = $(TOP_WORK)/results/asap7/jmm_top/base
# The ECO stage patches the routed top in rounds, each a flow variant of its own; the last round's is the final layout
TOP_ECO_VARIANT = eco7
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/jmm_top/$(TOP_ECO_VARIANT)
TOP_REPORTS = $(TOP_WORK)/reports/asap7/jmm_top/base
TOP_VIEWS = $(TOP_WORK)/views
TOP_STAMPS = $(TOP_WORK)/stamps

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
TOP_TILE_LIBS = $(TILE_VIEWS)/jmm_tile_slow.lib $(TILE_VIEWS)/jmm_tile_fast.lib
TOP_TILE_GDS = $(TOP_ROOT)/build/jmm_tile/results/asap7/jmm_tile/base/6_final.gds
TOP_RTL = $(sort $(filter-out %/jmm_tile.sv %/jmm_pe.sv,$(wildcard $(TOP_ROOT)/rtl/*.sv)))
TOP_SDC = $(sort $(wildcard $(TOP_ROOT)/constraints/jmm_top.*.sdc))

# CONTENT STAMPS
# A checkout gives every file a new date, so a stage reruns on the content of its inputs instead: the sections of
# config.mk that affect it, the cells kept from use and its scripts. The lines above the first section go into
# every stamp. A stamp whose hash is unchanged keeps its old time, so make leaves the stage alone. Paths stay out
# of the hash, so a checkout elsewhere keeps its stamps.
# A fourth argument, such as settings given as make variables, goes into the hash too.
# Stamps are computed on every call, under make -n too (the + prefix), so that make -n lists only the stages that
# would rerun.
define top_stamp
$(TOP_STAMPS)/$(1).md5: top-force
	+@mkdir -p $(TOP_STAMPS)
	+@md5sum $(3) < /dev/null > $$@.files || { rm $$@.files; exit 1; }
	+@{ echo '$(TOP_DONT_USE)'; $(if $(strip $(4)),echo '$(strip $(4))';) awk -v keep=' $(2) ' '/^# [A-Z ]+$$$$/ {section = substr($$$$0, 3); gsub(/ /, "_", section); next} section == "" || index(keep, " " section " ")' $(TOP_DIR)/config.mk; cut -d ' ' -f 1 $$@.files; } | md5sum > $$@.new
	+@rm $$@.files; if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call top_stamp,synth,SOURCES MACRO_VIEWS CORNERS SYNTHESIS,$(TOP_RTL) $(TOP_SDC) $(TOP_TILE_VIEWS) $(TOP_TILE_LIBS)))
$(eval $(call top_stamp,floorplan,FLOORPLAN PINS POWER_GRID,$(addprefix $(TOP_DIR)/,floorplan_util.tcl macro_place.tcl \
  pins.tcl pdn.tcl scan_swap.tcl parasitics.tcl)))
$(eval $(call top_stamp,place,PLACEMENT,$(addprefix $(TOP_DIR)/,scan_stitch.tcl resize.tcl detail_place.tcl)))
$(eval $(call top_stamp,cts,CLOCK_TREE_AND_REPAIR,$(addprefix $(TOP_DIR)/,pre_cts.tcl post_cts.tcl clock_structure.tcl \
  tile_clock.tcl clock_trim.tcl bridge_clock.tcl clock_gates.tcl legalizer.tcl parasitics.tcl) $(TOP_SDC)))
$(eval $(call top_stamp,route,ROUTING,$(addprefix $(TOP_DIR)/,legalizer.tcl grt_layers.tcl grt_clock.tcl tile_clock.tcl)))
# The tile's layout is merged into the top's GDS at the final stage
$(eval $(call top_stamp,final,,$(addprefix $(TOP_DIR)/,layer_rc.tcl final_report.tcl) $(TOP_TILE_GDS)))
$(eval $(call top_stamp,views,,$(TOP_DIR)/write_views.tcl $(TOP_SDC)))

# The tile's rule writes its LEF and Liberty together, so the LEF alone brings the tile up to date
$(TOP_STAMPS)/synth.md5: $(TOP_TILE_VIEWS)

.PHONY: top-force
top-force:

# STAGES
$(TOP_RESULTS)/1_synth.odb: $(TOP_STAMPS)/synth.md5
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_STAMPS)/floorplan.md5
	$(TOP_ORFS) do-floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_STAMPS)/place.md5
	$(TOP_ORFS) do-place

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_STAMPS)/cts.md5
	$(TOP_ORFS) do-cts

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_STAMPS)/route.md5
	$(TOP_ORFS) do-5_1_grt

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_route.odb $(TOP_STAMPS)/final.md5
	$(TOP_ORFS) do-finish do-gds

# The final stage writes the database beside the GDS. The recipe makes make read its new date: without one, make
# keeps the date it read at its start, and a round of the ECO stage left from an earlier build of this work area
# then counted as newer than the new database (top run 26's first round was routed from top run 25's edits).
$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/6_final.gds
	@test -e $@

# VIEWS
# Each Liberty view is written in a session with its corner alone, so the fast view keeps its own clock-to-output
# times, and from constraints without a driver on clk, whose delay would otherwise go into every arc
$(TOP_VIEWS)/jmm_top.lef: $(TOP_ECO_RESULTS)/6_final.gds $(TOP_STAMPS)/views.md5
	for corner in slow fast; do \
	  $(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_VARIANT) VIEW_CORNER=$$corner VIEW_DIR=$(TOP_VIEWS) RUN_LOG_NAME_STEM=views_$$corner \
	    run RUN_SCRIPT=$(TOP_DIR)/write_views.tcl || exit 1; \
	done
	cp $(TOP_ECO_RESULTS)/6_final.v $(TOP_VIEWS)/jmm_top.v
	cp $(TOP_ECO_RESULTS)/6_final.gds $(TOP_VIEWS)/jmm_top.gds
	for corner in slow fast; do cp $(TOP_ECO_RESULTS)/6_final_$$corner.spef $(TOP_VIEWS)/jmm_top_$$corner.spef; done
	for mode in func shift; do cp $(TOP_ROOT)/constraints/jmm_top.$$mode.sdc $(TOP_VIEWS)/jmm_top.$$mode.sdc; done

# TARGETS
.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final top-views
.PHONY: top-check-floorplan top-image top-clean top-stamps top-adopt

top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb
top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_RESULTS)/6_final.gds
top-views: $(TOP_VIEWS)/jmm_top.lef
top-stamps: $(addprefix $(TOP_STAMPS)/,synth.md5 floorplan.md5 place.md5 cts.md5 route.md5 final.md5 views.md5)

# Adopts the databases already in TOP_WORK as built from this checkout, for a work area made before the stamps
# existed. Each is touched after the stamps and after the stage before it, so nothing reruns. Use it only when the
# databases match the checkout's content.
top-adopt: top-stamps
	for file in 1_synth.odb 2_floorplan.odb 3_place.odb 4_cts.odb 5_1_grt.odb 5_route.odb 6_final.gds 6_final.odb; do \
	  if [ -e $(TOP_RESULTS)/$$file ]; then touch $(TOP_RESULTS)/$$file; fi; \
	done
	if [ -e $(TOP_VIEWS)/jmm_top.lef ]; then touch $(TOP_VIEWS)/jmm_top.lef; fi

top-check-floorplan: $(TOP_RESULTS)/2_floorplan.odb
	TOP_ODB=$(TOP_RESULTS)/2_floorplan.odb $(TOP_ORFS) run RUN_SCRIPT=$(TOP_DIR)/check_floorplan.tcl

# Display controls need the GUI, which runs offscreen here. TOP_STAGE picks the database.
TOP_STAGE ?= 6_final
top-image: $(TOP_RESULTS)/$(TOP_STAGE).odb
	QT_QPA_PLATFORM=offscreen TOP_ODB=$< TOP_IMAGE=$(TOP_WORK)/jmm_top_$(TOP_STAGE).png \
	  $(if $(filter 5_% 6_%,$(TOP_STAGE)),TOP_IMAGE_ROUTED=1) \
	  taskset -c $(TOP_CPUS) openroad -gui -no_splash -exit $(TOP_DIR)/image.tcl

top-clean:
	$(TOP_ORFS) clean_all
include $(TOP_DIR)/eco.mk
