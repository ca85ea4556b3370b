PHYS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
PHYS_WORK := $(PHYS_ROOT)/build/physical_checks
# Two sessions at a time, as in release 1.1, where they ran beside the top's sign-off
PHYS_THREADS ?= 2
PHYS_TIMEOUT ?= 3600

# INPUTS
# The final databases by default. An earlier stage can stand in by name, for example
# PHYS_TOP_ODB=build/jmm_top/results/asap7/jmm_top/base/3_place.odb, and the result lines say
# which database was read and whether its wires were extracted or estimated.
PHYS_TILE_ODB ?= $(PHYS_ROOT)/build/jmm_tile/results/asap7/jmm_tile/base/6_final.odb
PHYS_TOP_ODB ?= $(PHYS_ROOT)/build/jmm_top/results/asap7/jmm_top/eco7/6_final.odb
PHYS_TILE_REPORT ?= $(PHYS_ROOT)/build/signoff/jmm_tile/report.json
PHYS_TOP_REPORT ?= $(PHYS_ROOT)/build/signoff/jmm_top/report.json

tile_odb := $(abspath $(PHYS_TILE_ODB))
top_odb := $(abspath $(PHYS_TOP_ODB))
tile_views := $(PHYS_WORK)/views/jmm_tile.$(basename $(notdir $(tile_odb)))
top_views := $(PHYS_WORK)/views/jmm_top.$(basename $(notdir $(top_odb)))

# A check that times out fails like any other
run_check = cd $(PHYS_ROOT) && timeout $(PHYS_TIMEOUT) $(2) > $(3) 2>&1; status=$$?; \
	grep -h '^\(CHECK\|LEVEL\)' $(3) || echo "CHECK $(1) FAIL: no result line, see $(3)"; \
	if [ $$status -eq 124 ]; then echo "CHECK $(1) FAIL: timed out after $(PHYS_TIMEOUT) s"; fi; \
	exit $$status

.PHONY: check-physical check-flat-timing check-vt check-skew check-ir-total
.PHONY: fault-physical fault-flat-timing fault-vt fault-skew fault-skew-sink fault-ir-total

check-physical: check-vt check-skew check-flat-timing check-ir-total

# VIEWS
# Netlist and parasitics of each level, kept per database
$(PHYS_WORK)/views/%/views.done: $(PHYS_ROOT)/scripts/flat_timing.views.tcl
	@mkdir -p $(@D)
	@test -f "$(VIEW_ODB)" || { echo "CHECK views $* FAIL: no database $(VIEW_ODB)"; exit 1; }
	cd $(PHYS_ROOT) && VIEW_ODB=$(VIEW_ODB) VIEW_DIR=$(@D) FLOW_HOME=$(FLOW_HOME) timeout $(PHYS_TIMEOUT) \
		openroad -no_init -exit -threads $(PHYS_THREADS) scripts/flat_timing.views.tcl > $(@D)/views.log 2>&1 \
		|| { tail -n 5 $(@D)/views.log; echo "CHECK views $* FAIL: see $(@D)/views.log"; exit 1; }
	@grep '^VIEWS' $(@D)/views.log
	@touch $@

$(tile_views)/views.done: VIEW_ODB = $(tile_odb)
$(tile_views)/views.done: $(wildcard $(tile_odb))
$(top_views)/views.done: VIEW_ODB = $(top_odb)
$(top_views)/views.done: $(wildcard $(top_odb))

# FLAT TIMING
# One sta session for each mode and corner, four at a time
flat_sessions := func.slow func.fast shift.slow shift.fast
flat_dir := $(PHYS_WORK)/flat_timing

