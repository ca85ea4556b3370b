CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
CHECKS_WORK := $(CHECKS_ROOT)/build/checks
CHECKS_PYTHON ?= python3
TILE_FINAL_NETLIST := $(CHECKS_ROOT)/build/jmm_tile/results/asap7/jmm_tile/base/6_final.v
TOP_FINAL_NETLIST := $(CHECKS_ROOT)/build/jmm_top/results/asap7/jmm_top/eco7/6_final.v
TOP_SYNTH_NETLIST := $(CHECKS_ROOT)/build/jmm_top/results/asap7/jmm_top/base/1_2_yosys.v
SRAM_MODELS := $(addprefix --macro-model $(CHECKS_ROOT)/tb/models/,fakeram7_64x256.sv fakeram_256x128.sv fakeregfile_32x46.sv)

.PHONY: checks check-scan-tile check-scan-top check-xprop check-latency
.PHONY: check-faults fault-scan-enable fault-scan-cut fault-scan-period fault-scan-mode fault-xprop fault-latency fault-supply

checks: check-scan-tile check-scan-top check-xprop check-latency check-scan-paths

# PROJECT CHECKS
check-scan-tile:
	cd $(CHECKS_ROOT) && $(CHECKS_PYTHON) scripts/scan_shift.py --level jmm_tile --netlist $(TILE_FINAL_NETLIST) \
		--work $(CHECKS_WORK)/scan_tile --timeout 900

# The top simulates the tile's final netlist in each of its sixteen places
check-scan-top:
	cd $(CHECKS_ROOT) && $(CHECKS_PYTHON) scripts/scan_shift.py --level jmm_top --netlist $(TOP_FINAL_NETLIST) \
		--block-netlist $(TILE_FINAL_NETLIST) $(SRAM_MODELS) --work $(CHECKS_WORK)/scan_top --timeout 7200

check-xprop:
	cd $(CHECKS_ROOT) && $(CHECKS_PYTHON) scripts/xprop_reset.py --work $(CHECKS_WORK)/xprop_reset

# The top's final netlist, with scan and repair in it, from the work area in TOP_WORK
check-latency:
	cd $(CHECKS_ROOT) && $(CHECKS_PYTHON) scripts/reduction_latency.py --netlist $(TOP_FINAL_NETLIST)

# FAULT DEMONSTRATIONS
# Each check runs on a damaged copy under build/ and must fail for the damage's reason
check-faults: fault-scan-enable fault-scan-cut fault-scan-period fault-scan-mode fault-xprop fault-latency fault-supply fault-scan-paths

fault-scan-enable:
	@mkdir -p $(CHECKS_WORK)/fault_scan_enable
	cd $(CHECKS_ROOT) && $(CHECKS_PYTHON) tests/faults/scan_chain_break.py $(TILE_FINAL_NETLIST) \
		$(CHECKS_WORK)/fault_scan_enable/jmm_tile.v --pin SE
	cd $(CHECKS_ROOT) && if $(CHECKS_PYTHON) scripts/scan_shift.py --level jmm_tile --netlist $(CHECKS_WORK)/fault_scan_enable/jmm_tile.v \
		--work $(CHECKS_WORK)/fault_scan_enable > $(CHECKS_WORK)/fault_scan_enable/result.txt; then \
		echo "scan_shift passed a flop that captures functional data"; exit 1; fi
	cat $(CHECKS_WORK)/fault_scan_enable/result.txt
	grep -q '^CHECK scan_shift jmm_tile FAIL .* wrong from cycle' $(CHECKS_WORK)/fault_scan_enable/result.txt

fault-scan-cut:
	@mkdir -p $(CHECKS_WORK)/fault_scan_cut
	cd $(CHECKS_ROOT) && $(CHECKS_PYTHON) tests/faults/scan_chain_break.py $(TILE_FINAL_NETLIST) \
		$(CHECKS_WORK)/fault_scan_cut/jmm_tile.v --pin SI
	cd $(CHECKS_ROOT) && if $(CHECKS_PYTHON) scripts/scan_shift.py --level jmm_tile --netlist $(CHECKS_WORK)/fault_scan_cut/jmm_tile.v \
		--work $(CHECKS_WORK)/fault_scan_cut > $(CHECKS_WORK)/fault_scan_cut/result.txt; then \
		echo "scan_shift passed a cut chain"; exit 1; fi
	cat $(CHECKS_WORK)/fault_scan_cut/result.txt
	grep -q '^CHECK scan_shift jmm_tile FAIL .* reaches nothing' $(CHECKS_WORK)/fault_scan_cut/result.txt

# The stimulus is damaged instead of the netlist: shift at the functional 1 ns, and scan_en raised before test_mode
fault-scan-period:
	@mkdir -p $(CHECKS_WORK)/fault_scan_period
	cd $(CHECKS_ROOT) && if $(CHECKS_PYTHON) scripts/scan_shift.py --level jmm_tile --netlist $(TILE_FINAL_NETLIST) \
		--work $(CHECKS_WORK)/fault_scan_period --fault fast-clock > $(CHECKS_WORK)/fault_scan_period/result.txt; then \
		echo "scan_shift passed a 1 ns shift clock"; exit 1; fi
	cat $(CHECKS_WORK)/fault_scan_period/result.txt
	grep -q '^CHECK scan_shift jmm_tile FAIL .* shift_period [1-9][0-9]* of ' $(CHECKS_WORK)/fault_scan_period/result.txt

