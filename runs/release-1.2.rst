Release 1.2 build from a clean checkout
=======================================

Release 1.2 is built by one ``make release`` from a clean checkout, with no argument, in an empty build folder.
It gives ``SIGNOFF PASS jmm_tile`` and ``SIGNOFF PASS jmm_top`` in the recording runs and at the release bars,
and the project's own checks pass except clock skew, which stands in ``signoff/pending``.

The build started at commit 197ae00, whose defaults repeat the thread counts of release 1.1 (the tile on six
threads, the top's flow and ECO rounds on twelve, ten jobs a sign-off run) and take the top's cores from the
affinity that make was given. The command was::

   taskset -c 3-14 make release

The build was stopped once, in the fourth ECO round's detailed route, when the session that ran it ended. It
was resumed with the same command at commit f006905. The commits between 197ae00 and f006905 change the tile
level's testbench (``tests/jmm_tile_tb.sv``, ``designs/jmm_tile.json``, ``signoff/jmm_tile.toml``), the clock
skew check, the flat timing check's loader, ``signoff/pending`` and documents. None of them is an input of a
flow stage. The stamps hash the content of each stage's inputs, so the resumed build began again at the fourth
round's route, and the views, the sign-off runs and the own checks ran at f006905. The tile's bench that the
sign-off runs used is therefore f006905's.

The clone has no copy of the specification's locked limits beside it, so ``lock`` is not applicable in its
sign-off runs. ``signoff lock`` in the project's own checkout at f006905 gives ``LOCK PASS`` (0 of 2 locked files
missing or changed); the clone's ``signoff/*.limits.toml`` are the same files.

Stages
------

.. list-table:: Wall time of each stage, and how it compares with release 1.1
   :header-rows: 1
   :widths: 28 18 54

   * - stage
     - wall time
     - against release 1.1
   * - tile, synthesis to views
     - 28 min
     - every database from the floorplan to ``6_final.odb``, the final netlist and the three Liberty views
       and LEF are the same bytes as tile run 7's
   * - top, synthesis to the tree
     - 16 min
     - the netlist is the same but for source paths; every figure of the stages' metrics is the same
   * - top, global routing with the balance
     - 76 min
     - the same metrics; after the balance ``TILE CLOCK slow: top registers 736.4 to 781.5 ps (45.1)``,
       ``worst slack max -28.20``, ``worst slack min 7.67``
   * - top, detailed routing and the final report
     - 41 min
     - the same metrics as top run 22's routed base (final report setup -31.6 ps, hold -16.2 ps)
   * - ECO round 1
     - 58 min
     - every ``ECO`` line of the edit step and the route log are the same; final report setup -41.2 ps,
       hold -10.2 ps, as in release 1.1's first round
   * - ECO round 2
     - 49 min
     - every ``ECO`` line of the edit step is the same, and every figure of the final report (setup -44.0 ps,
       hold -14.1 ps)
   * - ECO round 3
     - 46 min
     - every ``ECO`` line of the edit step is the same, and every figure of the final report (setup -7.6 ps on
       TNS -12.2 ps, hold +2.0 ps)
   * - ECO round 4 (the final layout)
     - 49 min: edit 9 min at 197ae00; route 34 min and report 6 min at f006905
     - every ``ECO`` line of the edit step is the same; the route log is the same but for one path; all 77
       figures of the final report's metrics are the same (setup and hold TNS 0). A first route, stopped at
       60% with the session, is not counted
   * - views and hand-off
     - 15 min
     - every Liberty, SDC and LEF view, both netlists and the top's clock insertion files are the same bytes
       as release 1.1's; the SPEF files differ only in their date line, and the GDS files only in the dates of
       their library and structure records
   * - ``jmm_tile`` recording run
     - 5 min
     - ``SIGNOFF PASS jmm_tile``, 25 passed
   * - ``jmm_tile`` release run
     - 5 min
     - ``SIGNOFF PASS jmm_tile``, 26 passed, record 16 of 16
   * - ``jmm_top`` recording run
     - 47 min
     - ``SIGNOFF PASS jmm_top``, 28 passed
   * - ``jmm_top`` release run
     - 51 min
     - ``SIGNOFF PASS jmm_top``, 29 passed, record 17 of 17
   * - own checks, beside the sign-off runs
     - 116 min (16:32:42 to 18:29:08)
     - as release 1.1's, figure for figure; clock skew fails as listed

The build ran for 8 hours 9 minutes of wall time: 09:36:50 to 14:53:49 at 197ae00 and 15:36:50 to 18:29:09 at
f006905, not counting the stopped route. ``make release`` ended with status 2, since ``make check-skew`` fails as
listed; every other step passed.

Sign-off
--------

