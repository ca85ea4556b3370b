Top run 15: make signoff from a clean checkout, to its end
==========================================================

The clean clone of top run 14 took the commits up to 8d4450d while its ``make signoff`` ran. The last of them
changed the flow SDC, so when ``check-physical`` asked for the top's views, the content stamps rebuilt the top
from synthesis: top run 15, on the flow of f14b8f0 and the RTL of the freeze. That session ended while the final
stage ran. The clone then took the later commits up to 03d203b (records and documents only) and ``make signoff``
ran again in it: the stamps left every stage but the final one alone, and the run went to its end: the top's
final stage and views, both sign-off runs, ``checks`` and ``check-physical``. ``make signoff`` exits 1, since
checks fail.

Tile run 6
----------

Unchanged and reused: ``SIGNOFF PASS jmm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt,
levels, goals, faults``.

Top run 15
----------

The rebuilt top matched top run 14 to the last digit of every sign-off figure:

::

   figures: bench_macs_per_cycle=256 bench_cycles=2448 synth_cells=28435 die_area_um2=1.0339e+05
     core_area_um2=1.0068e+05 cell_area_um2=7147.6 wire_length_um=8.3951e+05 power_mw=296.38 period_ns=1
     setup_slack_ns=-0.23508 hold_slack_ns=-0.54263 timed_endpoints=47601 exceptions=9 excepted_endpoints=146
     max_delays_ns=1
   SIGNOFF FAIL jmm_top (not signed off): 21 passed; failed: record; open: gatesim, equiv, rtl, ir, drc, slack,
     clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

"record" failed only because ``runs/signoff.csv`` lacked ``timed_endpoints``; the row was recorded afterwards
with ``signoff run --record`` on this database. The open checks and their figures are those of top run 14
(``top-14-clean-signoff.rst``).

The project's own checks, from the same ``make signoff``:

::

   CHECK scan_shift jmm_tile PASS chains 4 flops 2291 lockups 0 test_mode_only 656 shift_period 656
   CHECK scan_shift jmm_top PASS chains 8 flops 44920 lockups 17 test_mode_only 5760 shift_period 4779
   CHECK xprop_reset jmm_top PASS rst_ns 50 presetn_ns 40 runs 3 cycles 500 outputs 8 unknown 0
   CHECK reduction_latency jmm_top PASS cycles 8 shortest 8 res_data_bits 256/256
   CHECK vt_share jmm_top PASS slvt_pct 0.81 tile_slvt_pct 0.41 top_slvt_pct 3.46 cells 345903 tiles 16
   CHECK clock_skew jmm_tile slow PASS registers 2291 insertion_min_ps 190.7 insertion_max_ps 207.5 skew_ps 16.8
   CHECK clock_skew jmm_top slow FAIL top_skew_ps 161.5 tile_skew_ps 16.8 cross_skew_ps 161.5
     top_insertion_ps 560.8..722.4 tile_pin_ps 400.0..449.3 tile_insertion_ps 175.7..205.8 registers 44887
   CHECK flat_timing jmm_top func slow FAIL setup_wns_ns -0.2421 setup_tns_ns -6.0587 hold_wns_ns 0.0147
     cross_setup_wns_ns -0.1197 cross_hold_wns_ns 0.0147 tiles 16
   CHECK flat_timing jmm_top func fast FAIL setup_wns_ns 0.0465 hold_wns_ns -0.0089 hold_tns_ns -0.0210
     cross_setup_wns_ns 0.1751 cross_hold_wns_ns -0.0051 tiles 16
   CHECK flat_timing jmm_top shift slow FAIL setup_wns_ns 0.3862 hold_wns_ns -0.5427 hold_tns_ns -17.5135
   CHECK flat_timing jmm_top shift fast FAIL setup_wns_ns 0.9781 hold_wns_ns -0.3420 hold_tns_ns -12.7447
     cross_hold_wns_ns -0.0051
   CHECK ir_total jmm_top FAIL ir_drop_pct 8.332 limit_pct 3 VDD_pct 8.332 (0.359 tile + 7.973 top)
     VSS_pct 7.938 (0.365 tile + 7.574 top)

Flat timing with all sixteen tiles and their parasitics agrees with the sign-off's own timing of the top: setup
-242.1 ps at the weight skid buffer, shift-mode hold -542.7 ps into the APB bridge. Across the tile boundary,
hold misses by 5.1 ps at FF into a capture register of the reduction, and setup at SS in the functional mode
misses by 119.7 ps at the scan input of the first register of a tile's chain
(``g_tile[4].u_tile/g_row[2].u_pe1/aligned_q[35]/SI``, and two more tiles), a path that the flow SDC gives five
cycles from the lockup latch's falling edge and the flat run times in one; not yet read further.
