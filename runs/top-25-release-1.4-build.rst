Top run 25: the build with the register file fix and the 62% tile
=================================================================

Top run 25 is ``make release`` with no argument in a clone with an empty build folder, on cores 3 to 14. It began
at aa3fe4d with tile run 8 (``tile-08-62-percent.rst``) and carries the register file's reset gate on the access
and the outline derived from the 62% tile. The clone moved to 20c396d and b3f1ca6 before the top's floorplan
stage ran, and the build was started again at c106eca after its global route stopped. Figures are at SS unless
named; those of the flow come from its stage logs.

Floorplan
---------

The first floorplan of the smaller die, in CI at 852bee4, stopped in the power grid:

::

   [WARNING PDN-0178] Remaining channel (148.2120, 175.1680) - (159.1320, 177.2000) on M5 for nets: VSS
   [ERROR PDN-0179] Unable to repair all channels.

The descriptor register file sits on tile row 2's centre line, and the shorter SRAM column left 4.2 um between it
and the weight bank above it, too little for the grid's straps between the two macros' halos (release 1.3 had
5.8 um). The register file now keeps 6 um from each neighbour and may move off the centre line by up to the half
width of its M8 pair (20c396d); here it sits 1.9 um below the line, at y = 155.472 um. The bump feed points of the
sign-off configuration were generated again from this floorplan (b3f1ca6).

``make top-check-floorplan`` in CI on the same die: outline 380.25 x 264.52 um (ratio 1.438), channels 7.992 um
between tile columns and 7.878 um between tile rows.

Tree
----

::

   CLOCK STRUCTURE clk_channel slow: 13 cells, outputs 254.6 to 272.6 ps (18.0)
   CLOCK STRUCTURE clk_tile slow: 16 cells, outputs 243.7 to 261.1 ps (17.5)
   TILE CLOCK slow: top registers 320.8 to 471.6 ps (150.8) mean 421.9      (before the balance)
   Clock balance round 0: target 470.2 ps at the slow corner, 68 delay buffers
   CLOCK TRIM final: 1005 groups, sinks 459.1 to 490.4 ps (31.3), group means 459.8 to 490.3 ps (30.6)
   TILE CLOCK slow: top registers 459.2 to 490.4 ps (31.2) mean 474.1, tile registers 469.8 to 474.5 ps (4.7)
   [INFO RSZ-0046] Found 6846 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6505 hold buffers.

Release 1.3's tree stage, with the same scripts, ended at 21.1 ps after its trim and added 382 hold buffers. A
probe session on ``4_cts.odb`` with the hold buffers removed read, at FF with the flow's constraints, 206 scan
inputs (SI) below 0 ps and 4,124 between 0 and the 15 ps margin, against 3,988 above it: the shift paths' hold
slack centres on the margin, so that a few picoseconds move thousands of endpoints across it. Of the loads that
the hold buffers drive, 4,688 are SI pins, 1,714 gate inputs, 450 port buffers and 228 others (D pins, SRAM and
latch inputs). The worst endpoints before the repair were the APB bridge's, whose ``pclk`` paths carry 300 ps of
uncertainty (-296.8 ps at the D pins of ``req_addr`` and ``req_wdata``). Why the shift paths sit lower than in
release 1.3 was not found.

Global routes
-------------

The first global route ended after 30 extra iterations with 22 GCell edges over capacity (GRT-0116), all at the
west pin edge over the outer tiles from the fifteenth iteration on, while M6 and M7 were 17.6% and 6.4% used:

::

   M6             1248264        219395           17.58%             1 /  0 /  9
   M7             1852257        118319            6.39%             1 /  1 / 13
   Total          6415801       1524741           23.77%             2 /  1 / 22

Over the tiles only M6 and M7 carry the top's wires, and the platform reserves 25% of every layer. M6 and M7 now
keep 10% (c106eca), and the stage ran again from the tree's database.

The second global route ended after 13 extra iterations with no overflow and 900,625 um of wire (M6 18.6%, M7
5.0% used); release 1.3's ended after 18 with 976,954 um.
The stock repair then added 934 buffers for slew and 210 hold buffers (release 1.3: 1,745 and 163). The stage's
clock lines:

::

   CLOCK STRUCTURE clk_channel slow: 13 cells, outputs 236.9 to 278.3 ps (41.4)
   CLOCK STRUCTURE clk_tile slow: 16 cells, outputs 220.4 to 260.2 ps (39.8)
   CLOCK STRUCTURE tile pins slow: 268.1 to 298.3 ps (30.3)
   TILE CLOCK slow: top registers 432.1 to 513.2 ps (81.1) mean 469.1
   Clock balance round 0: target 513.2 ps at the slow corner, 77 delay buffers
   ...                                                       (137 delay buffers in five rounds)
   TILE CLOCK slow: top registers 507.2 to 541.9 ps (34.7) mean 518.0, tile registers 511.2 to 530.0 ps (18.8)
   [INFO RSZ-0032] Inserted 199 hold buffers.
   TILE CLOCK slow: top registers 507.2 to 541.9 ps (34.7) mean 518.0, tile registers 511.2 to 530.0 ps (18.8)
   worst slack max 0.02
   worst slack min 3.39

