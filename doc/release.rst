Willamette-JMM release 1.4
==========================

Release 1.4 is tile run 9 and top run 26 with its seven ECO rounds, built by ``make release`` in clean clones and
resumed by the same command as the flow changed; its last steps ran as separate commands. Both levels are signed
off: ``SIGNOFF PASS jmm_tile`` and ``SIGNOFF PASS jmm_top`` in the recording runs, and at the release bars. The
project's own checks pass except clock skew, which misses its targets and stands in ``signoff/pending``.

Release 1.4 carries the register file's fix for an access that a core reset meets, the tile sized at 62% of its
cells and taps after the scan swap (and the smaller die that follows), the tile's clock-gate branch balance, the
correction of each Liberty view against flat timing of its layout, and two ECO rounds at the top that move late
port registers' clocks earlier (``flow/top/eco_port_clock.tcl``). ``runs/tile-09-gate-balance.rst`` and
``runs/top-26-release-1.4-build.rst`` are the build's records.

Build
-----

.. list-table:: Stages of the release 1.4 build
   :header-rows: 1
   :widths: 40 20 40

   * - stage
     - wall time
     - commit
   * - tile run 8, synthesis to placement; tile run 9, the tree to GDS and views (six threads)
     - see the tile runs' records
     - aa3fe4d; ab27162
   * - tile, recording run (3 jobs, in the clone) and release run (from the project's checkout)
     - 1,444 s and 1,435 s
     - 64fa2ae
   * - top, synthesis to the tree (twelve threads)
     - 16 min for the tree stage
     - ab27162
   * - top, global routing with the balance
     - 59 min
     - ab27162
   * - top, detailed routing and the final report
     - 83 min of detailed routing
     - ab27162
   * - ECO rounds 1 to 5
     - see the build's record
     - 7ea880b
   * - ECO round 6: edit and route
     - 6 min; 90 min
     - f1112f7
   * - ECO round 7: edit and route
     - 8 min; 89 min
     - 3d7ea72
   * - views and hand-off (cores 8 to 14)
     - 68 min (22:26 to 23:34)
     - d82b2bb
   * - top recording run (8 jobs, cores 0 to 7)
     - 1 h 44 min (22:25 to 00:09)
     - d82b2bb
   * - own checks (cores 8 to 14, three at a time), then the IR sum
     - 72 min (23:55 to 01:07)
     - d82b2bb
   * - top release run (8 jobs, cores 0 to 7)
     - 1 h 18 min (00:12 to 01:30)
     - a58b973, which commits the recording run's figures

The sixth round's layout, ``eco6``, was signed off first and failed ``clocks`` (a port register 53.65 ps after the
mean at FF); the seventh round was added for it. The commits after 3d7ea72 change only documents and
``runs/signoff.csv``, none of which is an input of a flow stage. A build of the final commit from an empty folder
has not been run. ``lock`` is compared in the top's runs, which ran in the project's checkout on the clone's work
area.

Sign-off
--------

.. list-table:: Verdicts of release 1.4
   :header-rows: 1
   :widths: 14 18 68

   * - level
     - run
     - verdict
   * - ``jmm_tile``
     - recording
     - ``SIGNOFF PASS jmm_tile``: 25 checks passed; 14 figures written to ``runs/signoff.csv``
   * - ``jmm_tile``
     - release
     - ``SIGNOFF PASS jmm_tile``: 27 checks passed, with ``lock``. Mutants 30 of 30 and 20 of 20 in control
       logic, one set aside by the command's rule; coverage 100%; record 16 of 16
   * - ``jmm_top``
     - recording
     - ``SIGNOFF PASS jmm_top``: 29 checks passed, with ``lock`` and ``levels`` on the tile's release run; setup
       +16.5 ps at SS, hold +9.0 ps, port registers within 49.6 ps of the mean, clock slew 54.9 ps at TT, no pin
       over its slew or load limit, power 300.56 mW; 15 figures written to ``runs/signoff.csv``
   * - ``jmm_top``
     - release
     - ``SIGNOFF PASS jmm_top``: 30 checks passed, with ``lock``. Mutants 27 of 30 and 18 of 20 in control
       logic; coverage 100%; ``levels`` on the tile's release run; record 17 of 17

