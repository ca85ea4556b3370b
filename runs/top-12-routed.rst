Top runs 12 and 13: the balanced tree, the first routed top
===========================================================

Run 12 restarted at the clock tree from the placement of top run 9 and reached GDS. Run 13 restarted at global
routing from run 12's tree and stopped there. Both ran in the project's build folder; the full run from a clean
checkout is recorded in ``top-14-clean-signoff.rst``.

Clock tree
----------

Top run 10 had balanced to 676 ps at SS, the arrival of the scan lockup latches, which sat about 90 ps after the
latest flip-flop leaf. The balance now leaves the lockup latches out of its target, splits the early registers of
a net with late ones onto a buffer of their own, uses BUFx24 steps of about 18 ps, and legalizes every round's
buffers before it times the tree again. The builder's own ``-balance_levels`` is obsolete here and was dropped.
Placement estimates, clock wires on M5:

.. list-table::
   :header-rows: 1

   * - after the clock tree, SS
     - top run 10
     - top run 12
   * - target of the balance (ps)
     - 676.0
     - 589.3
   * - top flip-flops (ps)
     - 550.1 to 728.5 (178.5)
     - 583.3 to 613.8 (30.5)
   * - tile registers (ps)
     - 659.2 to 682.1
     - 585.4 to 611.0
   * - tile mean minus top mean (ps)
     - -4.3
     - 0.7
   * - delay buffers
     - 384 BUFx4
     - 329 BUFx24

At FF the top flip-flops spread 362.2 to 405.4 ps (43.1). Hold repair after the tree inserted 3,184 cells; setup
stood at -38.1 ps at the clock-gate enables of the stream skid buffers.

Global route and detailed route
-------------------------------

Global routing ended with no overflow (952,245 um; M3 the fullest layer at 37.4%). Repair after it inserted
2,262 more hold cells and left setup at -88.7 ps, at the enable of ``u_wt_skid.u_main_gate``. The first
attempt stopped with DPL-0036 on three wire buffers that repair had left over the tiles; the legalizer's wider
reach now holds after global routing too. Detailed routing ended with no violation after 1 h 28 min on 6
threads, 22.7 GB at peak.

With global-route parasitics the tree is not the tree that was balanced:

::

   TILE CLOCK slow: top registers 595.1 to 820.4 ps (225.3) mean 645.3, tile registers 618.8 to 840.9 ps (222.0)

The latest sink, ``u_wt_skid.m_tdata[127]``, gains its delay on one leaf net of 18 pins and 29 um half
perimeter: 64.8 ps from its buffer with placement estimates, 208.1 ps on its global route. The spine's clock
nets are routed on M4 to M7 through the crowded spine and some detour far from their estimated length.

Sign-off checks on run 12
-------------------------

``signoff run signoff/jmm_top.toml`` with the timing, layout, logic and power groups (not drc, lvs, gatesim,
equiv, rtl or the function checks), on the final database of run 12. Passed: placement, grid, routing, power,
corners, parasitics, sdc, constrained, exceptions, and after the configuration gained the bridge crossings and
allowed structure, crossings and structure. Missed:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - where
   * - setup, func, SS
     - -206.3 ps, 67 endpoints
     - ``scan_in[6]`` to a bridge flop's scan input
   * - hold, func, FF
     - -63.2 ps, 154 endpoints
     - ``wt_tdata[144]`` to ``u_wt_skid.skid_data_q[144]``
   * - hold, shift, SS
     - -581.4 ps, 91 endpoints
     - ``scan_in[6]`` to a bridge flop's scan input
   * - port skew, SS
     - 114.6 ps (at most 50), 278 of 1,391 port registers
     - ``u_wt_skid.skid_data_q[174]`` at 730.7 ps, mean 616.2 ps
   * - clock slew, TT
     - 144.4 ps (at most 60), 63 pins
     - ``u_weight_dist.g_tile[12].data_q[14]``
   * - slew, SS
     - 421 ps (at most 320), 155 pins
     - input buffers of the ports
   * - IR drop
     - VDD 7.97%, VSS 7.58% (at most 2.5%)
     - at the descriptor register file, ``u_desc_queue.u_descq.u_macro``
   * - macros
     - tile LEF obstructions differ
     - the views in the build folder mixed a LEF of tile run 4 with tile run 5's layout

Power on the sustained workload: 296.9 mW. The worst setup and shift-hold paths enter the APB bridge's flops,
which the flow SDC leaves out of its repair (a false path from ``scan_in`` and ``scan_en`` to ``pclk``) and
which it times on ``pclk`` only, since ``test_mode`` stays under case analysis; in shift mode those flops run on
``clk``. The flow SDC needs both removed, so that one flow SDC with ``test_mode`` and ``scan_en`` free covers
shift as well.

Run 13: balance on global routes
--------------------------------

Run 13 ran the same balance after global routing, on global-route parasitics, with each round routed
incrementally. Its target was the latest leaf, 840.9 ps at SS, 200 ps above the bulk of the tree, and it stopped
in its second round on a script error (``invalid command name "NULL"``) after 52 minutes. The approach raises the
whole tree to its worst detour; the detour itself is the cause to remove. The hook was not kept.
