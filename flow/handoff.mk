HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
TILE_WORK ?= $(HANDOFF_ROOT)/build/jmm_tile
TOP_WORK ?= $(HANDOFF_ROOT)/build/jmm_top
TILE_VIEWS ?= $(TILE_WORK)/views
HANDOFF ?= $(HANDOFF_ROOT)/build/handoff
ifndef HANDOFF_CPUS
HANDOFF_CPUS := $(shell python3 -c 'import os; print(",".join(str(cpu) for cpu in sorted(os.sched_getaffinity(0))))')
endif
HANDOFF_THREADS ?= 2
override TILE_WORK := $(abspath $(TILE_WORK))
override TOP_WORK := $(abspath $(TOP_WORK))
override TILE_VIEWS := $(abspath $(TILE_VIEWS))
override HANDOFF := $(abspath $(HANDOFF))

.DEFAULT_GOAL := handoff
.DELETE_ON_ERROR:
.PHONY: handoff handoff-fault-lef handoff-fault-sdc handoff-fault-compare handoff-fault-correct

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
HANDOFF_LOGS := $(HANDOFF)/logs
OPENROAD := taskset -c $(HANDOFF_CPUS) openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS)
STA := taskset -c $(HANDOFF_CPUS) sta -no_init -no_splash -exit -threads $(HANDOFF_THREADS)

# A value of the flow's configuration, such as a corner's Liberty list, as ORFS sets it
orfs_value = $(shell env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -s -C $(FLOW_HOME) DESIGN_CONFIG=$(1) \
  WORK_HOME=$(HANDOFF)/orfs TILE_VIEWS=$(TILE_VIEWS) print-$(2) | sed -n 's/^$(2): //p')

# Shows the end of a failed session's log
show_log = { tail -n 5 $(1); echo "see $(1)"; exit 1; }

# LEVELS
# The flow's final results, which are only read
FINAL_jmm_tile := $(TILE_WORK)/results/asap7/jmm_tile/base/6_final
FINAL_jmm_top := $(TOP_WORK)/results/asap7/jmm_top/eco7/6_final
CONFIG_jmm_tile := $(HANDOFF_ROOT)/flow/tile/config.mk
CONFIG_jmm_top := $(HANDOFF_ROOT)/flow/top/config.mk

# Signal layers, which the abstract blocks over the whole outline
BLOCKED_jmm_tile := M1 M2 M3 M4 M5
BLOCKED_jmm_top := M1 M2 M3 M4 M5 M6 M7

# Clocks that every SDC view of a level must create
SDC_CLOCKS_jmm_tile := clk
SDC_CLOCKS_jmm_top := clk pclk

# CORNERS AND MODES
# Parasitics at the corners of the sign-off configurations, Liberty at the slow and the fast one
PARASITIC_CORNERS := SS TT FF
LIBERTY_CORNERS := SS FF
ORFS_CORNER_SS := SLOW
ORFS_CORNER_FF := FAST
TILE_VIEW_SS := $(TILE_VIEWS)/jmm_tile_slow.lib
TILE_VIEW_FF := $(TILE_VIEWS)/jmm_tile_fast.lib

# Each mode has its own arcs at both levels. At the top, test_mode moves the APB ports from pclk to clk. At the
# tile, shift times scan_en, which the functional mode holds at 0.
MODES := func shift

# The tile's shift SDC holds scan_en at 1, and OpenSTA then takes every clock gate's clock arc as constant, which
# stops the clock at the gates and leaves nearly every register untimed. The top times its shift mode with scan_en
# free, so the tile's shift view is written with scan_en free as well, under the shift SDC's clock, loads and
# budgets.
RELEASE_jmm_tile_shift := scan_en

# RULES
define level_views
$(HANDOFF)/$(1)/$(1).gds: $(FINAL_$(1)).gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).v: $(FINAL_$(1)).v
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).%.spef: $(FINAL_$(1)).odb $(HANDOFF_ROOT)/flow/handoff_extract.tcl
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	@echo "Extracting $(1) at $$*"
	@HANDOFF_ODB=$$< HANDOFF_CORNER=$$* HANDOFF_RULES=$(PLATFORM_DIR)/rcx_patterns.rules HANDOFF_SPEF=$$@ \
	  $(OPENROAD) $(HANDOFF_ROOT)/flow/handoff_extract.tcl > $(HANDOFF_LOGS)/$(1).$$*.spef.log 2>&1 \
	  || $$(call show_log,$(HANDOFF_LOGS)/$(1).$$*.spef.log)