.. list-table:: Verdicts of the release 1.2 build
   :header-rows: 1
   :widths: 14 14 72

   * - level
     - run
     - verdict
   * - ``jmm_tile``
     - recording
     - ``SIGNOFF PASS jmm_tile``: 25 passed; 14 figures written to ``runs/signoff.csv``
   * - ``jmm_tile``
     - release
     - ``SIGNOFF PASS jmm_tile``: 26 passed. Mutants 30 of 30 (bar 85%) and 20 of 20 in control logic (bar
       70%), one set aside by the command's rule; coverage 51 of 51 lines and 10 of 10 branches; gatesim from
       four starting states on each netlist; record 16 of 16
   * - ``jmm_top``
     - recording
     - ``SIGNOFF PASS jmm_top``: 28 passed, ``levels`` on the tile's release run; 15 figures written
   * - ``jmm_top``
     - release
     - ``SIGNOFF PASS jmm_top``: 29 passed. Mutants 27 of 30 and 18 of 20 in control logic; coverage 516 of
       516 and 160 of 160; setup +5.878 ps at SS (``u_operand_buffer.u_opbank0.u_macro/rd_out[19]`` to
       ``u_operand_bcast.g_tile[0].data_q[19]``), hold +9.842 ps; ``levels`` PASS on the tile's release
       run; record 17 of 17

The runs' folders were ``build/signoff/jmm_tile``, ``build/signoff/release.jmm_tile``, ``build/signoff/jmm_top``
and ``build/signoff/release.jmm_top`` of the clone.

Own checks
----------

.. list-table:: Own checks of the release 1.2 build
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
     - 8 chains, 44,976 flops, 25 lockup latches, every bit shifted through unchanged; test mode assertion
       5,774 cycles, shift window assertion 5,794 cycles; 84 minutes on one core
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
     - 0.86% SLVT of 349,190 cells (tile 0.41%, top 3.65%)
   * - ``make check-skew``
     - FAIL (listed)
     - SS: top's flip-flops 75.1 ps (target 25 ps), both levels 75.1 ps (target 40 ps), each tile copy
       16.8 ps; TT 70.8, 70.8, 14.8 ps; FF 69.6, 71.7, 14.0 ps; lockup latches 749.8 to 873.5 ps at SS
   * - ``make check-flat-timing``
     - PASS
     - func SS setup +5.9 ps, hold +14.5 ps (across the tile boundary +221.3 and +14.5 ps); func FF setup
       +198.7 ps, hold +7.0 ps (across +12.9 ps); shift SS hold +14.5 ps; shift FF hold +7.0 ps
   * - ``make check-ir-total``
     - PASS
     - 2.41% on VSS (0.373% tile and 2.036% top), 2.32% on VDD (0.368% and 1.954%); limit 3%

Against release 1.1
-------------------

Every layout figure is release 1.1's: the databases and views are the same, and so are setup (+5.878 ps at SS),
hold (+9.842 ps), slew, cell and die area, wire length, the own checks' figures and the clock skew. Three
recorded figures and the drop that follows from them moved, all for one cause, the tile's own testbench:

.. list-table:: Figures that moved
   :header-rows: 1
   :widths: 30 16 16 38

   * - figure
     - release 1.1
     - release 1.2
     - cause
   * - ``jmm_tile`` ``bench_macs_per_cycle``
     - 256
     - 16
     - the tile's run is now its own bench's workload, which counts one tile's multiply-accumulates (8 x 2);
       the top's figure stays at 256
   * - ``jmm_tile`` ``power_mw``
     - 12.122
     - 12.549
     - the figure now comes from the tile's own workload (a row every cycle, a weight reload each segment of
       8 to 40 rows) instead of the tile's activity in the top's workload; the two workloads were not compared
       net by net
   * - ``jmm_top`` ``power_mw``
     - 305.491
     - 312.324
     - each of the sixteen tile copies counts at its own run's power, 16 x 0.427 mW more
   * - IR drop, ``jmm_tile``
     - VDD 0.359%, VSS 0.365%
     - VDD 0.368%, VSS 0.373%
     - the tile's drop is solved at its own run's power
   * - IR drop, ``jmm_top``
     - VDD 1.891%, VSS 1.968%
     - VDD 1.954%, VSS 2.036%
     - the tiles' currents follow their power
   * - mutants at the tile's release bars
     - 12 of 20 control mutants by the top's bench (failed)
     - 20 of 20 by the tile's own bench (passed)
     - the tile's bench checks ``psum_data`` in every cycle and flushes NaN weights with a reset (design
       review DR23)

Release 1.1's figures are from its own runs (``runs/top-22-eco-rounds.rst``); those of release 1.2 from the
four sign-off runs above. The top's recording run wrote ``runs/signoff.csv``, which differs from release 1.1's in
the three rows of the table.

.. figure:: ../doc/jmm_top_routed_1.2.png

   The fourth round's routed layout of the release 1.2 build, drawn by flow/top/image.tcl on the clone's
   ``eco/6_final.odb`` at 2,000 pixels and scaled to 1,000 pixels wide with ImageMagick's ``convert -resize``.
