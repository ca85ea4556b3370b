Tile run 6 and top run 14: make signoff from a clean checkout
============================================================

``make signoff`` ran in a fresh clone with an empty build folder, on 6 threads a level, from commit 9b01412; the
clone took the later commits up to f14b8f0 before its top left placement, so its top was built with the
flow of f14b8f0 (the legalizer's reach after global routing, the split multicycle into the tiles' scan inputs).
The sign-off configurations were those of f14b8f0 as well: the bridge crossings and the allowed structure came
later and passed on the routed top of top run 12.

Tile run 6
----------

The tile reached GDS and passed the whole sign-off run with the figures of tile run 5, to the digit:

::

   SIGNOFF PASS jmm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Setup +23.6 ps at SS, hold +6.4 ps at FF, skew 16.8 ps, 12.12 mW, IR drop 0.36%, no router violation.

Top run 14
----------

After the tree the top's flip-flops spread 574.7 to 604.5 ps at SS on placement estimates (29.9 ps), the
tiles' mean 0.1 ps from the top's. Global routing had no overflow (938,370 um); detailed routing ended with no
violation after 1 h 37 min, 27.0 GB at peak.

::

   figures: bench_macs_per_cycle=256 bench_cycles=2448 synth_cells=28435 die_area_um2=1.0339e+05
     core_area_um2=1.0068e+05 cell_area_um2=7147.6 wire_length_um=8.3951e+05 power_mw=296.38 period_ns=1
     setup_slack_ns=-0.23508 hold_slack_ns=-0.54263 timed_endpoints=47601 exceptions=9 excepted_endpoints=146
   SIGNOFF FAIL jmm_top (not signed off): 7 passed; failed: placement, macros, grid, routing, power, lvs,
     corners, parasitics, sdc, constrained, exceptions, levels; open: gatesim, equiv, rtl, structure, crossings,
     ir, drc, slack, clocks, electrical, record

Every check under "failed" failed only on its pending row, which said the top had no routed database yet; those
rows are gone. The misses, each now in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - check
     - the tool's figure
     - cause, as far as it is known
   * - slack
     - setup -235.1 ps func SS, ``wt_tdata[15]`` to ``u_wt_skid.m_tdata[15]``, 134 endpoints; hold -542.6 ps
       shift SS, ``scan_in[6]`` into the APB bridge; removal -18.2 ps shift FF at ``presetn``
     - the skid buffer's clock leaf arrives 125 ps after the mean; the flow times the bridge on ``pclk`` only
       and leaves ``scan_in`` to ``pclk`` out of repair
   * - clocks
     - port registers up to 124.9 ps from the mean (at most 50); clock slew 200.2 ps at TT (at most 60)
     - leaf nets routed far from their estimated length through the spine (top run 12)
   * - electrical
     - 270 pins over 320 ps at SS, worst 502.8 ps
     - the same leaf nets, and port buffers far from their pins
   * - ir
     - VDD 7.97%, VSS 7.57% (at most 2.5%)
     - at the descriptor register file in the spine, where the grid feeds its M5 straps from M8 through via
       stacks of 2 x 2 cuts only (``flow/top/pdn.tcl``); a wider grid was not tried
   * - drc
     - V6.S.1-2-3, 5,038 markers
     - the power grid's M6 to M7 via arrays at the default cut pitch
   * - equiv
     - 16 tile ``scan_in[0]`` pins differ from the synthesized netlist
     - the scan stitching rewires them; [[inserted]] names top ports only
   * - rtl
     - 1,105 of 8,312 registers and 68 SRAM inputs differ in the random runs
     - not yet found
   * - gatesim
     - ``test=apb``: one wait state fewer after a read, on the synthesized and the final netlist
     - not yet found; the exact count rests on ``clk`` and ``pclk`` edges that coincide in the bench
   * - structure, crossings
     - 17 lockup latches and 30 write data bits not allowed; 489 bridge crossings unlisted
     - configuration, since added; both pass on top run 12
   * - record
     - no row for the top
     - recorded afterwards with ``--record`` on this database

Passed in full: lock, design, bench, coverage, mutants, size, goals, and the layout checks placement, grid,
routing, power, macros and LVS, the timing checks corners, parasitics, SDC, constrained and exceptions, and
levels, which found the tile's own passing run on this GDS.
