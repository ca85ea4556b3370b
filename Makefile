# Willamette-JMM build and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := help

THREADS ?= 6
SIGNOFF ?= signoff
OUT := build/signoff

.PHONY: help lint ci ci-function ci-early signoff views clean-signoff

help:
	@echo "make lint          Verilator and Yosys lint of the RTL"
	@echo "make ci            what CI runs: function checks, tile flow to global placement, early checks, floorplan checks"
	@echo "make signoff       every level from a clean checkout to GDS, then the sign-off runs and the project's own checks"
	@echo "make views         hand-off views: GDS, LEF, Liberty, netlist, SPEF, SDC"

# RTL
RTL_FILES := $(shell python3 -c 'import json;print(" ".join(json.load(open("design.json"))["files"]))')
MODEL_FILES := tb/models/fakeram7_64x256.sv tb/models/fakeram_256x128.sv tb/models/fakeregfile_32x46.sv

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL --top-module jmm_top $(RTL_FILES) $(MODEL_FILES) \
	  -y $(FLOW_HOME)/platforms/asap7/verilog/stdcell
	yosys -q -p 'read_slang $(RTL_FILES) --top jmm_top; hierarchy -check'

# FUNCTION CHECKS
ci-function:
	$(SIGNOFF) run signoff/jmm_tile.toml --only lock,design,bench -j $(THREADS) --out $(OUT)/jmm_tile.function
	$(SIGNOFF) run signoff/jmm_top.toml --only lock,design,bench -j $(THREADS) --out $(OUT)/jmm_top.function

include flow/tile/tile.mk
include flow/top/top.mk
include flow/checks.mk
-include flow/physical_checks.mk