The latest group before the balance came at 513.2 ps, against 631.4 ps in release 1.3, so the balance raised the
tree by about 50 ps instead of 130 ps, and the repair after it left the spread at 34.7 ps (release 1.3: 70.7 ps).
The stage took 53 min.

Routed base
-----------

Detailed routing took 75 min at twelve threads (26.1 GB) and ended with no violation and 809,397 um of wire. The
final report gave setup -7.1 ps (TNS -12.4 ps) and hold -6.9 ps (TNS -9.0 ps), with 14 pins over their slew limit,
53,087 cells at the top (7,153.4 um2) and 1,873 clock buffers. Release 1.3's routed base had setup -32.4 ps (TNS
-150.6 ps) and hold +2.3 ps at FF.

The first ECO round read it as follows:

::

   ECO before port skew slow: -121.7 to +66.2 ps, 3 of 1399 port registers over 50 ps
   ECO before clock slew typical: 138.9 ps worst, 46 pins over 60 ps
   ECO before data slew: 36 pins over their limit at some corner
   ECO before slack slow: setup -7.1 ps, hold 21.7 ps
   ECO before slack fast: setup 166.7 ps, hold -2.6 ps

``make check-skew`` on the routed base (``base/6_final.odb``, extracted, run from the main checkout with its own
work folder beside the first ECO round):

=====================  ======================  ======================  ======================
corner                 top's flip-flops        both levels             each tile copy
=====================  ======================  ======================  ======================
SS                     43.6 (490.2 to 533.8)   56.7                    31.0
TT                     41.5                    47.4                    25.0
FF                     not reported            not reported            21.6
=====================  ======================  ======================  ======================

The top's own flip-flops spread less than on release 1.3's routed base (80.8 ps) and its final layout (52.1 ps),
but the tile now misses its own target of 25 ps at SS, alone and in every copy, which release 1.3's tile met at
16.8 ps. The tile's failure is tile run 8's (``tile-08-62-percent.rst``), so this build cannot be released: any
change to the tile's tree changes its views, and the top is built again from synthesis on them.

The first ECO round's edits ended at setup +2.1 ps and hold +23.2 ps at SS, +15.0 ps at FF, with no data pin over
its slew limit and 28 clock pins still over 60 ps at TT, after 165 and 31 hold buffers. Its route was still in its
first iteration when the session ended, and the round has no routed result.

Views of the routed base
------------------------

The routed base and tile run 8's final layout were copied out of the clone before the next build overwrote them,
and ``flow/handoff.mk`` wrote the top's four Liberty views from them with ``FINAL_jmm_top`` pointing at the base,
then compared each with the layout read flat (tile netlist and SPEF for each copy). The raw views from
``write_timing_model`` read easier than the layout by up to these figures (ps):

========  =======================  =========================  ====================  ===========================
view      input setup              input hold                 max. clock to output  min. clock to output
========  =======================  =========================  ====================  ===========================
func SS   62.52 (``apb_penable``)  82.62 (``desc_tdata[3]``)  none (-2.43)          172.32 (``apb_pready``)
func FF   29.67 (``apb_penable``)  49.62 (``desc_tdata[3]``)  none (-1.03)          92.50 (``apb_pready``)
shift SS  113.77 (``presetn``)     82.75 (``apb_penable``)    none (-4.82)          160.64 (``apb_prdata[29]``)
shift FF  57.82 (``presetn``)      49.62 (``desc_tdata[3]``)  none (-2.49)          73.06 (``apb_prdata[29]``)
========  =======================  =========================  ====================  ===========================

Every view failed the 31 ps margin of that checkout. The correction of the views (``flow/handoff_correct.tcl``)
was written against these figures, and on the same layout the corrected views read at most 0.01 ps easier:

::

   CORRECTED jmm_top func SS: 1408 arcs moved, 318 minimum clock-to-output arcs added, largest move 181.39 ps (derates 0.95 early, 1.05 late)
   CHECK handoff_compare jmm_top func SS PASS largest_optimistic_ps 0.01 (setup wt_tdata[51]) margin_ps 1 compared 1782 view_only 16
   CHECK handoff_compare jmm_top func FF PASS largest_optimistic_ps 0.01 (setup op_tdata[26]) margin_ps 1 compared 1782 view_only 16
   CHECK handoff_compare jmm_top shift SS PASS largest_optimistic_ps 0.01 (setup op_tdata[214]) margin_ps 1 compared 1800 view_only 0
   CHECK handoff_compare jmm_top shift FF PASS largest_optimistic_ps 0.01 (setup desc_tvalid) margin_ps 1 compared 1800 view_only 0

A first version added the earlier clock-to-output arc without a condition, and OpenSTA kept only the first of the
two arcs: the minimum still read 172.32 ps easier. With the condition on the clock pin it read 8.61 ps easier,
which is the early derate of 0.95 acting on the 172.33 ps move, so the move is now divided by that derate.
