Top run 24: release 1.3's build from a clean checkout
=====================================================

Release 1.3's build runs ``make release`` with no argument in a clone with an empty build folder, on cores 3 to
14. It began at 279c90c and was resumed by the same command at 09f0e98 (from the tree), at 34dafd9 (from the
global routes), at e8f1954 (as the third ECO round began) and at 2510609, 63da3e6, d989577 and fd61fcd for the
fifth ECO round, which was added when the fourth round's routed layout missed setup. The clone moved to 6bda04c
before the ECO rounds reached the script it changes. Each time the build was stopped and started again so that
make read the new rounds; the commits between them change no input of a stage that had already run, which the
stage stamps confirm by running only the stages after it. The fifth round's last edit and route, the views, the
four sign-off runs and the own checks ran at fd61fcd. The tile is tile run 7 again: every database from the
floorplan to ``6_final.odb``, the netlist and the views are the same bytes. Figures are at SS unless named;
those of the flow come from its stage logs and JSON, the skew figures from ``make check-skew`` with
``PHYS_TOP_ODB`` on the named database, and the sign-off figures from the runs named below.

Tree
----

The tree stage ran at 09f0e98, whose tree scripts are those of main. The structure after the tree, from
``report_clock_structure``:

::

   CLOCK STRUCTURE clk_row slow: 4 cells, outputs 196.1 to 196.5 ps (0.4)
   CLOCK STRUCTURE clk_channel slow: 13 cells, outputs 257.5 to 275.4 ps (18.0)
   CLOCK STRUCTURE clk_tile slow: 16 cells, outputs 245.6 to 263.8 ps (18.2)
   TILE CLOCK slow: top registers 323.2 to 487.0 ps (163.8) mean 424.9        (before the balance)
   Clock balance round 0: target 483.8 ps at the slow corner, 83 delay buffers
   CLOCK TRIM final: 995 groups, sinks 477.0 to 498.1 ps (21.1), group means 477.0 to 498.0 ps (21.0)
   TILE CLOCK slow: top registers 477.0 to 499.8 ps (22.8) mean 491.1, tile registers 490.5 to 495.7 ps (5.2)