check-flat-timing: $(tile_views)/views.done $(top_views)/views.done
	@test -f $(top_odb) || { echo "CHECK flat_timing jmm_top FAIL: no database $(top_odb)"; exit 1; }
	@mkdir -p $(flat_dir)
	@cd $(PHYS_ROOT) && printf '%s\n' $(flat_sessions) | xargs -P $(PHYS_THREADS) -I{} sh -c '\
		session={}; \
		FLAT_MODE=$${session%.*} FLAT_CORNER=$${session#*.} FLAT_TOP=$(top_views) FLAT_TILE=$(tile_views) FLOW_HOME=$(FLOW_HOME) \
		timeout $(PHYS_TIMEOUT) sta -no_init -exit scripts/flat_timing.tcl > $(flat_dir)/{}.log 2>&1; \
		echo $$? > $(flat_dir)/{}.status'
	@failed=0; for session in $(flat_sessions); do \
		log=$(flat_dir)/$$session.log; \
		sed -n '/^WORST PATHS/,/^Startpoint/{/^Startpoint/d;p}' $$log; \
		grep -h '^CHECK' $$log || echo "CHECK flat_timing jmm_top $$session FAIL: no result line, see $$log"; \
		if [ "$$(cat $(flat_dir)/$$session.status)" = 124 ]; then \
			echo "CHECK flat_timing jmm_top $$session FAIL: timed out after $(PHYS_TIMEOUT) s"; fi; \
		[ "$$(cat $(flat_dir)/$$session.status)" = 0 ] || failed=1; \
	done; echo "Full paths: $(flat_dir)/MODE.CORNER.log"; exit $$failed

# THRESHOLD VOLTAGE
check-vt:
	@mkdir -p $(PHYS_WORK)
	@$(call run_check,vt_share jmm_top,env VT_TILE_ODB=$(tile_odb) VT_TOP_ODB=$(top_odb) \
		openroad -no_init -exit -threads 1 scripts/vt_share.tcl,$(PHYS_WORK)/vt_share.log)

# CLOCK SKEW
# The tile alone, then the top with its tile copies, at each corner
skew_sessions := jmm_tile.slow jmm_tile.typical jmm_tile.fast jmm_top.slow jmm_top.typical jmm_top.fast
skew_dir := $(PHYS_WORK)/clock_skew