# The abstract is checked against the pin map before it takes its name
$(HANDOFF)/$(1)/$(1).lef: $(FINAL_$(1)).odb $(HANDOFF_ROOT)/flow/handoff_lef.tcl $(HANDOFF_ROOT)/flow/handoff_check_lef.tcl
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	@echo "Writing the abstract of $(1)"
	@HANDOFF_ODB=$$< HANDOFF_BLOCKED_LAYERS='$(BLOCKED_$(1))' HANDOFF_LEF=$$@.new \
	  $(OPENROAD) $(HANDOFF_ROOT)/flow/handoff_lef.tcl > $(HANDOFF_LOGS)/$(1).lef.log 2>&1 \
	  || $$(call show_log,$(HANDOFF_LOGS)/$(1).lef.log)
	@HANDOFF_LEVEL=$(1) HANDOFF_LEF=$$@.new HANDOFF_BLOCKED_LAYERS='$(BLOCKED_$(1))' \
	  HANDOFF_TECH_LEF=$$(call orfs_value,$(CONFIG_$(1)),TECH_LEF) \
	  $(OPENROAD) $(HANDOFF_ROOT)/flow/handoff_check_lef.tcl > $(HANDOFF_LOGS)/$(1).lef_check.log 2>&1; \
	  status=$$$$?; grep -h '^\(PINS\|CHECK\)' $(HANDOFF_LOGS)/$(1).lef_check.log; \
	  [ $$$$status -eq 0 ] || $$(call show_log,$(HANDOFF_LOGS)/$(1).lef_check.log)
	@mv $$@.new $$@
endef

# Each Liberty view comes from a session of its own, with one corner loaded. This raw view is then corrected against
# the layout (below) before it is delivered.
define liberty_view
$(COMPARE_DIR)/$(1).$(2).$(3).raw.lib: $(FINAL_$(1)).odb $(HANDOFF)/$(1)/$(1).$(3).spef \
    $(HANDOFF_ROOT)/constraints/$(1).$(2).sdc $(HANDOFF_ROOT)/flow/handoff_liberty.tcl $(HANDOFF_ROOT)/flow/handoff_drivers.tcl \
    $(if $(filter jmm_top,$(1)),$(TILE_VIEW_$(3)))
	@mkdir -p $(HANDOFF_LOGS) $(COMPARE_DIR)
	@echo "Writing the raw Liberty view of $(1) in mode $(2) at $(3)"
	@cd $(HANDOFF_ROOT) && HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_ODB=$(FINAL_$(1)).odb \
	  HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1).$(3).spef HANDOFF_SDC=constraints/$(1).$(2).sdc \
	  HANDOFF_LIBS='$$(call orfs_value,$(CONFIG_$(1)),$(ORFS_CORNER_$(3))_LIB_FILES)' \
	  HANDOFF_RELEASE='$(RELEASE_$(1)_$(2))' HANDOFF_LIB=$$@ \
	  $(OPENROAD) flow/handoff_liberty.tcl > $(HANDOFF_LOGS)/$(1).$(2).$(3).lib.log 2>&1 \
	  || $$(call show_log,$(HANDOFF_LOGS)/$(1).$(2).$(3).lib.log)
	@grep -h '^\(Case\|Flip-flops\|worst\)' $(HANDOFF_LOGS)/$(1).$(2).$(3).lib.log | sed 's/^/$(1) $(2) $(3): /'
endef