The repair after the tree added 382 hold buffers (top run 23's variant 4: 400).

Global routes
-------------

The global route stage ran at 34dafd9, with the clock nets above the leaves on M6 and M7 and no trim. It took
1 h 51 min. The router needed 18 extra iterations and ended with no overflow and 976,954 um of wire (M6 17.1%,
M7 6.0% used). The stock repair added 1,745 buffers for slew and 163 hold buffers. The stage's clock lines:

::

   CLOCK STRUCTURE clk_row slow: 4 cells, outputs 182.7 to 187.3 ps (4.6)
   CLOCK STRUCTURE clk_channel slow: 13 cells, outputs 243.9 to 286.8 ps (42.9)
   CLOCK STRUCTURE clk_tile slow: 16 cells, outputs 231.4 to 271.3 ps (40.0)
   CLOCK STRUCTURE tile pins slow: 298.0 to 324.3 ps (26.4)
   TILE CLOCK slow: top registers 466.7 to 631.4 ps (164.6) mean 494.5
   Clock balance round 0: target 631.4 ps at the slow corner, 106 delay buffers
   ...                                                       (431 delay buffers in six rounds)
   TILE CLOCK slow: top registers 613.2 to 656.1 ps (42.9) mean 623.7, tile registers 614.5 to 636.2 ps (21.7)
   [INFO RSZ-0032] Inserted 728 hold buffers.
   TILE CLOCK slow: top registers 566.4 to 637.1 ps (70.7) mean 605.8, tile registers 591.2 to 621.7 ps (30.5)

The row taps stayed within 4.6 ps on the clock layers, but the tile drivers and the channel leaf roots spread
40 to 43 ps before the balance, and one late group set the balance's target at 631.4 ps, so that the balance
raised the whole tree by about 130 ps. The repair that follows the balance reroutes the nets it changes
incrementally, and the clock arrivals it leaves moved again: the earliest register went from 613.2 ps to 566.4 ps
and the spread from 42.9 ps to 70.7 ps. The stage therefore ended at 70.7 ps, against 45.1 ps in release 1.2 at
the same point. Hold buffers so far: 382 after the tree, 163 and 728 on the global routes.

Routed base
-----------

Detailed routing took 51 min at twelve threads (25.8 GB), with no antenna violation. The final report gave setup
-32.4 ps (the enable of a weight skid clock gate) and TNS -150.6 ps, hold +5.2 ps at SS and +2.3 ps at FF on
the clock group, and 2,280 clock buffers and 470 clock inverters. ``make check-skew`` on ``base/6_final.odb`` (extracted):

=====================  ======================  ======================  ======================
corner                 top's flip-flops        both levels             each tile copy
=====================  ======================  ======================  ======================
SS                     80.8 (545.8 to 626.6)   85.4                    16.8
TT                     40.0 (444.6 to 484.6)   46.2                    14.8
FF                     50.5 (365.1 to 415.6)   50.5                    14.0
=====================  ======================  ======================  ======================

The middle 98% of the top's flip-flops spans 568.0 to 616.5 ps at SS. The tile pins arrive at 405.7 to 438.6 ps
(32.9 ps), against 246 to 265 ps planned after the tree, and the 24 lockup latches on ``clk`` at 380.4 to
714.3 ps. At TT the spread is half of release 1.2's (70.8 ps), while at SS it is wider than release 1.2's routed
base (74.3 ps). A probe session read every leaf group's mean arrival from the same extraction: 1,031 groups, the
bulk of the sinks at 580 to 610 ps, an early tail of about 540 sinks at 545 to 580 ps, all of them gated branches
under the weight skid, weight stage and weight distribution gates, and a late tail of 164 sinks at 615 to 627 ps,
nearly all behind the last delay buffers of the balance on the global routes (``grtdelay_*``).

The trim and the ECO rounds
---------------------------

An edit session of the fourth round's script on this base (the trim on its extraction, then the round's
repairs) took the top's flip-flops from 80.8 ps to 76.5 ps: 775 drivers resized over six rounds, the spread
swinging between 75.1 and 94.7 ps from round to round, and the earliest group (545.8 ps, one register under a
weight skid gate) beyond any size's reach. A resize moves a group by 11.4 ps at most, and the early tail lies up
to 50 ps before the median group. The third and fourth rounds therefore now trim and then put a chain of BUFx24
on each group still more than 12 ps early, one for each 18 ps (e8f1954). In the same session the chains took 95
buffers in 87 groups and the round ended at hold +24.2, +15.0 and +20.5 ps at SS, FF and TT; the spread read
right after the chains (83.5 ps) mixes the extraction with placement estimates of the changed nets and says
nothing of the routed result.

The fourth round's script had not run before this build. An edit session of it on release 1.2's third-round
layout stopped at its first clock report, whose tile insertion knew only SS and FF while the round loads TT as
well; after that fix, a detour repeater that the round put on a clock delay net after the trim took hold at FF
from +11.4 ps to -52.3 ps. Clock nets now get no repeater (6bda04c), and the session then ended at +17.2, +11.4
and +18.6 ps. On release 1.2's tree the trim did nothing (75.4 ps to 75.7 ps, 929 drivers resized). The first
and third rounds' edit steps, run the same way after the rounds' shared code moved to ``eco_common.tcl``, gave
every ECO line of release 1.2's build.

The first round on the routed base:

::

   ECO before port skew slow: -214.4 to +89.6 ps, 5 of 1398 port registers over 50 ps
   ECO before clock slew typical: 268.2 ps worst, 48 pins over 60 ps
   ECO port clocks round 0: 3 early groups, 9 delay buffers
   ECO after port skew slow: -33.0 to +90.4 ps, 4 of 1398 port registers over 50 ps
   ECO after clock slew typical: 195.6 ps worst, 30 pins over 60 ps
   ECO after slack slow: setup 0.0 ps, hold 25.8 ps