fault-scan-mode:
	@mkdir -p $(CHECKS_WORK)/fault_scan_mode
	cd $(CHECKS_ROOT) && if $(CHECKS_PYTHON) scripts/scan_shift.py --level jmm_tile --netlist $(TILE_FINAL_NETLIST) \
		--work $(CHECKS_WORK)/fault_scan_mode --fault scan-enable-outside-test-mode > $(CHECKS_WORK)/fault_scan_mode/result.txt; then \
		echo "scan_shift passed scan_en raised with test_mode low"; exit 1; fi
	cat $(CHECKS_WORK)/fault_scan_mode/result.txt
	grep -q '^CHECK scan_shift jmm_tile FAIL .* test_mode_only [1-9][0-9]* of .* first scan_en at ' $(CHECKS_WORK)/fault_scan_mode/result.txt

fault-xprop:
	rm -rf $(CHECKS_WORK)/fault_xprop
	mkdir -p $(CHECKS_WORK)/fault_xprop
	cp -r $(CHECKS_ROOT)/rtl $(CHECKS_WORK)/fault_xprop/rtl
	patch -s -d $(CHECKS_WORK)/fault_xprop -p1 < $(CHECKS_ROOT)/tests/faults/xprop_skid_no_reset.patch
	cd $(CHECKS_ROOT) && if $(CHECKS_PYTHON) scripts/xprop_reset.py --rtl-dir $(CHECKS_WORK)/fault_xprop/rtl \
		--work $(CHECKS_WORK)/fault_xprop/work > $(CHECKS_WORK)/fault_xprop/result.txt; then \
		echo "xprop_reset passed a control flop without reset"; exit 1; fi
	cat $(CHECKS_WORK)/fault_xprop/result.txt
	grep -q '^CHECK xprop_reset jmm_top FAIL .*op_tready X/Z' $(CHECKS_WORK)/fault_xprop/result.txt

fault-latency:
	@mkdir -p $(CHECKS_WORK)/fault_latency
	cd $(CHECKS_ROOT) && $(CHECKS_PYTHON) tests/faults/latency_extra_stage.py $(TOP_SYNTH_NETLIST) \
		$(CHECKS_WORK)/fault_latency/jmm_top.v
	cd $(CHECKS_ROOT) && if $(CHECKS_PYTHON) scripts/reduction_latency.py --netlist $(CHECKS_WORK)/fault_latency/jmm_top.v \
		> $(CHECKS_WORK)/fault_latency/result.txt; then \
		echo "reduction_latency passed a ninth register stage"; exit 1; fi
	cat $(CHECKS_WORK)/fault_latency/result.txt
	grep -q '^CHECK reduction_latency jmm_top FAIL cycles 9' $(CHECKS_WORK)/fault_latency/result.txt

fault-supply:
	rm -rf $(CHECKS_WORK)/fault_supply
	mkdir -p $(CHECKS_WORK)/fault_supply
	cd $(CHECKS_ROOT) && PLACED_ODB=$(TILE_RESULTS)/3_place.odb OUT_ODB=$(CHECKS_WORK)/fault_supply/3_place.odb \
		openroad -threads 1 -exit -no_init tests/faults/supply_cut.tcl > $(CHECKS_WORK)/fault_supply/cut.log
	cd $(CHECKS_ROOT) && if TILE_CONFIG=flow/tile/config.mk FLOORPLAN_ODB=$(TILE_RESULTS)/2_floorplan.odb \
		PLACED_ODB=$(CHECKS_WORK)/fault_supply/3_place.odb openroad -threads 1 -exit -no_init flow/tile/check_floorplan.tcl \
		> $(CHECKS_WORK)/fault_supply/result.txt; then echo "tile-check passed a cell without power"; exit 1; fi
	grep '^FAIL every supply pin on a supply net' $(CHECKS_WORK)/fault_supply/result.txt

# SCAN PATHS
# Proof behind the functional mode's false paths to the scan inputs. The Liberty files are the flow's own lists for
# the top at both corners, less the tile's views, since the tile is read from its netlist.
.PHONY: check-scan-paths fault-scan-paths
FLOW_HOME ?= /opt/orfs/flow
SCAN_PATHS_LIBERTY = $(filter-out %: %/jmm_tile_slow.lib %/jmm_tile_fast.lib,$(shell MAKEFLAGS= $(MAKE) --no-print-directory -s \
	-C $(FLOW_HOME) DESIGN_CONFIG=$(CHECKS_ROOT)/flow/top/config.mk print-SLOW_LIB_FILES print-FAST_LIB_FILES))
scan_paths = cd $(CHECKS_ROOT) && $(CHECKS_PYTHON) scripts/scan_paths.py --liberty $(1) --tile-netlist $(2) --top-netlist $(3)

