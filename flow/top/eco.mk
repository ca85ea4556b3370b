# ECO
# The routed top is patched in six rounds, each a flow variant of its own with ORFS's final report and GDS. The
# first round, eco.tcl, reads the routed top; the second, eco.tcl again, the first round's routed layout and its
# extraction, so its edits start from routed parasitics of every net that the first round changed. The third and
# fourth, eco_final.tcl, repair what the round before them still misses on its routed layout, with margins, and
# trim the clock on it. The fifth, eco_close.tcl, repairs the fourth round's routed layout and makes no clock edit.
# The sixth, eco_port_clock.tcl, moves the clocks of late port registers earlier on the fifth round's routed layout
# and repairs what that costs. The seventh runs the same script again on the sixth round's routed layout and
# extraction, since the sixth round's moves gave less once routed than its placement estimates; its variant, eco7,
# is the final layout. Each round's detailed routing is the route step of eco.tcl.
TOP_ECO1_RESULTS = $(TOP_WORK)/results/asap7/jmm_top/eco1
TOP_ECO2_RESULTS = $(TOP_WORK)/results/asap7/jmm_top/eco2
TOP_ECO3_RESULTS = $(TOP_WORK)/results/asap7/jmm_top/eco3
# The fourth round keeps the variant name that it had as the last round
TOP_ECO4_RESULTS = $(TOP_WORK)/results/asap7/jmm_top/eco
TOP_ECO5_RESULTS = $(TOP_WORK)/results/asap7/jmm_top/eco5
TOP_ECO6_RESULTS = $(TOP_WORK)/results/asap7/jmm_top/eco6
# Sign-off's parasitics of the routed top, when a run has extracted them, else the flow's own
TOP_ECO_SPEF ?=
# The router routes the whole top again, which took 26.3 GB at twelve threads
TOP_ECO_ROUTE_THREADS ?= $(TOP_THREADS)

# The clock slew limit stands at the typical corner, so the edits load the typical Liberty as well
TOP_ECO_CORNERS = CORNERS='slow fast typical' \
  'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(TILE_VIEWS)/jmm_tile_typical.lib $$(SRAM_LIBS)'

# The last rounds' margins: setup on every path, and a derate of the tiles' early delays, since their views are
# earlier than their layout (eco_final.tcl says by how much); the constraints' early derate is 0.95. The third
# round's changed nets routed up to 17.6 ps slower than it estimated (u_operand_bcast.g_tile[3].data_q[60]: +10 ps
# in the session, -7.6 ps routed), so the fourth round keeps 20 ps. In release 1.3's build the fourth round ended
# its edits at setup -4.9 ps on those estimates, and its routed layout at -47.0 ps (TNS -240.8 ps) on paths that
# its detour repeaters and the third round's delay chains changed, with one pin over its slew limit; the fifth
# round repairs them on the extraction, with the fourth round's margin (eco_close.tcl says more).
TOP_ECO3_SETUP_MARGIN = 10
TOP_ECO4_SETUP_MARGIN = 20
TOP_ECO5_SETUP_MARGIN = 20
# The sixth round repairs the paths that its clock moves cost, on the fifth round's extraction. Its margin is half the
# fifth round's: the fifth round's routed layout reads setup +15.2 ps at SS in the flow's report, and a margin of
# 20 ps would edit paths that the clock moves do not touch. The seventh round keeps it.
TOP_ECO6_SETUP_MARGIN = 10
TOP_ECO_TILE_EARLY_DERATE = 0.87

$(eval $(call top_stamp,eco,,$(addprefix $(TOP_DIR)/,eco.tcl eco_common.tcl eco_shift_hold.tcl) $(TOP_SDC)))
# The last two rounds' stamps also hash their margin and the derate, so that a change to either reruns the round
$(eval $(call top_stamp,eco_final3,,$(addprefix $(TOP_DIR)/,eco_final.tcl eco.tcl eco_common.tcl clock_trim.tcl \
  tile_clock.tcl) $(TOP_SDC),setup_margin=$(TOP_ECO3_SETUP_MARGIN) tile_early_derate=$(TOP_ECO_TILE_EARLY_DERATE) \
  clock_trim=1))
$(eval $(call top_stamp,eco_final4,,$(addprefix $(TOP_DIR)/,eco_final.tcl eco.tcl eco_common.tcl clock_trim.tcl \
  tile_clock.tcl) $(TOP_SDC),setup_margin=$(TOP_ECO4_SETUP_MARGIN) tile_early_derate=$(TOP_ECO_TILE_EARLY_DERATE)))
$(eval $(call top_stamp,eco_close,,$(addprefix $(TOP_DIR)/,eco_close.tcl eco.tcl eco_common.tcl) $(TOP_SDC), \
  setup_margin=$(TOP_ECO5_SETUP_MARGIN) tile_early_derate=$(TOP_ECO_TILE_EARLY_DERATE)))
