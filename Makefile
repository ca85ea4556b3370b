SHELL := /bin/bash
.DEFAULT_GOAL := help

THREADS ?= 6
SIGNOFF ?= signoff
OUT := build/signoff

.PHONY: help lint ci ci-function ci-flow ci-tile ci-top signoff release views

help:
	@echo "make lint          Verilator and Yosys lint of the RTL"
	@echo "make ci            what CI runs: function checks, tile flow to global placement, early checks, floorplan checks"
	@echo "make signoff       every level from a clean checkout to GDS, then the sign-off runs and the project's own checks"
	@echo "make release       as make signoff, with the sign-off runs that record runs/signoff.csv and then judge the release"
	@echo "make views         hand-off views: GDS, LEF, Liberty, netlist, SPEF, SDC"

# RTL
RTL_FILES := $(shell python3 -c 'import json;print(" ".join(json.load(open("design.json"))["files"]))')
MODEL_FILES := tb/models/fakeram7_64x256.sv tb/models/fakeram_256x128.sv tb/models/fakeregfile_32x46.sv

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM --top-module jmm_top $(RTL_FILES) $(MODEL_FILES) \
	  -y tb/cells -y $(FLOW_HOME)/platforms/asap7/verilog/stdcell
	yosys -q -p 'read_slang $(RTL_FILES) $(MODEL_FILES) $(wildcard tb/cells/*.sv) --top jmm_top; hierarchy -check'

# CI
# Function checks at both levels, the tile to global placement and the top to its floorplan, each with its
# floorplan check and early sign-off. The top reads views of the globally placed tile. Its early sign-off reads
# the floorplan, the first database with the scan flops that the functional SDC names.
CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_TOP_WORK := $(CURDIR)/build/ci/jmm_top
CI_TOP_RESULTS := $(CI_TOP_WORK)/results/asap7/jmm_top/base
# The top's flow pins itself to TOP_CPUS, so CI hands it the cores that CI itself was given
CI_CPUS := $(shell python3 -c 'import os; print(",".join(str(cpu) for cpu in sorted(os.sched_getaffinity(0))))')

# The function checks leave cores idle while they prove mutants, so the flow runs beside them. The flow itself
# runs one job at a time, because ORFS names several of its steps in one call of make.
ci:
	$(MAKE) --no-print-directory -j 2 --output-sync=target ci-function ci-flow

ci-flow:
	$(MAKE) --no-print-directory -j 1 ci-tile ci-top

ci-function:
	$(SIGNOFF) run signoff/jmm_tile.toml --only $(CI_CHECKS) -j $(THREADS) --out $(OUT)/ci.jmm_tile.function
	$(SIGNOFF) run signoff/jmm_top.toml --only $(CI_CHECKS) -j $(THREADS) --out $(OUT)/ci.jmm_top.function

ci-tile:
	$(MAKE) --no-print-directory tile-check TILE_CHECK_STAGE=3_3_place_gp TILE_THREADS=$(THREADS)
	$(SIGNOFF) run signoff/jmm_tile.toml --early $(TILE_RESULTS)/3_3_place_gp.odb -j $(THREADS) --out $(OUT)/ci.jmm_tile.early

ci-top:
	$(MAKE) --no-print-directory top-check-floorplan TOP_WORK=$(CI_TOP_WORK) TILE_VIEWS=$(TILE_GLOBAL_VIEWS) \
	  TILE_THREADS=$(THREADS) TOP_THREADS=$(THREADS) TOP_CPUS=$(CI_CPUS)
	$(SIGNOFF) run signoff/jmm_top.toml --early $(CI_TOP_RESULTS)/2_floorplan.odb -D tile_views=$(TILE_GLOBAL_VIEWS) \
	  -j $(THREADS) --out $(OUT)/ci.jmm_top.early

# The top reads the tile's views: the routed tile's by default, the globally placed tile's in CI
TILE_VIEWS ?= $(CURDIR)/build/jmm_tile/views

include flow/tile/tile.mk
include flow/top/top.mk
# SIGN-OFF
# Both levels from the checkout to GDS, the sign-off command at each level, tile first, then the
# project's own checks. Every step runs; the target fails if any of them failed. The command's runs and the own
# checks read only the final results, so they go side by side (two jobs) once the views are written; the total
# supply drop reads both levels' sign-off reports, so it comes last. SIGNOFF_JOBS is the job count that release
# 1.1's top-level runs were given.
SIGNOFF_JOBS ?= 10
OWN_CHECKS := checks check-vt check-skew check-flat-timing

.PHONY: signoff-runs release-runs own-checks
signoff: views
	status=0; \
	$(MAKE) --no-print-directory -k -j 2 signoff-runs own-checks || status=1; \
	$(MAKE) --no-print-directory check-ir-total || status=1; \
	exit $$status

signoff-runs:
	status=0; \
	$(SIGNOFF) run signoff/jmm_tile.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(SIGNOFF) run signoff/jmm_top.toml -j $(SIGNOFF_JOBS) || status=1; \
	exit $$status

# One at a time: the top's scan shift simulation takes one core for nearly two hours
own-checks:
	$(MAKE) --no-print-directory -k -j 1 $(OWN_CHECKS)

# RELEASE
# The command records in a run of its own, and a release run compares its figures with that record, so each
# level runs twice: with --record into runs/signoff.csv, then with --release beside it. The top's levels check
# reads the tile's latest verdict, so the tile's release run comes before the top's runs.
release: views
	status=0; \
	$(MAKE) --no-print-directory -k -j 2 release-runs own-checks || status=1; \
	$(MAKE) --no-print-directory check-ir-total || status=1; \
	exit $$status

release-runs:
	status=0; \
	$(SIGNOFF) run signoff/jmm_tile.toml -j $(SIGNOFF_JOBS) --record || status=1; \
	$(SIGNOFF) run signoff/jmm_tile.toml -j $(SIGNOFF_JOBS) --release --out $(OUT)/release.jmm_tile || status=1; \
	$(SIGNOFF) run signoff/jmm_top.toml -j $(SIGNOFF_JOBS) --record || status=1; \
	$(SIGNOFF) run signoff/jmm_top.toml -j $(SIGNOFF_JOBS) --release --out $(OUT)/release.jmm_top || status=1; \
	exit $$status

# HAND-OFF VIEWS
# flow/handoff.mk reads the final results in TILE_WORK and TOP_WORK and writes only to HANDOFF, so `make handoff`
# also serves for a work area built elsewhere
HANDOFF ?= $(CURDIR)/build/handoff
HANDOFF_MAKE = $(MAKE) --no-print-directory -f flow/handoff.mk TILE_WORK=$(TILE_WORK) TOP_WORK=$(TOP_WORK) \
  TILE_VIEWS=$(TILE_VIEWS) HANDOFF=$(HANDOFF) HANDOFF_CPUS=$(TOP_CPUS)

.PHONY: handoff handoff-fault-lef handoff-fault-sdc handoff-fault-compare handoff-fault-correct
# Four sessions at a time: the top's flat comparison sessions take about a quarter of an hour each
views: tile-views top-views
	$(HANDOFF_MAKE) -j 4

handoff handoff-fault-lef handoff-fault-sdc handoff-fault-compare handoff-fault-correct:
	$(HANDOFF_MAKE) -j 4 $@

include flow/checks.mk
-include flow/physical_checks.mk
