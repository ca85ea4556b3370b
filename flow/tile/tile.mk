TILE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TILE_PROJECT := $(abspath $(TILE_DIR)/../..)
TILE_WORK := $(TILE_PROJECT)/build/jmm_tile
TILE_RESULTS := $(TILE_WORK)/results/asap7/jmm_tile/base
TILE_STAMPS := $(TILE_WORK)/stamps
TILE_VIEW_DIR := $(TILE_WORK)/views
FLOW_HOME ?= /opt/orfs/flow

# The platform overwrites DONT_USE_CELLS, so it is given on the command line. DFFHQx4 has no
# scan twin, so synthesis must map every register to DFFHQN.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TILE_SYNTH_DONT_USE := $(TILE_DONT_USE) *_ASAP7_75t_R *_ASAP7_75t_SL
TILE_THREADS := 6
TILE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(TILE_DIR)/config.mk \
	WORK_HOME=$(TILE_WORK) \
	NUM_CORES=$(TILE_THREADS)

TILE_RTL := $(addprefix $(TILE_PROJECT)/rtl/,jmm_pkg.sv jmm_clock_gate.sv jmm_pe.sv jmm_tile.sv)
TILE_FLOW_SDC := $(TILE_PROJECT)/constraints/jmm_tile.flow.sdc

# CONTENT STAMPS
# A stage reruns when the content of its inputs changes: its own section of config.mk, the
# DESIGN section, the cells kept from use and its scripts. A stamp whose hash is unchanged keeps
# its old time, so make leaves the stages after it alone. Paths stay out of the hash, so a
# checkout elsewhere keeps its stamps.
define tile_stamp
$(TILE_STAMPS)/$(1).md5: $(3) $(TILE_DIR)/config.mk $(TILE_DIR)/tile.mk
	@mkdir -p $(TILE_STAMPS)
	@{ echo '$(TILE_SYNTH_DONT_USE)'; $(foreach section,DESIGN $(2),awk '/^# $(subst _, ,$(section))$$$$/ {on = 1; next} /^# [A-Z ]+$$$$/ {on = 0} on' $(TILE_DIR)/config.mk;) md5sum $(3) | cut -d ' ' -f 1; } | md5sum > $$@.$$$$$$$$; \
	if cmp -s $$@.$$$$$$$$ $$@; then rm $$@.$$$$$$$$; else mv $$@.$$$$$$$$ $$@; fi
endef

$(eval $(call tile_stamp,synth,SYNTHESIS,$(TILE_RTL) $(TILE_FLOW_SDC)))
$(eval $(call tile_stamp,floorplan,FLOORPLAN,$(TILE_DIR)/pins.tcl $(TILE_DIR)/pdn.tcl $(TILE_PROJECT)/flow/common/scan_swap.tcl))
$(eval $(call tile_stamp,place,PLACEMENT,$(TILE_PROJECT)/flow/common/scan_stitch.tcl $(TILE_PROJECT)/flow/common/connect_supplies.tcl))
$(eval $(call tile_stamp,cts,CLOCK_TREE,$(TILE_DIR)/cts_repair.tcl $(TILE_DIR)/cts_balance.tcl $(TILE_DIR)/parasitics.tcl $(TILE_FLOW_SDC)))
$(eval $(call tile_stamp,route,ROUTING,))
$(eval $(call tile_stamp,views,VIEWS,$(TILE_DIR)/write_views.tcl $(TILE_FLOW_SDC)))

# STAGES
$(TILE_RESULTS)/1_synth.odb: $(TILE_STAMPS)/synth.md5
	$(TILE_ORFS) DONT_USE_CELLS='$(TILE_SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys do-1_synth

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_RESULTS)/1_synth.odb $(TILE_STAMPS)/floorplan.md5
	$(TILE_ORFS) DONT_USE_CELLS='$(TILE_DONT_USE)' do-floorplan

$(TILE_RESULTS)/3_place.odb: $(TILE_RESULTS)/2_floorplan.odb $(TILE_STAMPS)/place.md5
	$(TILE_ORFS) DONT_USE_CELLS='$(TILE_DONT_USE)' do-place

$(TILE_RESULTS)/4_cts.odb: $(TILE_RESULTS)/3_place.odb $(TILE_STAMPS)/cts.md5
	$(TILE_ORFS) DONT_USE_CELLS='$(TILE_DONT_USE)' do-cts

$(TILE_RESULTS)/5_route.odb: $(TILE_RESULTS)/4_cts.odb $(TILE_STAMPS)/route.md5
	$(TILE_ORFS) DONT_USE_CELLS='$(TILE_DONT_USE)' do-route

$(TILE_RESULTS)/6_final.gds: $(TILE_RESULTS)/5_route.odb
	$(TILE_ORFS) DONT_USE_CELLS='$(TILE_DONT_USE)' do-finish do-gds

# Each view is written in a session with one corner loaded, so the fast view keeps its own
# clock-to-output times.
$(TILE_VIEW_DIR)/jmm_tile.lef: $(TILE_RESULTS)/6_final.gds $(TILE_STAMPS)/views.md5
	for corner in slow typical fast; do \
		$(TILE_ORFS) DONT_USE_CELLS='$(TILE_DONT_USE)' VIEW_CORNER=$$corner VIEW_DIR=$(TILE_VIEW_DIR) \
			RUN_LOG_NAME_STEM=views_$$corner run RUN_SCRIPT=$(TILE_DIR)/write_views.tcl || exit 1; \
	done