.. list-table:: Own checks of release 1.4
   :header-rows: 1
   :widths: 30 14 56

   * - check
     - verdict
     - figure
   * - ``make check-scan-tile``
     - PASS
     - 4 chains, 2,291 flops
   * - ``make check-scan-top``
     - PASS
     - 8 chains, 44,976 flops, 25 lockup latches; the assertions on test mode (5,774 cycles) and on the shift
       window (5,794 cycles) held
   * - ``make check-xprop``
     - PASS
     - no output unknown after the minimum resets, 3 runs
   * - ``make check-latency``
     - PASS
     - 8 register stages on every path to the 256 ``res_data`` bits
   * - ``make check-scan-paths``
     - PASS
     - five properties on both netlists
   * - ``make check-vt``
     - PASS
     - 0.88% SLVT of 346,335 cells (tile 0.46%, top 3.70%)
   * - ``make check-skew``
     - FAIL (listed)
     - at SS the top's 8,271 flip-flops spread 131.1 ps (target 25 ps) and the 44,927 flip-flops of both
       levels 131.1 ps (target 40 ps); each tile copy 10.8 ps; the 24 lockup latches on ``clk`` open at 434.1
       to 604.6 ps, reported apart
   * - ``make check-flat-timing``
     - PASS
     - func SS setup +12.7 ps, hold +22.4 ps; func FF setup +248.2 ps, hold +6.5 ps; shift SS hold +22.1 ps;
       shift FF hold +6.5 ps; across the tile boundary hold +15.8 ps at FF
   * - ``make check-ir-total``
     - PASS
     - 2.35% (VSS, 0.34% tile and 2.01% top)

Open items
----------

- Clock skew at SS: 131.1 ps over the top's flip-flops and over both levels' (targets 25 ps and 40 ps), in
  ``signoff/pending`` with its cause; release 1.3's 52.1 ps is the best figure.
- Port registers lie within 49.6 ps of the mean at FF against the specification's 50 ps, a margin of 0.4 ps.
- The build spans several commits and ran its last steps by hand; a build of the final commit from the start has
  not been run.

Release 1.3
-----------

Release 1.3 is the build of commit fd61fcd by one ``make release``, with no argument, from a clean checkout into
an empty build folder, begun at 279c90c and resumed by the same command. Both levels are signed off:
``SIGNOFF PASS jmm_tile`` and ``SIGNOFF PASS jmm_top`` in the recording runs, and at the release bars. The project's
own checks pass except clock skew, which misses its targets and stands in ``signoff/pending``.

Release 1.3 replaces the top's clock tree with a designed structure (the specification's Clock tree section)
and patches the routed top in five ECO rounds, the third and fourth of which trim the clock and delay its early
groups on each round's extraction, and the fifth of which repairs timing with no clock edit. The RTL, the
floorplan and the tile (tile run 7) are release 1.2's. ``runs/top-24-release-1.3-build.rst`` is the build's
record, with every figure against release 1.2.

Build
~~~~~

.. list-table:: Stages of the release 1.3 build
   :header-rows: 1
   :widths: 40 20 40

   * - stage
     - wall time
     - commit
   * - tile, synthesis to views (six threads); the same bytes as release 1.2's
     - not recorded
     - 279c90c
   * - top, synthesis to the tree (twelve threads)
     - not recorded
     - 279c90c, the tree at 09f0e98
   * - top, global routing with the balance
     - 1 h 51 min
     - 34dafd9
   * - top, detailed routing and the final report
     - 51 min of detailed routing
     - 34dafd9
   * - ECO rounds 1 and 2: routes
     - 43 and 50 min
     - 6bda04c
   * - ECO rounds 3 and 4: routes
     - 45 and 40 min
     - e8f1954
   * - ECO round 5: route (a first route of it, 40 min, read -55.0 ps and was redone)
     - 44 min
     - fd61fcd
   * - views and hand-off
     - 22 min
     - fd61fcd
   * - sign-off runs (tile record and release, top record and release, ten jobs each)
     - tile 6 and 5 min, top 58 and 56 min, one after another (11:31 to 13:36)
     - fd61fcd
   * - own checks, beside the sign-off runs, then the IR sum
     - 127 min (11:31 to 13:38)
     - fd61fcd

