Clock skew of release 1.1's routed top, by sink class
=====================================================

``make check-skew`` used to judge the top's registers and lockup latches together, and gave 159.7 ps at SS on
release 1.1's layout. The only figure for the flip-flops alone came from top run 22's global routes (45.1 ps).
The check now tells flip-flops from latches by the arcs of their Liberty cells, fails on a clock sink of any
other kind, and reports the top's flip-flops, each tile copy, the flip-flops of both levels, and each lockup
latch against the flip-flops on either side of it. Only the SS figures are judged, as the specification's
Clock tree section sets out.

We ran it on release 1.1's final layout (tile run 7, top run 22 with the four ECO rounds), with the check of
commit 374ab07, one core, sign-off's extraction at each corner.

.. list-table:: Clock skew by sink class (ps)
   :header-rows: 1

   * - corner
     - top flip-flops (8,271)
     - each tile copy
     - both levels (44,927 flip-flops)
     - 24 lockup latches on ``clk``
     - session
   * - SS
     - 75.1 (713.8 to 788.9), target 25
     - 16.8, target 25
     - 75.1 (713.8 to 788.9), target 40
     - 749.8 to 873.5
     - 218 s
   * - TT
     - 70.8
     - 14.8
     - 70.8
     - 554.3 to 635.2
     - 219 s
   * - FF
     - 69.6
     - 14.0
     - 71.7
     - 450.4 to 512.7
     - 225 s

::

   TOP flip_flops 8271 arrival_ps 713.8..788.9 skew_ps 75.1 middle_98_percent_ps 721.7..771.3
       earliest u_operand_buffer.bank_address_1_q[2]$_DFF_P_/CLK latest u_wt_skid.skid_data_q[146]$_DFF_P_/CLK
   CHECK clock_skew jmm_top slow FAIL top_skew_ps 75.1 tile_skew_ps 16.8 cross_skew_ps 75.1
       latch_arrival_ps 749.8..873.5 latch_after_flip_flop_ps -12.1..131.4 top_arrival_ps 713.8..788.9
       tile_pin_ps 554.0..596.2 tile_insertion_ps 175.6..194.2

The miss is in the flip-flops themselves, not only in the latches. The middle 98% of the top's flip-flops
still spans 49.6 ps, and the tiles' pins arrive over 42.2 ps (554.0 ps at tile 1 to 596.2 ps at tile 13), so
the tile copies' flip-flops span 729.8 to 788.8 ps. On the global routes the balance had brought the flip-flops
to 45.1 ps. Detailed routing widened that, not the ECO rounds: the same check on top run 22's routed base,
before any ECO round, gives 74.3 ps among the top's flip-flops and 79.3 ps over both levels at SS, with the
tiles' pins over 46.2 ps (560.6 to 606.8 ps). The balance works on the global routes' parasitics, and the
routed clock nets come out different enough to undo it (design review DR24).

::

   CHECK clock_skew jmm_top slow FAIL top_skew_ps 74.3 tile_skew_ps 16.8 cross_skew_ps 79.3
       latch_arrival_ps 747.7..846.0 top_arrival_ps 720.0..794.3 tile_pin_ps 560.6..606.8 The latest ``clk`` sink is
``scan_lockup3_tile_top`` at 873.5 ps, the latch between tile 7's last chain and the top's segment 3, not a
chain-head latch as the earlier record said. The 25th latch, after tile 13, captures into the bridge, which is
on ``pclk`` in the functional mode, and is classified but not measured.

Not checked: the branch of the check that fails on a sink that is neither a flip-flop nor a latch never fired,
since OpenSTA gives every kit register one of the two kinds of arc; a damaged Liberty failed earlier, with "clk
reaches no register". ``make fault-skew`` still fails as it must, on a database without a clock tree.
