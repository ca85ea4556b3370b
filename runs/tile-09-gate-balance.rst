Tile run 9: clock gate branches balanced
========================================

Tile run 8 missed the tile's clock skew target at SS (31.0 ps against 25 ps): its leaf nets spread 4.1 ps at
most, while the branches of its 28 clock gates lay apart. Run 9 adds a balance of those branches to the tile's
tree step (``flow/tile/cts_balance.tcl``, ab27162; the specification's Clock tree section). Each gate drives one
root buffer. Every root is tried at every size from BUFx3 to BUFx24, alone and behind a delay buffer of BUFx2 to
BUFx6f at the gate's output, in all branches at once on placement estimates, and the target is the arrival from
the median branch upwards at which the chosen trials lie closest. Outline, RTL, constraints and every other
setting are those of run 8.

It ran as the first part of ``make release`` in the clean clone of run 8 (``/var/cache`` work area) at ab27162,
on cores 3 to 14 at six threads. Synthesis, floorplan and placement kept run 8's results, since their stamps were
unchanged; the tree stage and everything after it ran again.

Balance
-------

From the tree stage's log (SS, placement estimates):

::

   Clock balance: 28 gated branches 181.0 to 214.2 ps, median 200.9 ps, clock slew limit 58.0 ps
   Clock balance: target 206.4 ps
   Clock balance: g_row\[0\].u_row_gate/u_icg 196 registers 190.9 -> 206.8 ps, root BUFx24_ASAP7_75t_L after clkbal_1 (BUFx4)
   Clock balance: g_row\[1\].g_weight_gate\[0\].u_weight_gate/u_icg 16 registers 181.5 -> 206.4 ps, root BUFx3_ASAP7_75t_L after clkbal_2 (BUFx4)
   Clock balance: g_row\[3\].u_row_gate/u_icg 196 registers 208.5 -> 208.5 ps, root BUFx16f_ASAP7_75t_L
   Clock balance: u_skew_gate/u_icg 232 registers 214.2 -> 207.8 ps, root BUFx6f_ASAP7_75t_L
   Clock balance: gated branches 204.4 to 208.5 ps
   Clock balance: 2285 gated registers 206.7 ps, 6 free registers 218.4 ps
   Clock balance: bypass delaybuf_12_clk
   Clock balance: 2285 gated registers 206.6 ps, 6 free registers 197.7 ps

Ten branches took a delay buffer, and 22 of the 28 roots changed size. No size brought the row 3 gate or the input skew gate
earlier than about 208 ps, which is why the target lies above the median. The same lines came from a probe
session on run 8's placement before the commit, so the step repeats exactly. The tree stage took 10.8 minutes
with the balance (run 8: about 2 minutes).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 8
     - run 9
   * - clock skew at SS / TT / FF (``make check-skew``)
     - 31.0 / 25.0 / 21.6 ps
     - 10.8 / 11.6 / 12.4 ps
   * - flip-flop arrival at SS
     - 181.7 to 212.7 ps
     - 199.4 to 210.2 ps
   * - hold buffers after the tree / on the global routes
     - 1,017 / 37
     - 1,090 / 11
   * - setup at SS (sign-off)
     - +10.4 ps
     - +7.9 ps
   * - hold (sign-off)
     - +6.1 ps
     - +6.5 ps
   * - cell area (sign-off)
     - 2,530.4 um2
     - 2,526.4 um2
   * - wire (sign-off)
     - 64,483 um
     - 63,941 um
   * - power at TT, tile workload (sign-off)
     - 12.57 mW
     - 12.57 mW
   * - detailed routing
     - 37.6 min, 0 violations
     - 38.7 min, 0 violations

The routed tile holds 19,437 cells (fill excluded), 310 of them clock buffers, at 67%. The flow's final report
gave setup +16.2 ps at SS with TNS 0.

``make check-skew`` on this tile alone, from the main checkout with its own work folder:

::

   CHECK clock_skew jmm_tile slow PASS tile_skew_ps 10.8 insertion_min_ps 199.4 insertion_max_ps 210.2 latch_arrival_ps none flip_flops 2291 latches 0
   CHECK clock_skew jmm_tile typical REPORT tile_skew_ps 11.6 insertion_min_ps 147.5 insertion_max_ps 159.2 latch_arrival_ps none flip_flops 2291 latches 0
   CHECK clock_skew jmm_tile fast REPORT tile_skew_ps 12.4 insertion_min_ps 118.5 insertion_max_ps 131.0 latch_arrival_ps none flip_flops 2291 latches 0

A sign-off run of the tile in the clone (``signoff run signoff/jmm_tile.toml --out build/signoff/early9.jmm_tile``,
ahead of the build's own runs) passed every check but ``record``, which compares with release 1.3's figures and
failed on the core and die areas of the smaller outline, as in run 8. The recording run at 64fa2ae (``signoff run
signoff/jmm_tile.toml -j 3 --record``, in the clone, 1,444 s) then passed and wrote the tile's rows of
``runs/signoff.csv``, and the release run (``--release --out build/signoff/release.jmm_tile``, from the main
checkout, with the specification's lock compared, 1,435 s) passed:

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_macs_per_cycle=16 bench_cycles=2448 synth_cells=17162 die_area_um2=3921 core_area_um2=3786.7 cell_area_um2=2526.4 wire_length_um=63941 power_mw=12.569 period_ns=1 setup_slack_ns=0.007863 hold_slack_ns=0.006544 timed_endpoints=9420 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS jmm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

``make check-scan-tile`` on the tile's final netlist passed:

::

   CHECK scan_shift jmm_tile PASS chains 4 flops 2291 lockups 0 test_mode_only 656 shift_period 656

The setup margin fell by 2.5 ps against run 8; the worst paths were not read further.

Views
-----

``flow/handoff.mk`` on this tile's final layout, from the main checkout into its own folder, first with the rules of
ab27162 (raw views, 31 ps margin), then with the correction of the views:

::

   CHECK handoff_compare jmm_tile func SS PASS largest_optimistic_ps 28.72 (clock_to_output_min psum_data[25]) margin_ps 31 compared 384 view_only 0
   CHECK handoff_compare jmm_tile func FF PASS largest_optimistic_ps 15.32 (clock_to_output_min psum_data[26]) margin_ps 31 compared 384 view_only 0
   CHECK handoff_compare jmm_tile shift SS PASS largest_optimistic_ps 28.72 (clock_to_output_min psum_data[25]) margin_ps 31 compared 386 view_only 0
   CHECK handoff_compare jmm_tile shift FF PASS largest_optimistic_ps 15.32 (clock_to_output_min psum_data[26]) margin_ps 31 compared 386 view_only 0

   CORRECTED jmm_tile func SS: 284 arcs moved, 100 minimum clock-to-output arcs added, largest move 30.24 ps (derates 0.95 early, 1.05 late)
   CHECK handoff_compare jmm_tile func SS PASS largest_optimistic_ps 0.00 (setup act_bsel) margin_ps 1 compared 384 view_only 0
   CHECK handoff_compare jmm_tile func FF PASS largest_optimistic_ps 0.00 (setup act_bsel) margin_ps 1 compared 384 view_only 0
   CHECK handoff_compare jmm_tile shift SS PASS largest_optimistic_ps 0.00 (setup act_bsel) margin_ps 1 compared 386 view_only 0
   CHECK handoff_compare jmm_tile shift FF PASS largest_optimistic_ps 0.01 (setup act_data[4]) margin_ps 1 compared 386 view_only 0

``make handoff-fault-compare`` failed as it must (``largest_optimistic_ps 99.99 (hold act_data[0])``), and ``make
handoff-fault-correct`` stopped the correction as it must (``2 corrections found no arc in the view, for example
act_data[0] clk setup``). The raw views' largest differences by measure are in the integration notes' Views
section.