The port registers still over 50 ps are the scan lockup latches at four chain heads, as in release 1.2's build.
It added 163 hold buffers, and its route took 43 min. Its final report gave setup -18.3 ps and TNS -43.7 ps, and
hold +7.1 ps at FF. ``make check-skew`` on ``eco1/6_final.odb`` gives 68.9 ps over the top's flip-flops (560.7 to
629.6 ps, middle 98% 567.9 to 617.9 ps) and 72.7 ps over both levels at SS, and 48.4 and 53.8 ps at TT; the tile
pins arrive at 404.2 to 440.7 ps at SS.

The second round made two clock slew upsizes and 8 hold buffers; its route took 50 min, and its final report
gave setup 0.0 ps, TNS 0 and hold +6.7 ps at FF (release 1.2's build: -44.0 ps and -14.1 ps). ``make check-skew``
on ``eco2/6_final.odb``:

=====================  ======================  ======================  ======================
corner                 top's flip-flops        both levels             each tile copy
=====================  ======================  ======================  ======================
SS                     69.4 (559.3 to 628.7)   74.0                    16.8
TT                     48.3 (439.4 to 487.7)   53.5                    14.8
FF                     46.9 (369.2 to 416.1)   47.5                    14.0
=====================  ======================  ======================  ======================

The third round's edit step, on the second round's extraction, trimmed and then delayed the early groups:

::

   CLOCK TRIM round 0: 1049 groups, sinks 559.3 to 628.7 ps (69.4), group means 559.4 to 628.7 ps (69.3)
   CLOCK TRIM round 3: 1049 groups, sinks 552.6 to 662.6 ps (110.0), group means 552.6 to 660.4 ps (107.8)
   CLOCK TRIM final: 1049 groups, sinks 559.3 to 622.8 ps (63.5), group means 559.4 to 622.8 ps (63.5)
   CLOCK TRIM: 758 drivers resized
   ECO final clock delay: median group 597.4 ps, 120 early groups, 144 buffers
   CLOCK TRIM after the delay chains: 1049 groups, sinks 582.8 to 622.8 ps (40.1)
   [INFO RSZ-0032] Inserted 115 hold buffers.
   ECO final after slack slow: setup 0.0 ps, hold 23.6 ps
   ECO final after slack fast: setup 86.3 ps, hold 15.0 ps

The 40.1 ps after the chains is read on placement estimates of the chains' nets.

The third round's route took 46 min and left no router violation and no antenna violation. Its final report gave
setup -37.6 ps (TNS -227.1 ps), on the enable of the weight skid's clock gate ``u_wt_skid.u_main_gate.u_icg_group9``
launched by ``u_wt_skid.m_tdata[257]``, whose group the round had delayed by a chain, and hold +1.1 ps. ``make
check-skew`` on ``eco3/6_final.odb``:

=====================  ======================  ======================  ======================
corner                 top's flip-flops        both levels             each tile copy
=====================  ======================  ======================  ======================
SS                     56.8 (584.9 to 641.7)   56.8                    16.8
TT                     55.4 (450.9 to 506.3)   55.4                    14.8
FF                     59.2 (373.9 to 433.1)   59.2                    14.0
=====================  ======================  ======================  ======================

The chains overshot once routed. A probe session read every leaf group on the third round's extraction: the 120
chained groups arrive at 597.6 to 641.5 ps (mean 611.5 ps) against the median sink at 599.8 ps, and 40 of them
more than 12 ps late; of the 310 sinks after 615 ps, 145 are behind the third round's chains. Their 18 ps a
buffer was measured on placement estimates, where the routed chain and its longer net to the sinks' centre come
out slower. The earliest groups are now at 585 to 587 ps, under clock gates of the reduction columns, the operand
broadcast and the weight distribution.

The fourth round's edit step read that extraction:

::

   TILE CLOCK slow: top registers 584.9 to 641.7 ps (56.8) mean 599.8, tile registers 594.8 to 623.5 ps (28.7)
   CLOCK TRIM final: 1049 groups, sinks 584.9 to 637.4 ps (52.5), group means 586.2 to 637.2 ps (50.9)
   CLOCK TRIM: 403 drivers resized
   ECO final clock delay: median group 599.8 ps, 32 early groups, 32 buffers
   [INFO RSZ-0032] Inserted 45 hold buffers.
   ECO final after slack slow: setup -4.9 ps, hold 24.6 ps

Its route took 40 min with no violation, and its final report gave setup -47.0 ps (TNS -240.8 ps, 14 endpoints),
hold +8.9 ps and one pin 1.2 ps over its slew limit. The worst path runs from ``u_operand_buffer.row_bank_q``, a
register behind one of the third round's chains (646.6 ps at SS with the late derate), into
``u_operand_bcast.g_tile[3].data_q[43]`` (546.0 ps early), through ``eco_final_repeater_024014``, a BUFx12f that
the round's detour step had put on the select net and that took all 111 of its loads, with 164.5 ps of slew at
the far loads. The round times nothing after its repeaters, so its edit step did not see this. ``make
check-skew`` on ``eco/6_final.odb`` gives 52.1 ps over the top's flip-flops (585.7 to 637.8 ps) and 52.1 ps
over both levels at SS, 51.3 ps at TT and 58.1 ps at FF; the tile pins arrive at 415.8 to 442.8 ps at SS.

The fifth round
---------------

The build was stopped after the fourth round's final report, and a fifth round was added (2510609, then
63da3e6): ``eco_close.tcl`` repairs setup, hold and slew on the fourth round's extraction with its margin of
20 ps, and makes no clock edit and no repeater. A first edit session of it with ``eco_final.tcl`` and no trim
repaired the worst path to +1.2 ps and then, with a second detour repeater on the same select net, ended at
-17.2 ps on estimates; it was stopped before its route. The fourth round's variant keeps its name (``eco``), and
the fifth round's variant, ``eco5``, is the final layout. The fifth round's edit step:

