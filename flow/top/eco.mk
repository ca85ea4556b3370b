# ECO
# The routed top is patched by eco.tcl into a flow variant of its own, which then gets ORFS's final report and GDS
TOP_ECO_ORFS = $(TOP_ORFS) FLOW_VARIANT=eco ECO_ODB=$(TOP_RESULTS)/6_final.odb
# Sign-off's parasitics of the routed top, when a run has extracted them, else the flow's own
TOP_ECO_SPEF ?=
# The router routes the whole top again, which took 22 GB at six threads
TOP_ECO_ROUTE_THREADS ?= $(TOP_THREADS)

# The clock slew limit stands at the typical corner, so the edits load the typical Liberty as well
TOP_ECO_CORNERS = CORNERS='slow fast typical' \
  'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(TILE_VIEWS)/jmm_tile_typical.lib $$(SRAM_LIBS)'

$(eval $(call top_stamp,eco,,$(TOP_DIR)/eco.tcl $(TOP_DIR)/eco_shift_hold.tcl $(TOP_SDC)))

$(TOP_ECO_RESULTS)/6_eco_grt.odb: $(TOP_RESULTS)/6_final.odb $(TOP_STAMPS)/eco.md5
	$(TOP_ECO_ORFS) $(TOP_ECO_CORNERS) ECO_STEP=edit ECO_SPEF_DIR=$(TOP_ECO_SPEF) RUN_LOG_NAME_STEM=6_eco_edit \
	  run RUN_SCRIPT=$(TOP_DIR)/eco.tcl
	test -e $@

$(TOP_ECO_RESULTS)/6_1_fill.odb: $(TOP_ECO_RESULTS)/6_eco_grt.odb
	$(TOP_ECO_ORFS) NUM_CORES=$(TOP_ECO_ROUTE_THREADS) ECO_STEP=route RUN_LOG_NAME_STEM=6_eco_route \
	  run RUN_SCRIPT=$(TOP_DIR)/eco.tcl
	test -e $@

$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_ECO_RESULTS)/6_1_fill.odb
	$(TOP_ECO_ORFS) do-6_report do-gds

$(TOP_ECO_RESULTS)/6_final.odb: $(TOP_ECO_RESULTS)/6_final.gds

.PHONY: top-eco
top-eco: $(TOP_ECO_RESULTS)/6_final.gds
