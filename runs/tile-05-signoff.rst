Tile run 5: clock skew and the tile's sign-off
==============================================

The routed tile of run 4 read 30.6 ps of register clock skew at SS against the 25 ps target. The
tree builder's own lines show where it came from:

::

   Clock net "clk_regs" for registers has 6 sinks
   [INFO CTS-0033] Balancing latency for clock clk
   EARLIEST g_row[0].u_pe1/aligned_nan_q$_DFF_P_/CLK 191.9 LATEST active_count_q[2]$_SDFFE_PP0P_/CLK 222.5

The six registers outside the clock gates (``act_valid_q``, ``wt_valid_q``, ``active_count_q``) sit
behind a chain of delay buffers that the builder adds to match the gated branches, and the chain
overshoots by about one buffer (20 ps at SS). The gated branches themselves lie within about 17 ps of each
other. ``CTS_ARGS`` with ``-balance_levels`` built the same tree, and a tighter sink clustering made it worse
(28.1 ps), so the fix is a step after the tree (``flow/tile/cts_balance.tcl``) that compares the mean
arrival of the free registers with that of the gated ones and bypasses chain buffers until the free ones
are no longer late.

Run 5 also joins placement's repair buffers to the supplies right after detailed placement, so the placed
database passes ``make tile-check`` with every supply pin on a net.

.. list-table::
   :header-rows: 1

   * - figure
     - run 4
     - run 5
   * - register clock skew at SS (ps)
     - 30.6
     - 16.8
   * - insertion at SS (ps)
     - 191.9 to 222.5
     - 190.7 to 207.5
   * - setup WNS at SS (ps)
     - +17.0
     - +23.6
   * - hold WNS at FF (ps)
     - +6.75
     - +6.42
   * - placed cells
     - 18,798
     - 18,796

The full sign-off run on this tile ends ``SIGNOFF PASS jmm_tile: 26 passed``, with 12.12 mW on the
sustained workload, 0.36% static IR drop, 0 router violations, control mutants 15 of 20 and coverage 100%.
Its figures are in ``runs/signoff.csv``.