::

   ECO close before slack slow: setup -47.0 ps, hold 26.1 ps
   [INFO RSZ-0032] Inserted 29 hold buffers.
   ECO close nets rerouted: 106
   ECO close after slack slow: setup 0.0 ps, hold 26.1 ps
   ECO close after slack fast: setup 81.4 ps, hold 15.0 ps
   ECO close after slack typical: setup 31.1 ps, hold 22.1 ps
   ECO close after: 2 endpoints under 20.0 ps of setup, 0 pins over their slew limit

Its route took 44 min (a first route of this round with the same edits but no split, 40 min, had read setup -55.0
ps, TNS -494.6 ps on 25 endpoints, on the same path, with 190.3 ps of slew at the select net's far loads). Before
its repairs the round split the two nets on that path, each of over 48 loads behind a driver with less slack than
the margin:

::

   ECO close fanout split eco_final_repeater_0_net23861: 53 loads over 63.4 um, driver slack -47.0 ps, 4 buffers
   ECO close fanout split eco_final_repeater_0_net24006: 111 loads over 29.8 um, driver slack -47.0 ps, 4 buffers

The route left no router violation and no antenna violation, and the final report gave setup 0.00 ps at SS with
TNS 0, hold +8.8 ps, and no pin over its slew or capacitance limit, with 2,478 clock buffers, 470 clock inverters
and 257 clock gates.

Sign-off
--------

.. list-table:: Verdicts of release 1.3's build
   :header-rows: 1
   :widths: 14 14 72

   * - level
     - run
     - verdict
   * - ``jmm_tile``
     - recording
     - ``SIGNOFF PASS jmm_tile``: 25 passed
   * - ``jmm_tile``
     - release
     - ``SIGNOFF PASS jmm_tile``: 26 passed. Mutants 30 of 30 and 20 of 20 in control logic, one set aside by
       the command's rule; coverage 51 of 51 lines and 10 of 10 branches; record 16 of 16
   * - ``jmm_top``
     - recording
     - ``SIGNOFF PASS jmm_top``: 28 passed, ``levels`` on the tile's release run; 15 figures written to
       ``runs/signoff.csv``. Setup +7.531 ps at SS (``u_operand_buffer.row_bank_q`` to
       ``u_operand_bcast.g_tile[3].data_q[45]``), hold +12.806 ps at FF; mutants 27 of 30 and 18 of 20 in
       control logic; coverage 516 of 516 lines and 160 of 160 branches
   * - ``jmm_top``
     - release
     - ``SIGNOFF PASS jmm_top``: 29 passed. Mutants 27 of 30 and 18 of 20 in control logic; coverage 516 of
       516 and 160 of 160; setup +7.531 ps at SS, hold +12.806 ps; ``levels`` PASS on the tile's release run;
       record 17 of 17

The sign-off runs went one after another from 11:31 to 13:36 (tile 6 and 5 min, top 58 and 56 min), and the own
checks beside them from 11:31 to 13:38. ``make release`` ended with status 2, since ``make check-skew`` fails as
listed; every other step passed. The clone has no copy of the specification's locked limits beside it, so ``lock``
does not apply in its sign-off runs; ``signoff lock`` in the project's checkout gives ``LOCK PASS``.

Results against release 1.2
---------------------------

.. list-table:: Release 1.3 (this build) against release 1.2 (its clean build of top run 22)
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - release 1.2
     - release 1.3
     - run
   * - skew at SS: top's flip-flops, both levels, each tile copy
     - 75.1, 75.1, 16.8 ps
     - 52.1, 52.1, 16.8 ps
     - ``make check-skew`` on each final layout
   * - skew at TT
     - 70.8, 70.8, 14.8 ps
     - 50.6, 50.6, 14.8 ps
     - the same
   * - skew at FF
     - 69.6, 71.7, 14.0 ps
     - 57.2, 57.2, 14.0 ps
     - the same
   * - top's flip-flops at SS
     - 713.8 to 788.9 ps
     - 584.7 to 636.8 ps
     - the same
   * - 24 lockup latches on ``clk`` at SS
     - 749.8 to 873.5 ps
     - 381.6 to 728.9 ps, from 225.2 ps before to 129.8 ps after a neighbouring flip-flop
     - the same
   * - tile pins at SS
     - 554.0 to 596.2 ps (42.2 ps)
     - 414.4 to 440.5 ps (26.1 ps)
     - the same
   * - mean insertion at SS, from the pin and through the BUFx4 driver
     - 709.4 and 747.9 ps
     - 589.4 and 598.5 ps
     - hand-off clock files and sign-off
   * - port registers against the mean at SS, TT and FF (limit 50 ps)
     - 40.9, 37.0, 33.6 ps
     - 38.4, 37.2, 39.2 ps
     - sign-off, recording runs
   * - clock slew at TT (limit 60 ps)
     - 46.7 ps
     - 51.4 ps
     - sign-off, recording runs
   * - clock tree and gates power at TT on the workload
     - 28.17 mW
     - 21.24 mW
     - sign-off, recording runs
   * - total power at TT on the workload
     - 312.32 mW
     - 304.99 mW
     - sign-off, recording runs
   * - setup, func, at SS, TT and FF
     - +5.9, +127.6, +198.7 ps
     - +7.5, +126.3, +197.3 ps
     - sign-off, recording runs
   * - hold, func, at SS, TT and FF
     - +28.4, +24.5, +9.8 ps
     - +30.5, +23.8, +12.8 ps
     - sign-off, recording runs
   * - setup and hold, shift, at SS, TT and FF
     - +280.7, +618.7, +689.6 ps; +26.7, +23.3, +9.8 ps
     - +259.8, +679.2, +795.2 ps; +29.3, +23.8, +12.8 ps
     - sign-off, recording runs
   * - hold buffers after the tree, in the global route stage and in each ECO round
     - 350; 1,623; 149, 34, 32 and 27 (2,215 in all)
     - 382; 891; 163, 8, 115, 45 and 29 (1,633 in all)
     - ``RSZ-0032`` lines of both builds' flow logs
   * - top's placed cells and cell area
     - 48,454 and 7,793.8 um2
     - 46,771 and 7,448.1 um2
     - sign-off, recording runs
   * - top's wire length and vias
     - 870,505 um, 531,775
     - 861,196 um, 510,687
     - sign-off, recording runs
   * - DRC and router violations
     - 0 and 0
     - 0 and 0
     - sign-off, recording runs
   * - IR drop of the top, VDD and VSS
     - 1.95% and 2.04%
     - 1.94% and 2.04%
     - sign-off, recording runs

The skew targets are missed, and the ``clock_skew_top`` row stays in ``signoff/pending``: this is the third
well-founded attempt (release 1.2's balance on the global routes, release 1.3's designed structure, and the trim
and delay chains in the ECO rounds), and the best figure is this layout's 52.1 ps. Release 1.3 is signed off at
both levels and its skew is lower than release 1.2's, so it replaces release 1.2.

Own checks
----------

.. list-table:: Own checks of the release 1.3 build, run by ``make release`` beside the sign-off runs
   :header-rows: 1
   :widths: 30 12 58

   * - check
     - verdict
     - figure
   * - ``make check-scan-tile``
     - PASS
     - 4 chains, 2,291 flops
   * - ``make check-scan-top``
     - PASS
     - 8 chains of 5,615, 5,616 or 5,667 cells, 44,976 flops and 25 lockup latches, every bit shifted through
       unchanged; test mode assertion 5,774 cycles, shift window assertion 5,794 cycles
   * - ``make check-xprop``
     - PASS
     - 0 of 8 outputs unknown after the minimum resets, 3 runs of 500 cycles
   * - ``make check-latency``
     - PASS
     - 8 register stages on every path to the 256 ``res_data`` bits
   * - ``make check-scan-paths``
     - PASS
     - five properties on both netlists
   * - ``make check-vt``
     - PASS
     - 0.90% SLVT of 347,507 cells (tile 0.41%, top 4.00%; release 1.2: 0.86%, 0.41%, 3.65%)
   * - ``make check-skew``
     - FAIL (listed)
     - SS: top's flip-flops 52.1 ps (target 25 ps), both levels 52.1 ps (target 40 ps), each tile copy 16.8 ps;
       TT 50.6, 50.6, 14.8 ps; FF 57.2, 57.2, 14.0 ps
   * - ``make check-flat-timing``
     - PASS
     - func SS setup +6.5 ps, hold +23.4 ps (across the tile boundary +286.6 and +23.4 ps); func FF setup
       +197.3 ps, hold +7.0 ps (across +12.4 ps); shift SS hold +23.4 ps; shift FF hold +7.0 ps
   * - ``make check-ir-total``
     - PASS
     - 2.41% on VSS (0.373% tile and 2.038% top), 2.31% on VDD (0.368% and 1.944%); limit 3%

The tiles' early derate
-----------------------

The third to fifth rounds keep a derate of 0.87 on the tiles' early cell delays, since the tiles' Liberty views
read the hold of the paths that the tiles launch better than the flat layout does. With the new tree the need
still shows. The edit session of the fifth round's first attempt, on the fourth round's extraction, read the worst
hold of those paths at 29.0 ps over its three corners from the views (14.8 ps with the derate). ``make
check-flat-timing`` on the final layout, with both netlists and every tile copy's extraction, gives the worst
tile-launched hold at FF as 13.9 ps (``u_reduce.g_column[6].u_column.capture_sum_q[89]``), and 23.4 ps at SS
(``u_reduce.g_column[3].u_column.capture_sum_q[130]``): about 15 ps less than the views, against 25.9 ps in
release 1.2's build. The two figures come from layouts one round apart, since the fifth round added 29 hold
buffers. The derate stays; the constraints of this build hold no extra hold uncertainty at the registers that
capture tile outputs, only the derate in the last three rounds.

.. figure:: ../doc/jmm_top_routed_1.3.png

   The fifth round's routed layout of the release 1.3 build, drawn by flow/top/image.tcl on the clone's
   ``eco5/6_final.odb`` at 2,000 pixels and scaled to 1,000 pixels wide with ImageMagick's ``convert -resize``.