check-skew: $(tile_views)/views.done $(if $(filter jmm_top.%,$(skew_sessions)),$(top_views)/views.done)
	@test -f $(tile_odb) || { echo "CHECK clock_skew jmm_tile FAIL: no database $(tile_odb)"; exit 1; }
	@mkdir -p $(skew_dir)
	@cd $(PHYS_ROOT) && failed=0; for session in $(skew_sessions); do \
		log=$(skew_dir)/$$session.log; \
		SKEW_LEVEL=$${session%.*} SKEW_CORNER=$${session#*.} SKEW_TOP=$(top_views) SKEW_TILE=$(tile_views) \
			FLOW_HOME=$(FLOW_HOME) timeout $(PHYS_TIMEOUT) sta -no_init -exit scripts/clock_skew.tcl > $$log 2>&1; \
		status=$$?; \
		grep -h '^\(CHECK\|SINKS\|TOP\|TILE\|CROSS\|LATCH\|TARGET\|SESSION\)' $$log || echo "CHECK clock_skew $$session FAIL: no result line, see $$log"; \
		[ $$status -ne 124 ] || echo "CHECK clock_skew $$session FAIL: timed out after $(PHYS_TIMEOUT) s"; \
		[ $$status -eq 0 ] || failed=1; \
	done; exit $$failed

# IR DROP OF BOTH LEVELS
check-ir-total:
	@mkdir -p $(PHYS_WORK)
	@$(call run_check,ir_total jmm_top,python3 scripts/ir_total.py --tile $(PHYS_TILE_REPORT) --top $(PHYS_TOP_REPORT),$(PHYS_WORK)/ir_total.log)

# DELIBERATE FAILURES
# Each runs a check on a bad input and succeeds only when the check fails
fault_dir := $(PHYS_WORK)/faults
expect_failure = if $(MAKE) --no-print-directory -f $(PHYS_ROOT)/flow/physical_checks.mk $(1); then \
	echo "FAULT $(2) NOT CAUGHT"; exit 1; else echo "FAULT $(2) caught"; fi

fault-physical: fault-vt fault-skew fault-skew-sink fault-flat-timing fault-ir-total

# Every standard cell of the tile swapped to SLVT
fault-vt: $(wildcard $(tile_odb))
	@mkdir -p $(fault_dir)
	cd $(PHYS_ROOT) && FAULT_IN_ODB=$(tile_odb) FAULT_OUT_ODB=$(fault_dir)/jmm_tile.all_slvt.odb \
		openroad -no_init -exit -threads 1 tests/faults/vt_all_slvt.tcl > $(fault_dir)/all_slvt.log 2>&1
	@$(call expect_failure,check-vt PHYS_TILE_ODB=$(fault_dir)/jmm_tile.all_slvt.odb,all_slvt)

# The tile's parasitics cut in half, so that half its nets have no wires
fault-flat-timing: $(tile_views)/views.done
	@mkdir -p $(fault_dir)/jmm_tile.spef_cut
	cp $(tile_views)/jmm_tile.v $(tile_views)/jmm_tile.source $(fault_dir)/jmm_tile.spef_cut/
	awk -v half=$$(( $$(wc -l < $(tile_views)/jmm_tile.spef) / 2 )) 'NR > half && /^\*D_NET/ {exit} {print}' \
		$(tile_views)/jmm_tile.spef > $(fault_dir)/jmm_tile.spef_cut/jmm_tile.spef
	touch $(fault_dir)/jmm_tile.spef_cut/views.done
	@$(call expect_failure,check-flat-timing tile_views=$(fault_dir)/jmm_tile.spef_cut flat_sessions=func.slow \
		flat_dir=$(fault_dir)/flat_timing,spef_cut)

# A database whose clock port still drives every register, so there is no tree to measure
fault-skew:
	@$(call expect_failure,check-skew skew_sessions=jmm_top.slow skew_dir=$(fault_dir)/clock_skew \
		PHYS_TOP_ODB=$(PHYS_ROOT)/build/jmm_top/results/asap7/jmm_top/base/3_place.odb,no_clock_tree)

# A scan flip-flop whose Liberty cell also has a latch output, so that its clock pins are of neither kind. Every
# clocked cell of the kit is a flip-flop, a latch or a clock gate, which is no sink, so no database can show this and
# the damage goes into a copy of the Liberty folder that the check reads through FLOW_HOME. Only that failure counts.
kit_liberty := $(FLOW_HOME)/platforms/asap7/lib/NLDM
seq_liberty := asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
fault_flow := $(fault_dir)/flop_with_latch
fault_liberty := $(fault_flow)/platforms/asap7/lib/NLDM
fault-skew-sink: $(tile_views)/views.done
	rm -rf $(fault_flow)
	mkdir -p $(fault_liberty)
	ln -s $(kit_liberty)/* $(fault_liberty)/
	rm $(fault_liberty)/$(seq_liberty)
	cd $(PHYS_ROOT) && FAULT_IN_LIB=$(kit_liberty)/$(seq_liberty) FAULT_OUT_LIB=$(fault_liberty)/$(seq_liberty) \
		sta -no_init -exit tests/faults/flop_with_latch.tcl > $(fault_dir)/flop_with_latch.log 2>&1
	@$(call expect_failure,check-skew skew_sessions=jmm_tile.slow skew_dir=$(fault_dir)/clock_skew \
		FLOW_HOME=$(fault_flow),flop_with_latch)
	@grep '^CHECK clock_skew jmm_tile slow FAIL: .* neither flip-flops nor latches' \
		$(fault_dir)/clock_skew/jmm_tile.slow.log || { echo "FAULT flop_with_latch failed for another reason"; exit 1; }

# A top drop of 2.7% on VDD beside the tile's 0.45%
fault-ir-total:
	@$(call expect_failure,check-ir-total PHYS_TILE_REPORT=tests/faults/ir_over_limit/jmm_tile.report.json \
		PHYS_TOP_REPORT=tests/faults/ir_over_limit/jmm_top.report.json,ir_over_limit)
