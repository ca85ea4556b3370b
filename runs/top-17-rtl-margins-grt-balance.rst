Top run 17: the RTL after the freeze, repair margins and the clock balance on global routes
==========================================================================================

Commit cdaeb26, from synthesis, in a second clone with the tile of tile run 6 adopted (``make tile-adopt``).
Against top run 16 it adds the RTL of fd1e693 (merged registers kept apart), ``SLEW_MARGIN`` and ``CAP_MARGIN`` of
20 and ``grt_clock.tcl`` after global routing.

The tree after CTS spread 558.0 to 591.1 ps at SS on placement estimates; the bridge's registers at 564.9 ps
in test mode against 571.1 ps. On global routes it spread 565.5 to 712.0 ps before the balance and 703.7 to
849.3 ps after it: the balance raised the tree by about 110 ps and did not narrow it, since the late leaves moved
again with each round's incremental routes. Detailed routing: 0 violations.

::

   figures: bench_macs_per_cycle=256 bench_cycles=2448 synth_cells=28477 die_area_um2=1.0339e+05
     core_area_um2=1.0068e+05 cell_area_um2=7506 wire_length_um=8.4205e+05 period_ns=1
     setup_slack_ns=-0.32655 hold_slack_ns=-0.058213 timed_endpoints=47881 exceptions=9 excepted_endpoints=146
   SIGNOFF FAIL jmm_top (not signed off): 21 passed; failed: ir, levels, record; open: equiv, rtl, drc, slack,
     clocks, electrical

The tile's own sign-off ran beside it and had not finished when the top's power check ran, so that run counted
the tiles with no power (107.4 mW) and its IR check passed (2.49% and 2.42%) on it. ``signoff run --only
power,ir,levels`` after the tile's run gave the figures that stand:

::

   PASS  power        4 of 4 items passed (power_mw=301.37)
   OPEN  ir           drop/VDD 2.6991 % at u_desc_queue.u_descq.u_macro; drop/VSS 4.1171 % at g_tile[0].u_tile
   PASS  levels       1 of 1 items passed

``make check-skew``: ``CHECK clock_skew jmm_top slow FAIL top_skew_ps 194.0 tile_skew_ps 16.8 cross_skew_ps
194.0 top_insertion_ps 624.4..818.4``.

.. list-table::
   :header-rows: 1

   * - check
     - top run 17
     - top run 16
   * - electrical
     - 27 pins over 320 ps at SS, worst 428.2 ps
     - 366 pins, worst 627.1 ps
   * - slack
     - setup -326.6 ps, 76 endpoints; hold -43.9 ps func FF, -58.2 ps shift SS
     - setup -196.9 ps, 173 endpoints; hold -12.1 ps func FF, -84.0 ps shift SS
   * - clocks
     - port registers up to 92.0 ps from the mean, 77 over; clock slew 258.2 ps at TT
     - 115.8 ps, 487 over; 159.4 ps
   * - macros
     - pass
     - failed on the work area's older tile abstract
   * - rtl, equiv
     - only the 16 tile ``scan_in[0]`` pins
     - the same
