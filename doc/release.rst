Willamette-JMM release 1.0
==========================

Release 1.0 of Willamette-JMM is commit 3195d86. The design is not signed off: ``jmm_tile`` passes the sign-off
run and misses one release bar, and ``jmm_top`` is open on setup and slew. Both levels were built from a clean
checkout into one empty build folder (tile run 7, top run 22), the top through its ECO stage, and each level was
then judged by the sign-off command twice, once recording ``runs/signoff.csv`` and once at the release bars. The
hand-off views and the project's own checks come from the same databases.

Build
-----

The build started at 908ad57 and was restarted three times in the same folder as the checkout moved on. The flow
stamps its stages by the content of their inputs, so each restart kept what an earlier one had built from equal
inputs.

.. list-table:: Steps of the release build
   :header-rows: 1
   :widths: 14 46 40

   * - commit
     - what ran
     - why it stopped
   * - 908ad57
     - the tile from synthesis to its views, 35 minutes
     - stopped at the top's placement for 800d039, whose SDC order changes the top's inputs
   * - cd10b3a
     - the top from synthesis through the ECO stage to GDS, 3 hours 45 minutes at twelve threads
     - the hand-off's Liberty check stopped at the 24 lockup latches that the functional SDC excepts
   * - 1771b64, 63c4232
     - the hand-off views, four at a time
     - the sign-off command refuses ``--release`` with ``--record``
   * - 3195d86
     - the sign-off runs of ``make release`` and the own checks; the changes since 1771b64 touch only the
       Makefile and the top's bench
     - finished

The command lines were these, with ``TOP_THREADS=12 TOP_CPUS=2-13`` for the top's flow::

   make -j 4 views THREADS=12 TOP_THREADS=12 TOP_CPUS=2-13
   signoff run signoff/jmm_tile.toml -j 8 --record
   signoff run signoff/jmm_top.toml -j 8 --record
   signoff run signoff/jmm_tile.toml -j 3 --release --out build/signoff/release.jmm_tile
   signoff run signoff/jmm_top.toml -j 8 --release --out build/signoff/release.jmm_top
   make -k -j 3 check-xprop check-latency check-scan-paths check-physical
   make check-scan-tile check-scan-top

``make release`` runs the same steps in one call.

Sign-off
--------

.. list-table:: Verdicts of release 1.0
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
       least 14); the other 26 checks pass
   * - ``jmm_top``
     - recording
     - ``SIGNOFF FAIL jmm_top``: 27 checks passed, levels among them; open on slack and electrical; record failed
       only on the pending row that asked for this record
   * - ``jmm_top``
     - release
     - ``SIGNOFF FAIL jmm_top``: 26 checks passed; slack and electrical fail as open items do at a release,
       levels fails on the tile's release verdict, and record on the pending row that 3195d86 still had for
       the record (removed in dedff29); every recorded figure matched

.. list-table:: Own checks of release 1.0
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
       test mode (5,774 cycles) and on the shift window (5,794 cycles) held. The first run was cut off after
       74 minutes with the first checks run; the second took about 80 minutes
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
     - 0.84% SLVT of 349,026 cells
   * - ``make check-ir-total``
     - PASS
     - 2.33% (VSS, 0.37% tile and 1.97% top)
   * - ``make check-skew``
     - FAIL
     - tile 16.8 ps; top 164.5 ps at SS with the chain-head lockup latches
   * - ``make check-flat-timing``
     - FAIL
     - func SS setup -638.2 ps, hold -7.8 ps; func FF setup -108.2 ps; shift SS hold -7.8 ps; shift FF passes

Figures
-------

.. list-table:: Figures of release 1.0
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``jmm_tile``
     - ``jmm_top``
   * - setup at SS, functional mode
     - +23.6 ps
     - -638.2 ps, 186 endpoints, 30.87 ns in all
   * - hold, worst of modes and corners
     - +6.4 ps
     - +2.9 ps
   * - power at the workload, TT
     - 12.12 mW
     - 305.9 mW with the tiles and SRAMs
   * - die area
     - 4,057.7 um2
     - 103,387 um2 (384.568 x 268.840 um)
   * - cell area
     - 2,525.3 um2
     - 7,792.2 um2 (the sign-off figure cell_area_um2)
   * - routed wire
     - 63,716 um
     - 910,910 um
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

.. list-table:: Hand-off of release 1.0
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

.. list-table:: Open items of release 1.0
   :header-rows: 1
   :widths: 22 38 40

   * - item
     - figure
     - cause
   * - top setup
     - -638.2 ps at SS, 186 endpoints; -108.2 ps at FF
     - The ECO stage moved ``u_wt_skid.m_tdata[257]`` 162.7 um to its loads' centre and kept the net's old
       parasitics, so it estimated -8.4 ps. The move is withdrawn after the release. Routed without it, the stage still misses -316.1 ps at
       ``u_op_skid.m_tdata[81]`` in a probe with the flow's parasitics, since its placement estimates miss the
       detours of new nets over the tiles (design review DR31). The ECO stage of 3ebbfc0, in two rounds on
       this release's routed base, reaches -42.3 ps at SS in sign-off (``runs/top-22-eco-rounds.rst``), and
       ``runs/signoff.csv`` now holds that run's figures for the top.
   * - top data slew and load
     - 34 pins over 320 ps at SS, worst 711.0 ps; 2 hold buffers over 23.04 fF
     - the same register's long wire and the skid gate enables behind it
   * - top clock skew
     - 164.5 ps at SS with the lockup latches, 45.1 ps among the flip-flops on global routes
     - The chain-head lockup latches take their clock from the scan ports' branch, and the balance on global
       routes does not bring its latest sinks back. No designed trunk is built (design review DR24).
   * - flat hold
     - -7.8 ps at SS across the tile boundary
     - not analysed in this release
   * - tile mutants at the release
     - 12 of 20 control mutants by the top's testbench, at least 14
     - The survivors clock the tile's array or skew registers more often, or keep a weight buffer's clock shut
       in reset, which changes ``psum_data`` only in cycles that the top never reads. A bench may not reach
       inside the design, so the top's testbench cannot see them (design review DR23).