$(eval $(call top_stamp,eco_port_clock,,$(addprefix $(TOP_DIR)/,eco_port_clock.tcl port_clock.tcl eco.tcl \
  eco_common.tcl clock_trim.tcl tile_clock.tcl) $(TOP_SDC),setup_margin=$(TOP_ECO6_SETUP_MARGIN) \
  tile_early_derate=$(TOP_ECO_TILE_EARLY_DERATE)))

# One round: its variant, its results, the database it patches, the extraction it reads, its edit script and stamp,
# its setup margin, and whether it trims the clock. The third and fourth rounds trim, after every clock edit of the
# first two: on release 1.3's routed base the trim alone left the top's flip-flops at 76.5 ps, and the delay chains
# that go with it cannot be judged before their routes are extracted, which the fourth round's trim then reads.
define top_eco_round
$(2)/6_eco_grt.odb: $(3) $(TOP_STAMPS)/$(6).md5
	$(TOP_ORFS) FLOW_VARIANT=$(1) ECO_ODB=$(3) $$(TOP_ECO_CORNERS) ECO_STEP=edit ECO_SPEF_DIR=$(4) \
	  ECO_SETUP_MARGIN=$(7) ECO_TILE_EARLY_DERATE=$(TOP_ECO_TILE_EARLY_DERATE) ECO_CLOCK_TRIM=$(8) \
	  RUN_LOG_NAME_STEM=6_eco_edit run RUN_SCRIPT=$(5)
	test -e $$@

$(2)/6_1_fill.odb: $(2)/6_eco_grt.odb
	$(TOP_ORFS) FLOW_VARIANT=$(1) ECO_ODB=$(3) NUM_CORES=$(TOP_ECO_ROUTE_THREADS) ECO_STEP=route \
	  RUN_LOG_NAME_STEM=6_eco_route run RUN_SCRIPT=$(TOP_DIR)/eco.tcl
	test -e $$@

# The final report leaves no 6_final.sdc, which a following round reads
$(2)/6_final.gds: $(2)/6_1_fill.odb
	$(TOP_ORFS) FLOW_VARIANT=$(1) do-6_report do-gds
	cp $(2)/6_1_fill.sdc $(2)/6_final.sdc

# As for the routed base in top.mk, the recipe makes make read the database's new date
$(2)/6_final.odb: $(2)/6_final.gds
	@test -e $$@
endef

$(eval $(call top_eco_round,eco1,$(TOP_ECO1_RESULTS),$(TOP_RESULTS)/6_final.odb,$(TOP_ECO_SPEF),$(TOP_DIR)/eco.tcl,eco))
$(eval $(call top_eco_round,eco2,$(TOP_ECO2_RESULTS),$(TOP_ECO1_RESULTS)/6_final.odb,,$(TOP_DIR)/eco.tcl,eco))
$(eval $(call top_eco_round,eco3,$(TOP_ECO3_RESULTS),$(TOP_ECO2_RESULTS)/6_final.odb,,$(TOP_DIR)/eco_final.tcl,eco_final3,$(TOP_ECO3_SETUP_MARGIN),1))
$(eval $(call top_eco_round,eco,$(TOP_ECO4_RESULTS),$(TOP_ECO3_RESULTS)/6_final.odb,,$(TOP_DIR)/eco_final.tcl,eco_final4,$(TOP_ECO4_SETUP_MARGIN),1))
$(eval $(call top_eco_round,eco5,$(TOP_ECO5_RESULTS),$(TOP_ECO4_RESULTS)/6_final.odb,,$(TOP_DIR)/eco_close.tcl,eco_close,$(TOP_ECO5_SETUP_MARGIN),))
$(eval $(call top_eco_round,eco6,$(TOP_ECO6_RESULTS),$(TOP_ECO5_RESULTS)/6_final.odb,,$(TOP_DIR)/eco_port_clock.tcl,eco_port_clock,$(TOP_ECO6_SETUP_MARGIN),))
$(eval $(call top_eco_round,$(TOP_ECO_VARIANT),$(TOP_ECO_RESULTS),$(TOP_ECO6_RESULTS)/6_final.odb,,$(TOP_DIR)/eco_port_clock.tcl,eco_port_clock,$(TOP_ECO6_SETUP_MARGIN),))

.PHONY: top-eco top-eco1 top-eco2 top-eco3 top-eco4 top-eco5 top-eco6
top-eco1: $(TOP_ECO1_RESULTS)/6_final.gds
top-eco2: $(TOP_ECO2_RESULTS)/6_final.gds
top-eco3: $(TOP_ECO3_RESULTS)/6_final.gds
top-eco4: $(TOP_ECO4_RESULTS)/6_final.gds
top-eco5: $(TOP_ECO5_RESULTS)/6_final.gds
top-eco6: $(TOP_ECO6_RESULTS)/6_final.gds
top-eco: $(TOP_ECO_RESULTS)/6_final.gds