Sign-off
~~~~~~~~

The verdicts and figures are in ``runs/top-24-release-1.3-build.rst``, section Sign-off. Setup is met at every
corner (+7.5 ps at SS on the top, +23.6 ps on the tile), hold in both modes (+12.8 ps and +6.4 ps), and no pin
is over its slew or load limit. The top's power on the workload at TT is 304.99 mW, of which the clock tree and
gates take 21.24 mW (release 1.2: 312.32 and 28.17 mW). The ``lock`` check does not apply in a clone without the
locked limits beside it; ``signoff lock`` in the project's checkout gives ``LOCK PASS``.

Open items
~~~~~~~~~~

- Clock skew at SS: 52.1 ps over the top's flip-flops and over both levels' (targets 25 ps and 40 ps), the third
  well-founded attempt, in ``signoff/pending`` with its cause.
- The build spans nine commits, since the ECO stage was changed while it ran; a build of fd61fcd from the start
  has not been run.

Release 1.2
-----------

Release 1.2 is the build of commit f006905 by one ``make release``, with no argument, from a clean checkout into
an empty build folder. Both levels are signed off: ``SIGNOFF PASS jmm_tile`` and ``SIGNOFF PASS jmm_top`` in the
recording runs and at the release bars. The project's own checks pass except clock skew, which misses its targets
and stands in ``signoff/pending``.

Release 1.2 has release 1.1's layout. It differs in the tile level's testbench, which is now the tile's own
(``tests/jmm_tile_tb.sv``), in the build defaults that let one command repeat the build, and in the clock skew
check, which now reports flip-flops and lockup latches apart. ``runs/release-1.2.rst`` is the build's record.

Build
~~~~~

The build began at 197ae00 with ``taskset -c 3-14 make release`` and ran the tile and the top's stages through
the third ECO round and the fourth round's edit step. It was stopped in the fourth round's detailed route, when
the session that ran it ended, and resumed with the same command at f006905. The commits in between change the
tile level's testbench and its sign-off configuration, the clock skew check, the flat timing check's loader,
``signoff/pending`` and documents, none of which is an input of a flow stage. The stamps hash the content of
each stage's inputs, so the resumed build began again at the fourth round's route. The views, the four sign-off
runs and the own checks ran at f006905.

.. list-table:: Stages of the release 1.2 build
   :header-rows: 1
   :widths: 40 20 40

   * - stage
     - wall time
     - commit
   * - tile, synthesis to views (six threads)
     - 28 min
     - 197ae00
   * - top, synthesis to the tree (twelve threads)
     - 16 min
     - 197ae00
   * - top, global routing with the balance
     - 76 min
     - 197ae00
   * - top, detailed routing and the final report
     - 41 min
     - 197ae00
   * - ECO rounds 1, 2 and 3
     - 58, 49 and 46 min
     - 197ae00
   * - ECO round 4: edit; route and report
     - 9 min; 40 min
     - 197ae00; f006905
   * - views and hand-off
     - 15 min
     - f006905
   * - sign-off runs (tile record and release, top record and release, ten jobs each)
     - 5, 5, 47 and 51 min, one after another, 108 min
     - f006905
   * - own checks, beside the sign-off runs, then the IR sum
     - 116 min
     - f006905

The build ran for 8 hours 9 minutes of wall time (09:36:50 to 14:53:49 and 15:36:50 to 18:29:09), not counting
the stopped route. ``make release`` ended with status 2, since ``make check-skew`` fails; every other step
passed.

Every stage of the top gave release 1.1's figures: the same metrics at each stage, the same ``ECO`` lines in each
round's edit step, and the same 77 figures in the fourth round's final report. The tile's databases and every
Liberty, SDC and LEF view and netlist of both levels are the same bytes as release 1.1's; the GDS and SPEF files
differ only in their dates.

