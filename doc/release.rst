Willamette-JMM release 1.1
==========================

Release 1.1 of Willamette-JMM is commit 7aedb69. It replaces release 1.0 (3195d86), whose top missed setup
by 638.2 ps. Both levels come from the same databases as release 1.0's build, tile run 7 and top run 22's routed
base, and the top then through the ECO stage's four rounds. Each level was judged by the sign-off command twice,
once recording ``runs/signoff.csv`` and once at the release bars. The hand-off views and the project's own checks
come from the same databases.

``jmm_top`` gives ``SIGNOFF PASS jmm_top`` in its recording run: setup, hold and slew are met at every corner. At the release
bars both levels fail, the tile at its control mutants and the top at ``levels``, which reads the tile's release
verdict. The design is not signed off at the release bars.

Release 1.1 is not signed off as the requirements define it. It was not built by one ``make release`` from a
clean checkout, and its tile failed mutants at the release bars. Release 1.2 is being built that way, with the
tile level's own testbench; ``runs/release-1.2.rst`` records the build and compares each stage with release 1.1.

Build
-----

The release was built in one work area, whose build folder already held tile run 7 and top run 22 with release
1.0's first two ECO rounds (3ebbfc0). The flow stamps its stages by the content of their inputs, so the later
commits rebuilt only the rounds whose script changed.

.. list-table:: Steps of the release build
   :header-rows: 1
   :widths: 14 46 40

   * - commit
     - what ran
     - note
   * - 3ebbfc0
     - ECO rounds 1 and 2 on top run 22's routed base (variants ``eco1``, ``eco2``), 55 minutes each
     - built after release 1.0; the second round's variant was renamed from ``eco`` to ``eco2`` when later
       rounds were added
   * - 14fc87a
     - ECO round 3 (``eco3``), edit 13 minutes, route 33 minutes, report 6 minutes at twelve threads
     - five earlier starts of the round were stopped, two by errors and three by hand, as
       ``runs/top-22-eco-rounds.rst`` says
   * - 6fd4f51
     - ECO round 4 (``eco``, the final layout), route 34 minutes; the hand-off views
     - the third round's targets were marked current with ``make -t top-eco3``, since 6fd4f51 changed only a
       bar of the script's own check, which the third round had passed
   * - 37a0b9c
     - the tile's recording and release runs
     - the tile's inputs are the same at every commit of this table
   * - 7aedb69
     - the top's recording run, then its release run, and the project's own checks
     -

The command lines were these::

   make top-eco TOP_THREADS=12 TOP_CPUS=2-13
   make -j 4 views THREADS=12 TOP_THREADS=12 TOP_CPUS=2-13
   signoff run signoff/jmm_tile.toml -j 3 --record
   signoff run signoff/jmm_tile.toml -j 3 --release --out build/signoff/release.jmm_tile
   signoff run signoff/jmm_top.toml -j 10 --record
   signoff run signoff/jmm_top.toml -j 10 --release --out build/signoff/release.jmm_top
   make -k check-xprop check-latency check-scan-paths check-scan-tile check-scan-top
   make -k check-vt check-skew check-flat-timing check-ir-total PHYS_THREADS=2

``make release`` runs the same steps in one call, in the order tile record, top record, tile release, top
release. Here the tile's release ran first; its report was moved aside while the top's recording run read the
tile's verdict, and put back before the top's release run.

Sign-off
--------

.. list-table:: Verdicts of release 1.1
   :header-rows: 1
   :widths: 14 18 68

   * - level
     - run
     - verdict
   * - ``jmm_tile``
     - recording
     - ``SIGNOFF PASS jmm_tile``: 26 checks passed
   * - ``jmm_tile``
     - release
     - ``SIGNOFF FAIL jmm_tile``: mutants, 12 of the 20 control mutants caught by the top's testbench (at
       least 14), none of the others proved equivalent by the command; the other 26 checks pass
   * - ``jmm_top``
     - recording
     - ``SIGNOFF PASS jmm_top``: 29 checks passed, ``levels`` among them (on the tile's recording run),
       setup +5.9 ps at SS, hold +9.8 ps, no pin over its slew or load limit, power 305.49 mW
   * - ``jmm_top``
     - release
     - ``SIGNOFF FAIL jmm_top``: ``levels`` alone, which reads the tile's release verdict; the other 29
       checks pass, mutants at the release bars among them, and every recorded figure matched (record, 17 of
       17)

.. list-table:: Own checks of release 1.1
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
       test mode (5,774 cycles) and on the shift window (5,794 cycles) held; about 104 minutes on one core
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
   * - ``make check-ir-total``
     - PASS
     - 2.33% (VSS, 0.37% tile and 1.97% top)
   * - ``make check-skew``
     - FAIL
     - tile 16.8 ps; top 159.7 ps at SS with the chain-head lockup latches
   * - ``make check-flat-timing``
     - PASS
     - func SS setup +5.9 ps, hold +14.5 ps; func FF setup +198.7 ps, hold +7.0 ps; shift SS hold +14.5 ps;
       shift FF hold +7.0 ps

Figures
-------

.. list-table:: Figures of release 1.1
   :header-rows: 1
   :widths: 40 30 30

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
     - 12.12 mW
     - 305.5 mW with the tiles and SRAMs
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
     - 0.37%
     - 1.97%; 2.33% with the tile
   * - throughput
     - 256 MACs per cycle
     - 256 MACs per cycle

Hand-off
--------

``make views`` writes the hand-off from the committed files into ``build/handoff``, and ``make handoff`` writes it
from work areas that are already built. No view is committed. The integration notes describe each view and what
the chip must provide (bump map, clock insertion, budgets, resets, scan).

.. list-table:: Hand-off of release 1.1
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
----------

.. list-table:: Open items of release 1.1
   :header-rows: 1
   :widths: 22 38 40

   * - item
     - figure
     - cause
   * - top clock skew
     - 159.7 ps at SS with the lockup latches (713.8 to 873.5 ps), 45.1 ps among the flip-flops on global
       routes (top run 22); target 25 ps inside a level, 40 ps across
     - The chain-head lockup latches take their clock from the scan ports' branch, and the balance on global
       routes does not bring its latest sinks back. No designed trunk is built (design review DR24). Sign-off's
       port-register skew and clock slew pass.
   * - tile mutants at the release
     - 12 of 20 control mutants by the top's testbench, at least 14
     - The survivors clock the tile's array or skew registers more often, or keep a weight buffer's clock shut
       in reset, which changes ``psum_data`` only in cycles that the top never reads. A bench may not reach
       inside the design, so the top's testbench cannot see them (design review DR23). The top's release run
       fails ``levels`` on this verdict.

Release 1.0
-----------

Release 1.0 (3195d86) was built from a clean checkout by the steps of ``make release`` (tile run 7, top run 22).
Its top missed setup at SS by 638.2 ps on 186 endpoints and had 34 pins over the slew limit, since its ECO stage
moved ``u_wt_skid.m_tdata[257]`` to its loads and kept the net's old parasitics (design review DR29), and
``make check-flat-timing`` found hold -7.8 ps at SS across the tile boundary. Its tile verdicts were those of
release 1.1. ``runs/top-22-release.rst`` holds its record.
