SHELL := /bin/bash
.DEFAULT_GOAL := help

THREADS ?= 6
SIGNOFF ?= signoff
OUT := build/signoff

.PHONY: help lint ci ci-function ci-tile ci-top signoff views

help:
	@echo "make lint          Verilator and Yosys lint of the RTL"
	@echo "make ci            what CI runs: function checks, tile flow to global placement, early checks, floorplan checks"
	@echo "make signoff       every level from a clean checkout to GDS, then the sign-off runs and the project's own checks"
	@echo "make views         hand-off views: GDS, LEF, Liberty, netlist, SPEF, SDC"

# RTL
RTL_FILES := $(shell python3 -c 'import json;print(" ".join(json.load(open("design.json"))["files"]))')
MODEL_FILES := tb/models/fakeram7_64x256.sv tb/models/fakeram_256x128.sv tb/models/fakeregfile_32x46.sv

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM --top-module jmm_top $(RTL_FILES) $(MODEL_FILES) \
	  -y tb/cells -y $(FLOW_HOME)/platforms/asap7/verilog/stdcell
	yosys -q -p 'read_slang $(RTL_FILES) $(MODEL_FILES) $(wildcard tb/cells/*.sv) --top jmm_top; hierarchy -check'

# CI
# Function checks at both levels, the tile placed with its floorplan check and early sign-off, and the top
# synthesized, placed and checked against views of the placed tile.
CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_TOP_WORK := $(CURDIR)/build/ci/jmm_top
CI_TILE_VIEWS := $(CURDIR)/build/jmm_tile/views_placed
CI_TOP_RESULTS := $(CI_TOP_WORK)/results/asap7/jmm_top/base

ci: ci-function ci-tile ci-top

ci-function:
	$(SIGNOFF) run signoff/jmm_tile.toml --only $(CI_CHECKS) -j $(THREADS) --out $(OUT)/ci.jmm_tile.function
	$(SIGNOFF) run signoff/jmm_top.toml --only $(CI_CHECKS) -j $(THREADS) --out $(OUT)/ci.jmm_top.function

ci-tile: tile-check tile-place-views
	$(SIGNOFF) run signoff/jmm_tile.toml --early $(TILE_RESULTS)/3_place.odb -j $(THREADS) --out $(OUT)/ci.jmm_tile.early

ci-top: ci-tile
	$(MAKE) --no-print-directory top-check-floorplan TOP_WORK=$(CI_TOP_WORK) TILE_VIEWS=$(CI_TILE_VIEWS)
	$(SIGNOFF) run signoff/jmm_top.toml --early $(CI_TOP_RESULTS)/3_place.odb -D tile_views=$(CI_TILE_VIEWS) \
	  -j $(THREADS) --out $(OUT)/ci.jmm_top.early

# The top reads the tile's views: the routed tile's by default, the placed tile's in CI
TILE_VIEWS ?= $(CURDIR)/build/jmm_tile/views

include flow/tile/tile.mk
include flow/top/top.mk
# SIGN-OFF
# Both levels from the checkout to GDS, the sign-off command at each level, tile first, then the
# project's own checks. Every step runs; the target fails if any of them failed.
signoff: views
	status=0; \
	$(SIGNOFF) run signoff/jmm_tile.toml -j $(THREADS) || status=1; \
	$(SIGNOFF) run signoff/jmm_top.toml -j $(THREADS) || status=1; \
	$(MAKE) --no-print-directory -k checks check-physical || status=1; \
	exit $$status

# HAND-OFF VIEWS
# GDS, LEF, Liberty at SS, typical and FF, the final netlist, SPEF and SDC of both levels
HANDOFF := $(CURDIR)/build/handoff

views: tile-views top-views
	mkdir -p $(HANDOFF)/jmm_tile $(HANDOFF)/jmm_top
	cp $(TILE_VIEW_DIR)/jmm_tile.lef $(TILE_VIEW_DIR)/jmm_tile_*.lib $(HANDOFF)/jmm_tile/
	cp $(TILE_RESULTS)/6_final.gds $(HANDOFF)/jmm_tile/jmm_tile.gds
	cp $(TILE_RESULTS)/6_final.v $(HANDOFF)/jmm_tile/jmm_tile.v
	cp $(TILE_RESULTS)/6_final.spef $(HANDOFF)/jmm_tile/jmm_tile.spef
	cp constraints/jmm_tile.func.sdc constraints/jmm_tile.shift.sdc constraints/jmm_tile.flow.sdc $(HANDOFF)/jmm_tile/
	cp $(TOP_VIEWS)/* $(HANDOFF)/jmm_top/

include flow/checks.mk
-include flow/physical_checks.mk