The clone has no copy of the specification's locked limits beside it, so ``lock`` does not apply in its
sign-off runs. ``signoff lock`` in the project's checkout at f006905 gives ``LOCK PASS``.

Sign-off
~~~~~~~~

.. list-table:: Verdicts of release 1.2
   :header-rows: 1
   :widths: 14 18 68

   * - level
     - run
     - verdict
   * - ``jmm_tile``
     - recording
     - ``SIGNOFF PASS jmm_tile``: 25 checks passed; 14 figures written to ``runs/signoff.csv``
   * - ``jmm_tile``
     - release
     - ``SIGNOFF PASS jmm_tile``: 26 checks passed. Mutants 30 of 30 and 20 of 20 in control logic, one set
       aside by the command's rule; coverage 100%; record 16 of 16
   * - ``jmm_top``
     - recording
     - ``SIGNOFF PASS jmm_top``: 28 checks passed, ``levels`` on the tile's release run; setup +5.9 ps at SS,
       hold +9.8 ps, no pin over its slew or load limit, power 312.32 mW
   * - ``jmm_top``
     - release
     - ``SIGNOFF PASS jmm_top``: 29 checks passed. Mutants 27 of 30 and 18 of 20 in control logic; coverage
       100%; ``levels`` on the tile's release run; record 17 of 17

.. list-table:: Own checks of release 1.2
   :header-rows: 1
   :widths: 30 14 56

   * - check
     - verdict
     - figure
   * - ``make check-scan-tile``
     - PASS
     - 4 chains, 2,291 flops
   * - ``make check-scan-top``
     - PASS
     - 8 chains, 44,976 flops, 25 lockup latches, every bit shifted through unchanged; the assertions on
       test mode (5,774 cycles) and on the shift window (5,794 cycles) held; 84 minutes on one core
   * - ``make check-xprop``
     - PASS
     - no output unknown after the minimum resets, 3 runs
   * - ``make check-latency``
     - PASS
     - 8 register stages on every path to the 256 ``res_data`` bits
   * - ``make check-scan-paths``
     - PASS
     - five properties on both netlists
   * - ``make check-vt``
     - PASS
     - 0.86% SLVT of 349,190 cells
   * - ``make check-skew``
     - FAIL (listed)
     - at SS the top's 8,271 flip-flops spread 75.1 ps (target 25 ps) and the 44,927 flip-flops of both
       levels 75.1 ps (target 40 ps); each tile copy 16.8 ps; the 24 lockup latches on ``clk`` open at 749.8
       to 873.5 ps, reported apart
   * - ``make check-flat-timing``
     - PASS
     - func SS setup +5.9 ps, hold +14.5 ps; func FF setup +198.7 ps, hold +7.0 ps; shift SS hold +14.5 ps;
       shift FF hold +7.0 ps
   * - ``make check-ir-total``
     - PASS
     - 2.41% (VSS, 0.37% tile and 2.04% top)

Figures
~~~~~~~

.. list-table:: Figures of release 1.2, and release 1.1's where they differ
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - ``jmm_tile``
     - ``jmm_top``
   * - setup at SS, functional mode
     - +23.6 ps
     - +5.9 ps; +127.6 ps at TT, +198.7 ps at FF
   * - hold, worst of modes and corners
     - +6.4 ps
     - +9.8 ps
   * - slew and load over their limits
     - none
     - none
   * - power at the workload, TT
     - 12.55 mW from the tile's own workload (release 1.1: 12.12 mW from the top's)
     - 312.3 mW with the tiles and SRAMs (release 1.1: 305.5 mW)
   * - bench figure ``bench_macs_per_cycle``
     - 16, one tile's share (release 1.1: 256, the top's bench)
     - 256
   * - die area
     - 4,057.7 um2
     - 103,387 um2 (384.568 x 268.840 um)
   * - cell area
     - 2,525.3 um2
     - 7,793.8 um2 (the sign-off figure cell_area_um2)
   * - routed wire
     - 63,716 um
     - 870,505 um
   * - static IR drop, worst rail
     - 0.37% (release 1.1: 0.36%)
     - 2.04% (release 1.1: 1.97%); 2.41% with the tile (release 1.1: 2.33%)

