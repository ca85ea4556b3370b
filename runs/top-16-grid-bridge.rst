Top run 16: the grid on the tile rows and the bridge's test clock
=================================================================

Flow of commit beabaca, RTL of the freeze, from the floorplan, in the development work area: its synthesized
database dates from top run 12. Global routing, detailed routing and the final stage ran as the recipes of
``flow/top/top.mk`` with the same settings.

Changes
-------

- ``flow/top/pdn.tcl``: M8 pairs (1.6 um straps, 1.0 um apart) straddle each tile row's centre line, four to a
  row (17.028 um pitch, offset computed from the placed tiles); every stack through M6 and M7 has a cut pitch
  of 0.078 um and up to six rows; the descriptor register file has a grid of its own (M5 straps of 0.312 um at
  1.08 um, twelve-row stacks).
- ``flow/top/macro_place.tcl``: the register file's centre on tile row 2's centre line.
- ``flow/top/pre_cts.tcl``, ``bridge_clock.tcl``: the bridge mux's clk input off the tree, then joined after it
  so that the bridge's registers see the mean in test mode.

Why: the drop analysis draws a macro's current at the centre of its supply pins. A PSM estimate on the placed
top, with a bump every 50 um, gave 2.2% (VDD) and 1.9% (VSS) at the register file and 1.6% at the tiles,
against 11.6% and 3.8% for the old grid in the same estimate.

Results
-------

After the tree: top registers 583.5 to 617.1 ps at SS on placement estimates, tiles 0.6 ps from the mean;
bridge registers at 608.8 ps in test mode against 595.5 ps. Global route: no overflow, 933,807 um, setup
+13.5 ps at the end of its repair. Detailed routing: 0 violations.

::

   figures: bench_macs_per_cycle=256 bench_cycles=2448 synth_cells=28435 die_area_um2=1.0339e+05
     core_area_um2=1.0068e+05 cell_area_um2=7117.8 wire_length_um=8.3977e+05 power_mw=295.53 period_ns=1
     setup_slack_ns=-0.19687 hold_slack_ns=-0.083998 timed_endpoints=47604 exceptions=9 excepted_endpoints=146
   SIGNOFF FAIL jmm_top (not signed off): 20 passed; failed: macros, levels, record; open: equiv, rtl, ir, drc,
     slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - check
     - top run 16
     - top run 14
   * - ir
     - VDD 2.67% at the register file; VSS 4.10% at ``g_tile[0]`` in the corner
     - VDD 7.97%, VSS 7.57%, both at the register file
   * - drc
     - M6.W.2, 6 markers at the register file's twelve-cut stacks
     - V6.S.1-2-3, 5,038 markers
   * - slack
     - setup -196.9 ps (scan_in[6] into the bridge under the 1 ns max delay), 173 endpoints; hold -12.1 ps
       func FF, -84.0 ps shift SS
     - setup -235.1 ps, 134 endpoints; hold -10.6 ps func FF, -542.6 ps shift SS; removal -18.2 ps
   * - clocks
     - port registers up to 115.8 ps from the mean; clock slew 159.4 ps at TT
     - 124.9 ps; 200.2 ps
   * - electrical
     - 366 pins over 320 ps at SS, worst 627.1 ps
     - 270 pins, worst 502.8 ps
   * - rtl
     - only the 16 tile ``scan_in[0]`` pins (as equiv); registers compare against the RTL of fd1e693
     - 1,105 registers and 68 SRAM and tile inputs
   * - gatesim
     - passes with the bench of 4763312
     - ``test=apb`` failed

Failed for this work area only: ``macros`` (the tile's abstract in the database came from an older LEF, which
differs from the current one in its implant obstructions, since synthesis was not rerun), ``levels`` (the
tile's own sign-off report predates the RTL commit; the tile's RTL did not change), ``record`` (the record
holds top run 15).