# Each SDC view is the mode's SDC read as sign-off reads it, in a session with one corner, and written back with
# its port budgets resolved to a register of the final layout. It is checked before it takes its name.
define sdc_view
$(HANDOFF)/$(1)/$(1).$(2).$(3).sdc: $(FINAL_$(1)).odb $(HANDOFF)/$(1)/$(1).$(3).spef \
    $(wildcard $(HANDOFF_ROOT)/constraints/$(1).*.sdc) $(HANDOFF_ROOT)/flow/handoff_sdc.tcl \
    $(HANDOFF_ROOT)/flow/handoff_check_sdc.tcl $(if $(filter jmm_top,$(1)),$(TILE_VIEW_$(3)))
	@mkdir -p $(HANDOFF_LOGS)
	@echo "Writing the SDC view of $(1) in mode $(2) at $(3)"
	@cd $(HANDOFF_ROOT) && HANDOFF_ODB=$(FINAL_$(1)).odb HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1).$(3).spef \
	  HANDOFF_SDC=constraints/$(1).$(2).sdc HANDOFF_LIBS='$$(call orfs_value,$(CONFIG_$(1)),$(ORFS_CORNER_$(3))_LIB_FILES)' \
	  HANDOFF_SDC_VIEW=$$@.new $(OPENROAD) flow/handoff_sdc.tcl > $(HANDOFF_LOGS)/$(1).$(2).$(3).sdc.log 2>&1 \
	  || $$(call show_log,$(HANDOFF_LOGS)/$(1).$(2).$(3).sdc.log)
	@HANDOFF_SDC_VIEW=$$@.new HANDOFF_CLOCKS='$(SDC_CLOCKS_$(1))' \
	  $(OPENROAD) $(HANDOFF_ROOT)/flow/handoff_check_sdc.tcl > $(HANDOFF_LOGS)/$(1).$(2).$(3).sdc_check.log 2>&1; \
	  status=$$$$?; grep -h '^\(PORT\|CHECK\)' $(HANDOFF_LOGS)/$(1).$(2).$(3).sdc_check.log; \
	  [ $$$$status -eq 0 ] || $$(call show_log,$(HANDOFF_LOGS)/$(1).$(2).$(3).sdc_check.log)
	@mv $$@.new $$@
endef

# PORT TIMING OF THE LIBERTY VIEWS
# Each view is timed at its ports in a wrapper and compared with its final layout read flat, the top with the tile's
# netlist and parasitics for each copy. The raw view from write_timing_model is timed first, and each of its arcs
# that reads easier than the layout is corrected by the difference (flow/handoff_correct.tcl). The corrected view is
# timed again, and its comparison fails where it still reads easier by more than the level's margin (ps), which
# covers the correction's rounding. Raw views read up to 28.72 ps easier at the tile (tile run 9) and 172.32 ps at
# the top (top run 25's routed base), mostly on the minimum clock to output; corrected, 0.01 ps at most.
COMPARE_MARGIN_jmm_tile ?= 1
COMPARE_MARGIN_jmm_top ?= 1
COMPARE_DIR := $(HANDOFF_LOGS)/compare
# The views list the supply ports as inputs without arcs, and the final netlists have none
SUPPLIES := VDD VSS
COMPARE_NETLISTS_jmm_tile := $(HANDOFF)/jmm_tile/jmm_tile.v
COMPARE_NETLISTS_jmm_top := $(HANDOFF)/jmm_tile/jmm_tile.v $(HANDOFF)/jmm_top/jmm_top.v

# The corner's cells and SRAMs without the tile's view, the same list on both sides
compare_libs = $(filter-out $(TILE_VIEW_$(2)),$(call orfs_value,$(CONFIG_$(1)),$(ORFS_CORNER_$(2))_LIB_FILES))

define liberty_compare
$(COMPARE_DIR)/$(1).$(2).$(3).layout.txt: $(COMPARE_NETLISTS_$(1)) $(HANDOFF)/$(1)/$(1).$(3).spef \
    $(if $(filter jmm_top,$(1)),$(HANDOFF)/jmm_tile/jmm_tile.$(3).spef) $(HANDOFF_ROOT)/constraints/$(1).$(2).sdc \
    $(HANDOFF_ROOT)/flow/handoff_compare.tcl $(HANDOFF_ROOT)/flow/handoff_drivers.tcl
	@mkdir -p $(COMPARE_DIR)
	@echo "Timing the ports of $(1) in mode $(2) at $(3) on the layout"
	@cd $(HANDOFF_ROOT) && HANDOFF_LEVEL=$(1) HANDOFF_SIDE=layout HANDOFF_LIBS='$$(call compare_libs,$(1),$(3))' \
	  HANDOFF_NETLISTS='$(COMPARE_NETLISTS_$(1))' HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1).$(3).spef \
	  HANDOFF_TILE_SPEF=$(HANDOFF)/jmm_tile/jmm_tile.$(3).spef HANDOFF_SDC=constraints/$(1).$(2).sdc \
	  HANDOFF_RELEASE='$(RELEASE_$(1)_$(2))' HANDOFF_BOUNDARY=$(COMPARE_DIR)/$(1).$(2).$(3).boundary.sdc \
	  HANDOFF_FIGURES=$$@.new $(STA) flow/handoff_compare.tcl > $(COMPARE_DIR)/$(1).$(2).$(3).layout.log 2>&1 \
	  || $$(call show_log,$(COMPARE_DIR)/$(1).$(2).$(3).layout.log)
	@mv $$@.new $$@