Every figure that moved follows from the tile's own testbench. Its workload drives a row every cycle with a
weight reload each segment of 8 to 40 rows, and gives the tile 12.55 mW; the top counts each of its sixteen tile
copies at that figure, 6.83 mW more in all, and the drop at both levels follows the higher currents. The tile's
bench counts one tile's 16 multiply-accumulates a cycle. Nothing in the layout moved.

Hand-off
~~~~~~~~

``make views`` writes the hand-off from the committed files into ``build/handoff``, and ``make handoff`` writes it
from work areas that are already built. No view is committed. The integration notes describe each view and what
the chip must provide (bump map, clock insertion, budgets, resets, scan).

.. list-table:: Hand-off of release 1.2
   :header-rows: 1
   :widths: 18 46 36

   * - view
     - ``jmm_top``
     - ``jmm_tile``
   * - layout
     - ``jmm_top.gds``, with the tile's layout merged in
     - ``jmm_tile.gds``
   * - abstract
     - ``jmm_top.lef``, 933 signal pins on the edges and layers of the specification, M1 to M7 obstructed
     - ``jmm_tile.lef``, M1 to M5 obstructed
   * - netlist
     - ``jmm_top.v``, the tile and the SRAMs as macros
     - ``jmm_tile.v``
   * - parasitics
     - ``jmm_top.SS.spef``, ``jmm_top.TT.spef``, ``jmm_top.FF.spef``
     - the same for the tile
   * - timing views
     - ``jmm_top.func.SS.lib``, ``jmm_top.func.FF.lib``, ``jmm_top.shift.SS.lib``, ``jmm_top.shift.FF.lib``
     - the same for the tile
   * - constraints
     - ``jmm_top.func.SS.sdc`` and so on, one per mode and corner, budgets resolved on the final layout
     - the same for the tile
   * - clock insertion
     - ``jmm_top.clock.SS.txt``, ``jmm_top.clock.TT.txt``, ``jmm_top.clock.FF.txt``
     -

Open items
~~~~~~~~~~

.. list-table:: Open items of release 1.2
   :header-rows: 1
   :widths: 22 38 40

   * - item
     - figure
     - cause
   * - top clock skew
     - at SS the top's flip-flops spread 75.1 ps and both levels' 75.1 ps on the routed layout (70.8 and
       70.8 ps at TT, 69.6 and 71.7 ps at FF); each tile copy 16.8 ps; target 25 ps inside a level, 40 ps
       across
     - The flip-flops spread 45.1 ps on top run 22's global routes and 74.3 ps on its routed base before the
       ECO rounds, so detailed routing undoes the balance made on the global routes; no designed trunk is built
       (design review DR24). Sign-off's port-register skew and clock slew pass. The top's clock structure is
       the next piece of work.

Release 1.1
-----------

Release 1.1 (7aedb69) had release 1.2's layout, built in one work area on release 1.0's databases, with
``make -t`` between two ECO rounds and the thread counts given on the command line. The top gave ``SIGNOFF PASS
jmm_top`` in its recording run (29 checks, with ``lock``) and failed ``levels`` alone at the release bars, on the
tile's release verdict. The tile passed its recording run and failed mutants at the release bars, since the
top's testbench, then the tile level's bench, caught 12 of the tile's 20 control mutants against a bar of 14
(design review DR23). ``runs/top-22-eco-rounds.rst`` holds its record.

Release 1.0
-----------

Release 1.0 (3195d86) was built from a clean checkout by the steps of ``make release`` (tile run 7, top run 22).
Its top missed setup at SS by 638.2 ps on 186 endpoints and had 34 pins over the slew limit, since its ECO stage
moved ``u_wt_skid.m_tdata[257]`` to its loads and kept the net's old parasitics (design review DR29), and
``make check-flat-timing`` found hold -7.8 ps at SS across the tile boundary. Its tile verdicts were those of
release 1.1. ``runs/top-22-release.rst`` holds its record.
