Runs
====

Each row is one run of a level's flow, from the stage it restarted at to the stage it reached. Timing is
at the slow corner (SS, 0.63 V, 100 C) for setup and the fast corner (FF) for hold, with 30 ps and 10 ps of
uncertainty and 5% derates. Before the clock tree the clocks are ideal. A record of each run that decided
something follows the table.

.. list-table::
   :header-rows: 1

   * - run
     - reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - GR overflow
     - DRC
     - cell area (um2)
     - record
   * - tile 1
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 2,146
     - ``tile-01-vt-mix.rst``
   * - tile 2
     - CTS
     - +18.6
     - 0
     - +10.0
     - n/a
     - n/a
     - 2,540
     - ``tile-02-hold-allowance.rst``
   * - tile 3
     - final
     - +21.6
     - 0
     - +6.75
     - 0
     - 0
     - 2,545
     - ``tile-03-final.rst``
   * - tile 4
     - final
     - +13.7
     - 0
     - +7.83
     - 0
     - 0
     - 2,606
     - ``tile-03-final.rst``
   * - tile 5
     - sign-off
     - +23.6
     - 0
     - +6.42
     - 0
     - 0
     - 2,525
     - ``tile-05-signoff.rst``
   * - top 1
     - placement (failed)
     - -1,693
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``top-01-scan-enable.rst``
   * - top 2-5
     - placement
     - -31.6
     - -87.7
     - n/a
     - n/a
     - n/a
     - n/a
     - ``top-02-hold-strips.rst``
   * - top 7
     - placement, GR probe
     - -79.2 (GR -156.4)
     - -1,634 (GR -4,034)
     - n/a
     - 0
     - n/a
     - 4,763
     - ``top-07-placed.rst``
   * - top 8
     - CTS (scratch, old RTL)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``top-08-scan-and-tree.rst``
   * - top CI
     - placement
     - -10.6 functional, -264.7 scan input of a tile
     - -497.9
     - n/a
     - n/a
     - n/a
     - 5,573
     - ``top-ci-placement.rst``
   * - top 9
     - placement, CTS stopped
     - 0 (worst +40.0)
     - 0
     - n/a
     - n/a
     - n/a
     - 5,573
     - ``top-08-scan-and-tree.rst``
   * - top 10
     - global route, repair running
     - -56.5 after CTS, 0 after GR repair
     - -694 after CTS
     - -177.3 (FF, GR)
     - 0
     - n/a
     - 6,190
     - ``top-08-scan-and-tree.rst``

   * - top 12
     - final, 0 router violations
     - -88.7 after GR repair; -206.3 signed-off checks
     - -228 after GR repair
     - +15 (FF, GR); -63.2 func FF, -581.4 shift SS signed-off checks
     - 0
     - 0
     - 7,237
     - ``top-12-routed.rst``
   * - top 13
     - global route, stopped
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - ``top-12-routed.rst``
   * - tile 6
     - sign-off, clean checkout
     - +23.6
     - 0
     - +6.4
     - 0
     - 0
     - 2,525
     - ``top-14-clean-signoff.rst``
   * - top 14
     - sign-off, clean checkout
     - -235.1
     - see record
     - -542.6 (shift SS)
     - 0
     - 0 router; 5,038 deck (V6)
     - 7,148
     - ``top-14-clean-signoff.rst``
   * - top 15
     - sign-off and own checks, clean checkout
     - -235.1
     - see record
     - -542.6 (shift SS)
     - 0
     - 0 router; 5,038 deck (V6)
     - 7,148
     - ``top-15-clean-signoff.rst``
   * - top 16
     - sign-off
     - -196.9
     - see record
     - -84.0 (shift SS)
     - 0
     - 0 router; 6 deck (M6.W.2)
     - 7,118
     - ``top-16-grid-bridge.rst``
   * - top 17
     - sign-off
     - -326.6
     - see record
     - -58.2 (shift SS)
     - 0
     - 0 router; 6 deck (M6.W.2)
     - 7,506
     - ``top-17-rtl-margins-grt-balance.rst``
   * - top 18
     - sign-off
     - -420.4
     - see record
     - -101.4 (shift SS)
     - 0
     - 0 router; 0 deck
     - 7,572
     - ``top-18-gate-copies-grid.rst``
   * - top 19
     - global routing, stopped (GRT-0116)
     - n/a
     - n/a
     - -125.9 after the tree
     - congestion after repair
     - n/a
     - n/a
     - ``top-19-scan-rtl.rst``
   * - top 18 ECO
     - ECO stage on top run 18
     - see record
     - see record
     - see record
     - 0
     - see record
     - see record
     - ``top-eco.rst``
   * - top 20
     - global routing, stopped for top run 21
     - -12.7 after the tree
     - n/a
     - +5.8 after the tree
     - n/a
     - n/a
     - n/a
     - ``top-20-head.rst``
   * - top 21
     - final, routed (no ECO)
     - -79.1 (sign-off)
     - n/a
     - -16.9 (sign-off)
     - 0
     - 0 router
     - n/a
     - ``top-21-skid-enables.rst``
   * - top 21 ECO
     - ECO stage of ab605fc, whole new route
     - -43.5 (sign-off)
     - -391.6 (sign-off)
     - -1.7 (sign-off)
     - 0
     - 0 router; 0 deck
     - 7,717.6
     - ``top-21-skid-enables.rst``
   * - tile 7
     - final, releases 1.0 and 1.1
     - +23.6 (sign-off)
     - 0
     - +6.4 (sign-off)
     - 0
     - 0 router
     - 2,525.3
     - ``top-22-release.rst``
   * - top 22
     - ECO stage of cd10b3a, whole new route, release 1.0
     - -638.2 (sign-off)
     - -30,870 (sign-off)
     - +2.9 (sign-off)
     - 0
     - 0 router; 0 deck
     - 7,792.2
     - ``top-22-release.rst``
   * - top 22 ECO rounds
     - two ECO rounds of 3ebbfc0 on top run 22's routed base, whole new route each
     - -42.3 (sign-off)
     - -230 (sign-off)
     - +1.5 (sign-off)
     - 0
     - 0 router; 0 deck
     - 7,761.3
     - ``top-22-eco-rounds.rst``
   * - top 22 ECO rounds 1 to 4
     - four ECO rounds (3ebbfc0, 6fd4f51) on top run 22's routed base, whole new route each, release 1.1
     - +5.9 (sign-off)
     - 0 (sign-off)
     - +9.8 (sign-off)
     - 0
     - 0 router; 0 deck
     - 7,793.8
     - ``top-22-eco-rounds.rst``
   * - release 1.2 build
     - one ``make release`` from a clean checkout (197ae00, resumed at f006905): tile run 7 and top run 22
       with the four ECO rounds, the views, both levels' recording and release runs and the own checks
     - +5.9 (sign-off)
     - 0 (sign-off)
     - +9.8 (sign-off)
     - 0
     - 0 router; 0 deck
     - 7,793.8
     - ``release-1.2.rst``
   * - top 22 rule trial
     - the clock rule on release 1.2's routed base through an incremental global route, three ways, and one
       detailed route
     - n/a
     - n/a
     - n/a
     - 0
     - 0 router; width rules broken on the ruled wires (deck on rebuilt shapes)
     - n/a
     - ``top-22-clock-rule-trial.rst``
   * - top 23
     - the designed clock structure on top run 22's placement: the tree four ways, then global route, which
       stopped in its repair (EST-0104)
     - -1.7 (flow, after the tree)
     - n/a
     - +12.0 (flow, after the tree)
     - 0
     - n/a
     - 6,318.5 after the tree (release 1.2: 6,385.7)
     - ``top-23-clock-structure.rst``
   * - top 24
     - release 1.3's build from a clean checkout (279c90c, resumed at 09f0e98, 34dafd9, 6bda04c, e8f1954 and
       fd61fcd): the designed clock structure to the routed base and five ECO rounds, signed off
     - -32.4 (flow, routed base); +7.5 (sign-off)
     - -150.6 (flow, routed base); 0 (sign-off)
     - +2.3 (flow, routed base); +12.8 (sign-off)
     - 0
     - 0 (sign-off)
     - 7,448.1 (sign-off; release 1.2: 7,793.8)
     - ``top-24-release-1.3-build.rst``
   * - tile 8
     - the outline at 62% of the cells and taps after the scan swap (66.312 x 59.130 um), synthesis to GDS and
       views in a clean clone at aa3fe4d, the first part of top run 25's build
     - +10.4 (sign-off)
     - 0 (sign-off)
     - +6.1 (sign-off)
     - 0
     - 0 router; 0 deck
     - 2,530.4
     - ``tile-08-62-percent.rst``
   * - tile 9
     - tile run 8 with the clock gates' branches balanced after the tree (ab27162), from the tree stage to GDS
       and views in tile run 8's clean clone, the first part of top run 26's build
     - +7.9 (sign-off)
     - 0 (sign-off)
     - +6.5 (sign-off)
     - 0
     - 0 router; 0 deck
     - 2,526.4
     - ``tile-09-gate-balance.rst``
   * - top 25
     - the register file fix and tile run 8 from a clean checkout (aa3fe4d, resumed at c106eca after its first
       global route overflowed): synthesis to the routed base, then the first ECO round, which the session's end
       stopped in its route; no release, since tile run 8 misses its clock skew target
     - -7.1 (flow, routed base)
     - -12.4 (flow, routed base)
     - -6.9 (flow, routed base)
     - 22, then 0
     - 0 router
     - 7,153.4 (flow, routed base)
     - ``top-25-release-1.4-build.rst``
   * - top 26
     - release 1.4: tile run 9 from a clean checkout at ab27162: synthesis to the routed base; resumed at 7ea880b
       for five ECO rounds and at f1112f7 for a sixth, which moves late port registers' clocks (``eco6``), whose
       sign-off recording run failed ``clocks`` (port registers of the weight skid 53.65 ps after the mean at FF,
       limit 50 ps); a seventh round at 3d7ea72 ran the same script on that layout (final layout ``eco7``),
       which passes sign-off: ``SIGNOFF PASS jmm_top`` in the recording and release runs, port registers within
       49.6 ps at FF
     - +16.5 (sign-off)
     - 0 (sign-off)
     - +9.0 (sign-off)
     - 0
     - 0 router; 0 deck
     - 7,131.9 (sign-off)
     - ``top-26-release-1.4-build.rst``