$(COMPARE_DIR)/$(1).$(2).$(3).raw.txt: $(COMPARE_DIR)/$(1).$(2).$(3).raw.lib $(COMPARE_DIR)/$(1).$(2).$(3).layout.txt \
    $(HANDOFF_ROOT)/flow/handoff_compare.tcl
	@echo "Timing the ports of $(1) in mode $(2) at $(3) on its raw Liberty view"
	@HANDOFF_LEVEL=$(1) HANDOFF_SIDE=view HANDOFF_LIBS='$$(call compare_libs,$(1),$(3))' HANDOFF_LIB=$$< \
	  HANDOFF_SUPPLIES='$(SUPPLIES)' HANDOFF_WRAPPER=$(COMPARE_DIR)/$(1).$(2).$(3).raw.wrapper.v \
	  HANDOFF_BOUNDARY=$(COMPARE_DIR)/$(1).$(2).$(3).boundary.sdc \
	  HANDOFF_FIGURES=$$@.new $(STA) $(HANDOFF_ROOT)/flow/handoff_compare.tcl > $(COMPARE_DIR)/$(1).$(2).$(3).raw.log 2>&1 \
	  || $$(call show_log,$(COMPARE_DIR)/$(1).$(2).$(3).raw.log)
	@mv $$@.new $$@

# The delivered view: the raw view with each arc that reads easier than the layout corrected
$(HANDOFF)/$(1)/$(1).$(2).$(3).lib: $(COMPARE_DIR)/$(1).$(2).$(3).raw.lib $(COMPARE_DIR)/$(1).$(2).$(3).raw.txt \
    $(COMPARE_DIR)/$(1).$(2).$(3).layout.txt $(HANDOFF_ROOT)/flow/handoff_correct.tcl $(HANDOFF_ROOT)/flow/handoff_figures.tcl \
    $(HANDOFF_ROOT)/constraints/$(1).$(2).sdc
	@mkdir -p $$(@D)
	@HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_RAW_LIB=$$< HANDOFF_SDC=$(HANDOFF_ROOT)/constraints/$(1).$(2).sdc \
	  HANDOFF_VIEW_FIGURES=$(COMPARE_DIR)/$(1).$(2).$(3).raw.txt HANDOFF_LAYOUT_FIGURES=$(COMPARE_DIR)/$(1).$(2).$(3).layout.txt \
	  HANDOFF_LIB=$$@.new tclsh $(HANDOFF_ROOT)/flow/handoff_correct.tcl > $(COMPARE_DIR)/$(1).$(2).$(3).correct.log 2>&1 \
	  || $$(call show_log,$(COMPARE_DIR)/$(1).$(2).$(3).correct.log)
	@grep -h '^CORRECTED' $(COMPARE_DIR)/$(1).$(2).$(3).correct.log
	@mv $$@.new $$@

$(COMPARE_DIR)/$(1).$(2).$(3).view.txt: $(HANDOFF)/$(1)/$(1).$(2).$(3).lib $(COMPARE_DIR)/$(1).$(2).$(3).layout.txt \
    $(HANDOFF_ROOT)/flow/handoff_compare.tcl
	@echo "Timing the ports of $(1) in mode $(2) at $(3) on its Liberty view"
	@HANDOFF_LEVEL=$(1) HANDOFF_SIDE=view HANDOFF_LIBS='$$(call compare_libs,$(1),$(3))' HANDOFF_LIB=$$< \
	  HANDOFF_SUPPLIES='$(SUPPLIES)' HANDOFF_WRAPPER=$(COMPARE_DIR)/$(1).$(2).$(3).wrapper.v \
	  HANDOFF_BOUNDARY=$(COMPARE_DIR)/$(1).$(2).$(3).boundary.sdc \
	  HANDOFF_FIGURES=$$@.new $(STA) $(HANDOFF_ROOT)/flow/handoff_compare.tcl > $(COMPARE_DIR)/$(1).$(2).$(3).view.log 2>&1 \
	  || $$(call show_log,$(COMPARE_DIR)/$(1).$(2).$(3).view.log)
	@mv $$@.new $$@