# TARGETS
.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-route tile-final tile-views tile-outline tile-check
tile-synth: $(TILE_RESULTS)/1_synth.odb
tile-floorplan: $(TILE_RESULTS)/2_floorplan.odb
tile-place: $(TILE_RESULTS)/3_place.odb
tile-cts: $(TILE_RESULTS)/4_cts.odb
tile-route: $(TILE_RESULTS)/5_route.odb
tile-final: $(TILE_RESULTS)/6_final.gds
tile-views: $(TILE_VIEW_DIR)/jmm_tile.lef

# Adopts the results already in TILE_WORK as built from this checkout's content, for a work area copied from
# another checkout or stamped before the hash left paths out: each stage's result is touched after its stamp and
# after the stage before it, so nothing reruns. Use it only when the results match the checkout's content.
.PHONY: tile-stamps tile-adopt
tile-stamps: $(addprefix $(TILE_STAMPS)/,synth.md5 floorplan.md5 place.md5 cts.md5 route.md5 views.md5)
tile-adopt: tile-stamps
	for file in 1_synth.odb 2_floorplan.odb 3_place.odb 4_cts.odb 5_route.odb 6_final.gds; do \
	  if [ -e $(TILE_RESULTS)/$$file ]; then touch $(TILE_RESULTS)/$$file; sleep 0.01; fi; \
	done
	if [ -e $(TILE_VIEW_DIR)/jmm_tile.lef ]; then touch $(TILE_VIEW_DIR)/jmm_tile.lef $(TILE_VIEW_DIR)/*.lib; fi

tile-outline: $(TILE_RESULTS)/2_floorplan.odb
	$(TILE_ORFS) DONT_USE_CELLS='$(TILE_DONT_USE)' run RUN_SCRIPT=$(TILE_DIR)/size_outline.tcl

# CI checks the globally placed tile (TILE_CHECK_STAGE=3_3_place_gp)
TILE_CHECK_STAGE ?= 3_place
tile-check: $(TILE_RESULTS)/$(TILE_CHECK_STAGE).odb
	cd $(TILE_PROJECT) && TILE_CONFIG=$(TILE_DIR)/config.mk \
		FLOORPLAN_ODB=$(TILE_RESULTS)/2_floorplan.odb PLACED_ODB=$(TILE_RESULTS)/$(TILE_CHECK_STAGE).odb \
		openroad -threads $(TILE_THREADS) -exit -no_init $(TILE_DIR)/check_floorplan.tcl

# Views of the placed tile, for the top's synthesis and early checks in CI
TILE_PLACE_VIEWS := $(TILE_WORK)/views_placed

$(TILE_PLACE_VIEWS)/jmm_tile.lef: $(TILE_RESULTS)/3_place.odb $(TILE_DIR)/write_views.tcl
	for corner in slow typical fast; do \
		$(TILE_ORFS) DONT_USE_CELLS='$(TILE_DONT_USE)' VIEW_CORNER=$$corner VIEW_DIR=$(TILE_PLACE_VIEWS) \
			VIEW_STAGE=3_place RUN_LOG_NAME_STEM=views_placed_$$corner run RUN_SCRIPT=$(TILE_DIR)/write_views.tcl || exit 1; \
	done

.PHONY: tile-place-views
tile-place-views: $(TILE_PLACE_VIEWS)/jmm_tile.lef

# CI
# CI takes the tile through global placement only. The views of the globally placed tile give the top its
# outline, pins and arcs for synthesis, floorplan and early checks, without resizing and detailed placement.
# The port and timing buffers of global placement join the supply nets only after detailed placement in the
# full flow, so here the same script runs right after global placement.
$(TILE_RESULTS)/3_3_place_gp.odb: $(TILE_RESULTS)/2_floorplan.odb $(TILE_STAMPS)/place.md5
	$(TILE_ORFS) DONT_USE_CELLS='$(TILE_DONT_USE)' POST_GLOBAL_PLACE_TCL=$(TILE_PROJECT)/flow/common/connect_supplies.tcl \
		do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

TILE_GLOBAL_VIEWS := $(TILE_WORK)/views_global

$(TILE_GLOBAL_VIEWS)/jmm_tile.lef: $(TILE_RESULTS)/3_3_place_gp.odb $(TILE_STAMPS)/views.md5
	for corner in slow typical fast; do \
		$(TILE_ORFS) DONT_USE_CELLS='$(TILE_DONT_USE)' VIEW_CORNER=$$corner VIEW_DIR=$(TILE_GLOBAL_VIEWS) \
			VIEW_STAGE=3_3_place_gp RUN_LOG_NAME_STEM=views_global_$$corner run RUN_SCRIPT=$(TILE_DIR)/write_views.tcl || exit 1; \
	done

.PHONY: tile-global-place tile-global-views
tile-global-place: $(TILE_RESULTS)/3_3_place_gp.odb
tile-global-views: $(TILE_GLOBAL_VIEWS)/jmm_tile.lef
