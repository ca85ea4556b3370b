Release 1.2 build from a clean checkout
=======================================

Release 1.2 is built by one ``make release`` from a clean checkout, with no argument, in an empty build folder.
The build started at commit 197ae00, whose defaults repeat the thread counts of release 1.1 (the tile on six
threads, the top's flow and ECO rounds on twelve, ten jobs a sign-off run) and take the top's cores from the
affinity that make was given. The command was::

   taskset -c 3-14 make release

The build was stopped in the fourth ECO round's edit step, after the third round had ended. The later commits
change the tile level's testbench, the clock skew check and documents, none of which is an
input of a flow stage, so the stages built at 197ae00 stand for them. The stamps hash the content of each
stage's inputs, and the build resumes from them at the last commit.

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
   * - ECO round 4, views, sign-off and own checks
     - not yet run
     - the build was stopped in the round's edit step and resumes there

Expected changes
----------------

Two figures will move against release 1.1 for causes outside the layout:

- The tile's bench is now its own testbench, so the tile's power is 12.55 mW from its own workload (12.12 mW
  from the top's) and its ``bench_macs_per_cycle`` is 16, a tile's share, not 256.
- The top counts each tile copy at its own run's power. A power and IR run of the top on release 1.1's layout
  with the tile's new run gave 312.32 mW against 305.49 mW, and 2.04% of IR drop
  (``signoff run signoff/jmm_top.toml --only power,ir``, three cores).

The tile's release verdict is expected to pass, since the tile's own testbench gave ``SIGNOFF PASS jmm_tile``
at the release bars on release 1.1's tile (design review DR23). The own clock skew check fails, as it did on
release 1.1's layout (``runs/top-22-clock-skew.rst``).