# A failed comparison keeps its report beside the view as .new
$(HANDOFF)/$(1)/$(1).$(2).$(3).compare.txt: $(COMPARE_DIR)/$(1).$(2).$(3).view.txt \
    $(COMPARE_DIR)/$(1).$(2).$(3).layout.txt $(HANDOFF_ROOT)/flow/handoff_compare_report.tcl \
    $(HANDOFF_ROOT)/flow/handoff_figures.tcl
	@HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_MARGIN=$(COMPARE_MARGIN_$(1)) \
	  HANDOFF_VIEW_FIGURES=$(COMPARE_DIR)/$(1).$(2).$(3).view.txt \
	  HANDOFF_LAYOUT_FIGURES=$(COMPARE_DIR)/$(1).$(2).$(3).layout.txt \
	  tclsh $(HANDOFF_ROOT)/flow/handoff_compare_report.tcl > $$@.new; \
	  status=$$$$?; grep -h '^\(LARGEST\|CHECK\)' $$@.new || echo "CHECK handoff_compare $(1) $(2) $(3) FAIL: no result line"; \
	  [ $$$$status -eq 0 ] || { echo "see $$@.new"; exit 1; }
	@mv $$@.new $$@
endef

# The top's clock insertion at clk and pclk at each parasitic corner, for the integration notes, from a session
# with that corner alone
CLOCK_LIBS_SS = $(call orfs_value,$(CONFIG_jmm_top),SLOW_LIB_FILES)
CLOCK_LIBS_FF = $(call orfs_value,$(CONFIG_jmm_top),FAST_LIB_FILES)
CLOCK_LIBS_TT = $(call orfs_value,$(CONFIG_jmm_top),TC_NLDM_LIB_FILES) $(TILE_VIEWS)/jmm_tile_typical.lib \
  $(call orfs_value,$(CONFIG_jmm_top),SRAM_LIBS)

$(HANDOFF)/jmm_top/jmm_top.clock.%.txt: $(FINAL_jmm_top).odb $(HANDOFF)/jmm_top/jmm_top.%.spef \
    $(HANDOFF_ROOT)/constraints/jmm_top.func.sdc $(HANDOFF_ROOT)/flow/handoff_clock.tcl
	@mkdir -p $(HANDOFF_LOGS)
	@echo "Measuring the clock arrival of jmm_top at $*"
	@cd $(HANDOFF_ROOT) && HANDOFF_CORNER=$* HANDOFF_ODB=$(FINAL_jmm_top).odb HANDOFF_SPEF=$(HANDOFF)/jmm_top/jmm_top.$*.spef \
	  HANDOFF_SDC=constraints/jmm_top.func.sdc HANDOFF_LIBS='$(CLOCK_LIBS_$*)' HANDOFF_CLOCKS='$(SDC_CLOCKS_jmm_top)' \
	  $(OPENROAD) flow/handoff_clock.tcl > $(HANDOFF_LOGS)/jmm_top.clock.$*.log 2>&1 \
	  || $(call show_log,$(HANDOFF_LOGS)/jmm_top.clock.$*.log)
	@grep -h '^ARRIVAL' $(HANDOFF_LOGS)/jmm_top.clock.$*.log > $@.new
	@[ $$(wc -l < $@.new) -eq 4 ] || { rm $@.new; echo "$(HANDOFF_LOGS)/jmm_top.clock.$*.log: not four ARRIVAL lines"; exit 1; }
	@cat $@.new
	@mv $@.new $@

$(foreach level,jmm_tile jmm_top,$(eval $(call level_views,$(level))))
$(foreach level,jmm_tile jmm_top,$(foreach mode,$(MODES),$(foreach corner,$(LIBERTY_CORNERS),\
  $(eval $(call liberty_view,$(level),$(mode),$(corner))))))
$(foreach level,jmm_tile jmm_top,$(foreach mode,$(MODES),$(foreach corner,$(LIBERTY_CORNERS),\
  $(eval $(call sdc_view,$(level),$(mode),$(corner))))))
$(foreach level,jmm_tile jmm_top,$(foreach mode,$(MODES),$(foreach corner,$(LIBERTY_CORNERS),\
  $(eval $(call liberty_compare,$(level),$(mode),$(corner))))))

level_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v $(foreach corner,$(PARASITIC_CORNERS),.$(corner).spef) \
  $(foreach mode,$(MODES),$(foreach corner,$(LIBERTY_CORNERS),.$(mode).$(corner).lib .$(mode).$(corner).compare.txt \
  .$(mode).$(corner).sdc)))