check-scan-paths:
	$(call scan_paths,$(SCAN_PATHS_LIBERTY),$(TILE_FINAL_NETLIST),$(TOP_FINAL_NETLIST))

# Five damaged inputs, each run alone: a Liberty whose next state takes SI with SE low, a tile scan input that also
# feeds a functional D pin, a scan flop whose SE is tied high, a tile scan input driven by a logic gate, and a lockup
# latch of the top whose output also feeds a logic gate
fault-scan-paths:
	rm -rf $(CHECKS_WORK)/fault_scan_paths
	mkdir -p $(CHECKS_WORK)/fault_scan_paths/liberty
	cd $(CHECKS_ROOT) && $(CHECKS_PYTHON) tests/faults/scan_path_damage.py liberty-reads-scan-in $(SCAN_PATHS_LIBERTY) \
		--target $(CHECKS_WORK)/fault_scan_paths/liberty > $(CHECKS_WORK)/fault_scan_paths/liberty.txt
	cd $(CHECKS_ROOT) && $(CHECKS_PYTHON) tests/faults/scan_path_damage.py scan-in-to-data $(TILE_FINAL_NETLIST) \
		--target $(CHECKS_WORK)/fault_scan_paths/scan_in_to_data.v
	cd $(CHECKS_ROOT) && $(CHECKS_PYTHON) tests/faults/scan_path_damage.py scan-enable-high $(TILE_FINAL_NETLIST) \
		--target $(CHECKS_WORK)/fault_scan_paths/scan_enable_high.v
	cd $(CHECKS_ROOT) && $(CHECKS_PYTHON) tests/faults/scan_path_damage.py tile-scan-in-from-logic $(TOP_FINAL_NETLIST) \
		--target $(CHECKS_WORK)/fault_scan_paths/tile_scan_in_from_logic.v
	cd $(CHECKS_ROOT) && $(CHECKS_PYTHON) tests/faults/scan_path_damage.py lockup-to-logic $(TOP_FINAL_NETLIST) \
		--target $(CHECKS_WORK)/fault_scan_paths/lockup_to_logic.v
	if $(call scan_paths,$$(cat $(CHECKS_WORK)/fault_scan_paths/liberty.txt),$(TILE_FINAL_NETLIST),$(TOP_FINAL_NETLIST)) \
		> $(CHECKS_WORK)/fault_scan_paths/liberty.result; then echo "scan_paths passed a scan flop that takes SI with SE low"; exit 1; fi
	grep '^CHECK scan_paths liberty FAIL .* reads SI with SE at 0' $(CHECKS_WORK)/fault_scan_paths/liberty.result
	if $(call scan_paths,$(SCAN_PATHS_LIBERTY),$(CHECKS_WORK)/fault_scan_paths/scan_in_to_data.v,$(TOP_FINAL_NETLIST)) \
		> $(CHECKS_WORK)/fault_scan_paths/scan_in_to_data.result; then echo "scan_paths passed a tile scan input into a D pin"; exit 1; fi
	grep '^CHECK scan_paths tile_scan_in FAIL .*scan_in\[0\] reaches SDF\w* .*/D ' $(CHECKS_WORK)/fault_scan_paths/scan_in_to_data.result
	if $(call scan_paths,$(SCAN_PATHS_LIBERTY),$(CHECKS_WORK)/fault_scan_paths/scan_enable_high.v,$(TOP_FINAL_NETLIST)) \
		> $(CHECKS_WORK)/fault_scan_paths/scan_enable_high.result; then echo "scan_paths passed a scan enable tied high"; exit 1; fi
	grep '^CHECK scan_paths scan_enable FAIL .*/SE on .b1, 1 with scan_en at 0' $(CHECKS_WORK)/fault_scan_paths/scan_enable_high.result
	if $(call scan_paths,$(SCAN_PATHS_LIBERTY),$(TILE_FINAL_NETLIST),$(CHECKS_WORK)/fault_scan_paths/tile_scan_in_from_logic.v) \
		> $(CHECKS_WORK)/fault_scan_paths/tile_scan_in_from_logic.result; then echo "scan_paths passed a tile scan input from logic"; exit 1; fi
	grep '^CHECK scan_paths scan_sources FAIL .*/scan_in\[0\] driven by [A-Z]' $(CHECKS_WORK)/fault_scan_paths/tile_scan_in_from_logic.result
	if $(call scan_paths,$(SCAN_PATHS_LIBERTY),$(TILE_FINAL_NETLIST),$(CHECKS_WORK)/fault_scan_paths/lockup_to_logic.v) \
		> $(CHECKS_WORK)/fault_scan_paths/lockup_to_logic.result; then echo "scan_paths passed a lockup latch into logic"; exit 1; fi
	grep '^CHECK scan_paths lockup_loads FAIL .* latch [^ ]*lockup[^ ]* reaches \(NAND\|NOR\|AND\|OR\|XOR\|XNOR\|AO\|OA\)\w* [^ ]*/\w* on net ' \
		$(CHECKS_WORK)/fault_scan_paths/lockup_to_logic.result