handoff: $(call level_files,jmm_tile) $(call level_files,jmm_top) $(foreach corner,$(PARASITIC_CORNERS),$(HANDOFF)/jmm_top/jmm_top.clock.$(corner).txt)

# FAULT DEMONSTRATION
# The top's abstract with one west pin moved to M4 and the M3 obstruction cut to a corner must fail its check
handoff-fault-lef: $(HANDOFF)/jmm_top/jmm_top.lef
	@mkdir -p $(HANDOFF_LOGS)/fault
	sed -e '/^  PIN op_tdata\[0\]$$/,/^  END op_tdata\[0\]$$/ s/LAYER M6/LAYER M4/' \
	  -e '/^  OBS/,/^  END$$/ {/LAYER M3 ;/{n;s/RECT .*/RECT  0 0 10 10 ;/}}' $< > $(HANDOFF_LOGS)/fault/jmm_top.lef
	if HANDOFF_LEVEL=jmm_top HANDOFF_LEF=$(HANDOFF_LOGS)/fault/jmm_top.lef HANDOFF_BLOCKED_LAYERS='$(BLOCKED_jmm_top)' \
	  HANDOFF_TECH_LEF=$(call orfs_value,$(CONFIG_jmm_top),TECH_LEF) \
	  $(OPENROAD) $(HANDOFF_ROOT)/flow/handoff_check_lef.tcl > $(HANDOFF_LOGS)/fault/result.txt 2>&1; then \
	  echo "handoff_check_lef passed a damaged abstract"; exit 1; fi
	grep '^CHECK' $(HANDOFF_LOGS)/fault/result.txt
	grep -q 'FAIL op_tdata\[0\] is on M4' $(HANDOFF_LOGS)/fault/result.txt
	grep -q 'FAIL no obstruction on M3 covers' $(HANDOFF_LOGS)/fault/result.txt

# The top's functional SDC view with the budget helper sourced again, no pclk, no output budgets and one input
# budget without its reference pin must fail its check
handoff-fault-sdc: $(HANDOFF)/jmm_top/jmm_top.func.SS.sdc
	@mkdir -p $(HANDOFF_LOGS)/fault
	sed -e '1i source /opt/signoff/sdc.tcl' -e '/^create_clock -name pclk /d' -e '/^set_output_delay /d' \
	  -e '0,/^set_input_delay / s/ -reference_pin \[get_pins {[^}]*}\]//' $< > $(HANDOFF_LOGS)/fault/jmm_top.func.SS.sdc
	if HANDOFF_SDC_VIEW=$(HANDOFF_LOGS)/fault/jmm_top.func.SS.sdc HANDOFF_CLOCKS='$(SDC_CLOCKS_jmm_top)' \
	  $(OPENROAD) $(HANDOFF_ROOT)/flow/handoff_check_sdc.tcl > $(HANDOFF_LOGS)/fault/sdc_result.txt 2>&1; then \
	  echo "handoff_check_sdc passed a damaged SDC"; exit 1; fi
	grep '^CHECK' $(HANDOFF_LOGS)/fault/sdc_result.txt
	grep -q 'FAIL sources a file' $(HANDOFF_LOGS)/fault/sdc_result.txt
	grep -q 'FAIL names /opt/' $(HANDOFF_LOGS)/fault/sdc_result.txt
	grep -q 'FAIL no create_clock for pclk' $(HANDOFF_LOGS)/fault/sdc_result.txt
	grep -q 'FAIL no set_output_delay' $(HANDOFF_LOGS)/fault/sdc_result.txt
	grep -q 'FAIL set_input_delay without a reference pin' $(HANDOFF_LOGS)/fault/sdc_result.txt

# The tile's functional view at FF, whose comparison passes, must fail it once the hold constraint of act_data[0]
# is lowered by 100 ps, with that port named
FAULT_COMPARE := $(HANDOFF_LOGS)/fault/jmm_tile.func.FF
handoff-fault-compare: $(HANDOFF)/jmm_tile/jmm_tile.func.FF.lib $(HANDOFF)/jmm_tile/jmm_tile.func.FF.compare.txt
	@mkdir -p $(HANDOFF_LOGS)/fault
	awk '/pin\("act_data\[0\]"\)/ {port = 1} port && /hold_rising/ {values = 2} \
	  values && /values\("/ {split($$0, field, "\""); sub(/"[^"]*"/, "\"" field[2] - 100 "\""); values--; port = values > 0} \
	  {print}' $< > $(FAULT_COMPARE).lib
	! cmp -s $< $(FAULT_COMPARE).lib
	HANDOFF_LEVEL=jmm_tile HANDOFF_SIDE=view HANDOFF_LIBS='$(call compare_libs,jmm_tile,FF)' HANDOFF_LIB=$(FAULT_COMPARE).lib \
	  HANDOFF_SUPPLIES='$(SUPPLIES)' HANDOFF_WRAPPER=$(FAULT_COMPARE).wrapper.v \
	  HANDOFF_BOUNDARY=$(COMPARE_DIR)/jmm_tile.func.FF.boundary.sdc \
	  HANDOFF_FIGURES=$(FAULT_COMPARE).view.txt $(STA) $(HANDOFF_ROOT)/flow/handoff_compare.tcl > $(FAULT_COMPARE).view.log 2>&1
	if HANDOFF_LEVEL=jmm_tile HANDOFF_MODE=func HANDOFF_CORNER=FF HANDOFF_MARGIN=$(COMPARE_MARGIN_jmm_tile) \
	  HANDOFF_VIEW_FIGURES=$(FAULT_COMPARE).view.txt HANDOFF_LAYOUT_FIGURES=$(COMPARE_DIR)/jmm_tile.func.FF.layout.txt \
	  tclsh $(HANDOFF_ROOT)/flow/handoff_compare_report.tcl > $(FAULT_COMPARE).compare.txt; then \
	  echo "handoff_compare_report passed a damaged view"; exit 1; fi
	grep '^\(LARGEST hold\|CHECK\)' $(FAULT_COMPARE).compare.txt
	grep -q '^LARGEST hold [0-9.]* act_data\[0\] clk ' $(FAULT_COMPARE).compare.txt
	grep -q '^CHECK handoff_compare jmm_tile func FF FAIL' $(FAULT_COMPARE).compare.txt

# The correction must stop when an optimistic figure finds no arc to move: the tile's raw functional view at FF,
# with the pin act_data[0] renamed and its hold figure made 100 ps optimistic
FAULT_CORRECT := $(HANDOFF_LOGS)/fault/jmm_tile.func.FF.correct
handoff-fault-correct: $(COMPARE_DIR)/jmm_tile.func.FF.raw.lib $(COMPARE_DIR)/jmm_tile.func.FF.raw.txt \
    $(COMPARE_DIR)/jmm_tile.func.FF.layout.txt
	@mkdir -p $(HANDOFF_LOGS)/fault
	sed 's/pin("act_data\[0\]")/pin("act_data_renamed")/' $< > $(FAULT_CORRECT).raw.lib
	awk '$$1 == "FIGURE" && $$2 == "act_data[0]" && $$4 == "hold" {$$5 = sprintf("%.2f", $$5 - 100)} {print}' \
	  $(COMPARE_DIR)/jmm_tile.func.FF.raw.txt > $(FAULT_CORRECT).raw.txt
	! cmp -s $< $(FAULT_CORRECT).raw.lib
	! cmp -s $(COMPARE_DIR)/jmm_tile.func.FF.raw.txt $(FAULT_CORRECT).raw.txt
	if HANDOFF_LEVEL=jmm_tile HANDOFF_MODE=func HANDOFF_CORNER=FF HANDOFF_RAW_LIB=$(FAULT_CORRECT).raw.lib \
	  HANDOFF_SDC=$(HANDOFF_ROOT)/constraints/jmm_tile.func.sdc HANDOFF_VIEW_FIGURES=$(FAULT_CORRECT).raw.txt \
	  HANDOFF_LAYOUT_FIGURES=$(COMPARE_DIR)/jmm_tile.func.FF.layout.txt HANDOFF_LIB=$(FAULT_CORRECT).lib \
	  tclsh $(HANDOFF_ROOT)/flow/handoff_correct.tcl > $(FAULT_CORRECT).log 2>&1; then \
	  echo "handoff_correct passed a view without the arcs to move"; exit 1; fi
	cat $(FAULT_CORRECT).log
	grep -Eq '^ERROR handoff_correct jmm_tile func FF: .* found no arc in the view, for example act_data\[0\] clk (setup|hold)$$' \
	  $(FAULT_CORRECT).log
