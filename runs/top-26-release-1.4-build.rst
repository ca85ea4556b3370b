Top run 26: the build on tile run 9
===================================

Top run 26 is ``make release`` with no argument in top run 25's clone (``/var/cache`` work area), on cores 3 to 14,
started at ab27162 with tile run 9 (``tile-09-gate-balance.rst``). Tile run 9's views changed, so the stamps took
the top back to synthesis; the top's scripts and settings are those of top run 25. Figures are at SS unless named;
those of the flow come from its stage logs. The build reached its routed base and its first ECO round in this
session. The correction of the hand-off views (0d52b5e) came after its start, so the build was resumed on later
commits, as release 1.3's was. Its seventh ECO round's layout, ``eco7``, is release 1.4 (Sign-off of the seventh
round's layout, below).

Tree
----

::

   CLOCK STRUCTURE clk_row slow: 4 cells, outputs 193.9 to 194.2 ps (0.3)
   CLOCK STRUCTURE tile pins slow: 244.2 to 262.1 ps (17.9)
   TILE CLOCK slow: top registers 316.4 to 493.8 ps (177.4) mean 426.2, tile registers 430.4 to 448.3 ps (17.9) mean 439.6, tile mean - top mean 13.4 ps
   CLOCK TRIM final: 1014 groups, sinks 477.0 to 524.3 ps (47.3), group means 477.0 to 522.5 ps (45.5)
   TILE CLOCK slow: top registers 477.0 to 524.3 ps (47.3) mean 498.6, tile registers 496.8 to 500.1 ps (3.3) mean 498.7, tile mean - top mean 0.1 ps
   [INFO RSZ-0046] Found 7055 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3599 hold buffers.

The balance's delay buffers brought the top's registers to 36.4 ps; the trim's six rounds then swung between 39.6
and 81.6 ps and ended at 47.3 ps (top run 25: 31.3 ps after its trim). The tree stage took 16 minutes.

Global routes
-------------

No overflow, 895,566 um of wire, in 59 minutes. The balance on the global routes took the top's registers from
59.6 ps to 51.7 ps (top run 25: 34.7 ps), and the two repairs added 260 and 663 hold buffers. The stage ended at
setup -28.4 ps and hold -2.1 ps.

Routed base
-----------

Detailed routing took 83 minutes at twelve threads (26.2 GB) and ended with no violation and 806,416 um of wire.
The final report gave setup -28.2 ps (TNS -306.3 ps, 23 endpoints) and hold -18.5 ps (TNS -72.9 ps, 18
endpoints), with 25 pins over their slew limit, 53,768 cells at the top (7,249.6 um2) and 1,990 clock buffers.
Top run 25's routed base had setup -7.1 ps and hold -6.9 ps; release 1.3's, setup -32.4 ps and hold +2.3 ps at FF.
The ECO rounds are what close timing.

``make check-skew`` on the routed base (``base/6_final.odb``, extracted, from the main checkout with its own work
folder beside the first ECO round):

::

   TOP flip_flops 8271 arrival_ps 493.9..560.5 skew_ps 66.6 middle_98_percent_ps 495.5..558.5
   CROSS flip_flops 44927 arrival_ps 493.9..564.1 skew_ps 70.2 middle_98_percent_ps 500.5..560.7
   CHECK clock_skew jmm_top slow FAIL top_skew_ps 66.6 tile_skew_ps 10.8 cross_skew_ps 70.2 latch_arrival_ps 416.1..605.2 latch_after_flip_flop_ps -142.6..83.8 top_arrival_ps 493.9..560.5 tile_pin_ps 320.6..365.9 tile_insertion_ps 183.8..200.9 flip_flops 44927 top_flip_flops 8271 latches 24 top 6_final.odb extracted

Each tile copy spreads 10.8 ps, as tile run 9 alone. The tile pins arrive at 320.6 to 365.9 ps (45.3 ps), with
``g_tile[8]`` the latest by 18.8 ps; the top's own flip-flops spread 66.6 ps (top run 25: 43.6 ps; release 1.3's
routed base: 80.8 ps). The third and fourth ECO rounds' trim and delay chains act on this spread; the top's skew
targets stay a listed miss (``clock_skew_top`` in ``signoff/pending``).

First ECO round
---------------

The first attempt at the first round ran no edit step: make went straight to the round's route, from the edited
database that top run 25's first round had left in this work area (``eco1/6_eco_grt.odb``, written before this
build began). The rule of the routed base's database, ``base/6_final.odb``, had no recipe, since the final stage
writes it beside the GDS, so make kept the date it had read at its start, which was older than top run 25's edits.
A small makefile showed the same. The route was stopped, each database rule got a recipe (7ea880b), top run 25's
round-1 files were moved out of the work area, and ``make release`` was started again at 7ea880b; it began with the
round's edit step on this build's routed base. In a build into an empty folder, as CI and a release run start, none
of the later files exists before its step, so every step runs; only a resumed build in a used work area could meet
this.

ECO rounds
----------

The build was resumed at 7ea880b (``make release`` in the clone, cores 3 to 14) and ran the first five rounds. The
fifth round's route ended with no violation, but its layout left 180 port registers of the weight skid beyond the
specification's 50 ps (below), so a sixth round was added (29e6488 to f1112f7) and the build resumed at f1112f7.
Sign-off found ``eco6`` 3.65 ps over that limit, and a seventh round (3d7ea72) ran the same script on it; its
variant ``eco7`` is the final layout. Figures from each round's flow final report at SS (setup worst and total,
hold worst) and from the edit logs:

.. list-table::
   :header-rows: 1

   * - round
     - edits' own estimate, setup / hold
     - routed, setup (TNS)
     - routed, hold
     - cells at the top
   * - 1 (eco.tcl)
     - -10.6 / +24.4 ps
     - -159.5 ps (-7,151.1 ps)
     - -1.3 ps
     - 54,987
   * - 2 (eco.tcl)
     - +1.9 / +26.6 ps
     - -97.5 ps (-3,010.8 ps)
     - -1.5 ps
     - 55,231
   * - 3 (eco_final.tcl)
     - -44.9 / +23.1 ps
     - -18.2 ps (-127.0 ps)
     - +8.3 ps
     - 55,391
   * - 4 (eco_final.tcl)
     - +2.5 / +23.9 ps
     - -4.9 ps (-7.7 ps)
     - +4.4 ps
     - 55,473
   * - 5 (eco_close.tcl)
     - +20.4 / +27.7 ps
     - +15.2 ps (0.0 ps)
     - +7.7 ps
     - 55,514
   * - 6 (eco_port_clock.tcl)
     - +10.2 / +26.8 ps
     - +3.0 ps (0.0 ps)
     - +4.3 ps
     - 55,535
   * - 7 (eco_port_clock.tcl)
     - +10.6 / +18.2 ps
     - +16.5 ps (0.0 ps)
     - +7.8 ps
     - 55,622

The first round's routed setup miss is a detour: ``net10277`` (``place10286``, BUFx6f, to ``wire21171``), 89.3 um
between its pins, was globally routed over 446.3 um; its load saw 407.6 ps of slew and 135.9 ps of wire delay, and
the paths from ``u_wt_skid.m_tdata[256]`` into the clock gate enables of the weight skid and the weight stage missed
by up to 159.5 ps (an sta session on ``eco1/6_final.odb`` with its extraction). The first round's own figure had
timed that net from placement. The third and fourth rounds' repairs and detour repeaters closed it.

Late port registers
~~~~~~~~~~~~~~~~~~~

The first round's clock slew fix gave ``clknet_1_1_0_clk_channel8_net`` (BUFx24, 9 slow clock gate pins) a buffer
midway, and that buffer's net a second one (``eco_buffer_26``, ``eco_buffer_33``). The weight skid's gates west of
the spine sit below them. On the first round's routed layout, the second round's edit log lists 180 port
registers of the weight skid (114 ``skid_data_q``, 66 ``m_tdata``) at +64.7 to +77.4 ps from the mean at SS,
+64.4 to +75.0 ps at TT and +63.4 to +75.0 ps at FF; the specification's limit is 50 ps at every corner. On the
routed base, before any edit, the latest was +49.3 ps at SS and +61.7 ps at FF (213 over the limit at FF). The
clock path of ``u_wt_skid.m_tdata[176]`` at SS (same sta session) shows why the branch is late: the row driver
``clk_row2`` (BUFx24 at x = 190 um) reaches ``clk_channel8`` 117 um west with 116.0 ps of wire delay, then the two
slew buffers, the gate, and a delay buffer of the tree's balance at the gate's output (``clkdelay_33``, 31.8 ps).

``flow/eco.tcl`` mends early port registers only, and the trim of the third and fourth rounds moves a group by
11 ps at most; neither round reports the port registers. After the fourth round's trim the top's sinks spread
499.4 to 611.0 ps at SS on the extraction (111.6 ps). So this layout is expected to fail sign-off's port register
check unless a further edit pulls these branches in. A probe on the first round's layout (``eco1/6_final.odb``, a
session of its own on three cores) bypassed seven delay buffers of the balance above the late port registers,
each fed alone by its input net, by reconnecting their loads inside an incremental global route and deleting the
buffers after it: each moved its registers 26 to 29 ps at SS and 16 to 17 ps at FF, and the router took the
deletions after the route had ended. The latest port register read +78.0 ps after them, so the bypasses as written
did not reach the latest registers; the probe ended there and nothing of it is in the flow.

On the fifth round's layout, the edit log of the sixth round (flow extraction) puts 180 port registers beyond the
limit at every corner: -22.1 to +64.1 ps at SS, -27.8 to +67.4 ps at FF and -28.0 to +66.5 ps at TT. A sign-off
run of the ``clocks`` check alone on that layout (``--only clocks``, three cores) was stopped after 2.5 hours
without a verdict; its SS timing session had by then written the clock arrivals, which put
``u_wt_skid.m_tdata[189]`` 64.1 ps and ``g_tile[10]``'s scan lockup latch 46.6 ps after the mean of 8,295 sinks.
The probe's bypasses had missed the latest registers because the weight skid's own gates (``u_skid_gate``) have
no delay buffer at their outputs: the latest registers sit under ``u_icg_group16`` (ICGx1), which the two slew
buffers of the first round feed directly.

Sixth round
~~~~~~~~~~~

``flow/top/eco_port_clock.tcl`` (procedures in ``flow/top/port_clock.tcl``) works on the fifth round's layout and
extraction. Port registers more than 45 ps after the mean at any corner first lose the balance's delay buffers
between them and their nearest clock gate; then the gate's clock pin, or the register's own where no gate is above
it, moves one buffer up the tree, while no register below comes more than 35 ps before the mean and the new net's
loads stay under 50 ps of slew at TT. Repair of setup (10 ps margin), hold and slew follows, as in the fifth
round. The edit log at f1112f7 (twelve threads, 6 minutes):

::

   ECO port clock before port skew slow: -22.1 to +64.1 ps, 180 of 1399 port registers over 50 ps
   ECO port clock ... 6 bypasses (clkdelay_2911735 to clkdelay_3311739, clkdelay_23611942), 16.2 to 16.6 ps each at FF
   ECO port clock gate g_tile[10].g_chain_head.u_scan_lockup.q$_DLATCH_N_ moved above clkbuf_leaf_15_clk_spine2_net_regs
   ECO port clock gate u_wt_skid.u_skid_gate.u_icg_group16 moved above eco_buffer_3321112: 33 registers below
   ... nine gates of u_main_gate and u_skid_gate in all, 16.9 to 17.6 ps each at FF, 10.3 to 15.8 ps of slew at TT
   ECO port clock after the clock edits slack slow: setup -20.2 ps, hold 26.8 ps
   ECO port clock after the clock edits slack fast: setup 199.7 ps, hold -2.9 ps
   ECO port clock after slack slow: setup 10.2 ps, hold 26.8 ps
   ECO port clock after slack fast: setup 199.7 ps, hold 15.0 ps
   ECO port clock after port skew slow: -21.0 to +25.3 ps, 0 of 1399 port registers over 50 ps
   ECO port clock after port skew fast: -30.8 to +37.6 ps, 0 of 1399 port registers over 50 ps
   ECO port clock after port skew typical: -27.1 to +33.7 ps, 0 of 1399 port registers over 50 ps

88 nets were routed again globally; three input nets of the weight skid that the hold repair buffered
(``wt_tdata[176]``, ``[181]``, ``[188]``) detoured to 126.5 to 168.7 um of guides for 25.1 to 37.5 um of pin
extent. The route took 90 minutes at twelve threads (18,376 violations after the first pass, then 2,248, 1,407,
52, 12, 18 and 0) with 821,983 um of wire. The flow's final report: setup +2.98 ps at SS
(``u_scheduler.lead_done_q`` to ``u_scheduler.target_select_q[9]``), hold +4.32 ps (``u_wt_skid.m_tdata[215]`` to
``u_weight_stage.write_data_q[215]``), no slew, capacitance or fanout violation, 55,535 cells at the top.

Two earlier edit sessions of the round were not routed. The first, a session of its own on three cores with the
script before 29e6488, let bypassed buffers, which stand without loads until the route has ended, hide the
registers under them, so that a gate move saw no register to keep inside the early limit; it ended at -26.9 to
+48.0 ps. The second, the flow's at 29e6488, no longer hid them and so also bypassed the balance's
``grtdelay_2920239`` above the weight skid's gates, with 366 registers below; its estimates put 32 port registers
66.4 ps before the mean at SS, and it was stopped before its route. Bypasses now stop at the nearest gate
(83b70f7, stopped at once for the next commit), and a register under no gate moves by its own clock pin
(f1112f7), for ``g_tile[10]``'s lockup latch, which the second session listed as the only port register left
over the 45 ps aim (+49.2 ps at SS, gate-less).

Sign-off and own checks on the sixth round's layout
---------------------------------------------------

The ``make release`` of the clone was stopped once ``eco6``'s GDS was written, and its remaining steps were run
one by one in the clone at f1112f7, side by side: ``make views`` (cores 7 to 11), the own checks (``make -k -j 3
checks check-vt check-skew check-flat-timing``, cores 12 to 14) and the top's recording run (``signoff run
signoff/jmm_top.toml -j 7 --record``, cores 0 to 6). That first recording run ran out of memory: the kernel
ended its ``routing`` check's router session (exit -9) while four view comparisons and two own checks ran beside
it. It was stopped, the two own checks were stopped for a later run of their own, and a second recording run
(``-j 6``, cores 0 to 6) began at 18:20.

The second recording run ended with ``SIGNOFF FAIL jmm_top (not signed off): 27 passed; failed: clocks;
not applicable: lock, frozen, antenna, rebuilt, faults, record`` (6,348 s to its last check). Its figures: setup
+2.978 ps, hold +2.759 ps, 300.54 mW, cell area 7,123.1 um2, wire 821,980 um, 39,929 timed endpoints. It wrote
them to the clone's ``runs/signoff.csv``; they are not committed, since the layout is not signed off. The failed
check:

::

   FAIL  clocks       11 of 13 items passed, 5397 s
           fail port_skew/func/TT/clk: 0.05066 ns (at most 0.05), u_wt_skid.skid_data_q[231]$_DFF_P_/CLK at 0.4527, mean 0.402; 11 of 1393 port registers over
           fail port_skew/func/FF/clk: 0.053648 ns (at most 0.05), u_wt_skid.skid_data_q[231]$_DFF_P_/CLK at 0.3889, mean 0.3352; 33 of 1393 port registers over

An sta session on ``eco6/6_final.odb`` with the flow's extraction, with the round's own offset measure, gives the
same figures (+53.6 ps at FF, +50.7 ps at TT, +43.8 ps at SS for ``skid_data_q[231]``, which sits under
``u_skid_gate.u_icg_group16``; 33 port registers over 50 ps at FF, all of them ``u_wt_skid.skid_data_q``). The gate's clock
pin now hangs on ``eco_buffer_2621105``'s net: routed, its arrival moved from 337.1 to 327.6 ps at FF (9.5 ps),
where the edit session, on placement parasitics for the changed net, had taken the buffer's 16.9 ps; the new wire
to the gate takes 11.7 ps at FF and 11.1 ps at SS. The edit session's +37.6 ps at FF was therefore 16 ps short.
A seventh round (3d7ea72, variant ``eco7``) runs the same script on this layout and its extraction; a sign-off of
its layout would not have ended before this session's end. Its edit log (twelve threads, 8 minutes):

::

   ECO port clock before port skew fast: -28.0 to +53.6 ps, 33 of 1399 port registers over 50 ps
   ECO port clock before port skew typical: -28.2 to +50.7 ps, 11 of 1399 port registers over 50 ps
   ECO port clock gate u_wt_skid.u_main_gate.u_icg_group15 moved above clkdelay_3811744: 32 registers below, about slow 27.1, fast 16.1, typical 20.0 ps earlier, 9.4 ps of slew at TT
   ECO port clock gate u_wt_skid.u_skid_gate.u_icg_group15 moved above clkdelay_3811744: 32 registers below, ...
   ECO port clock gate u_wt_skid.u_skid_gate.u_icg_group19 moved above clkdelay_3811744: 4 registers below, ...
   ECO port clock gate u_wt_skid.u_skid_gate.u_icg_group16 moved above eco_buffer_2621105: 33 registers below, about slow 27.6, fast 16.2, typical 20.1 ps earlier, 11.0 ps of slew at TT
   ECO port clock after slack slow: setup 10.6 ps, hold 18.2 ps
   ECO port clock after slack fast: setup 201.3 ps, hold 15.0 ps
   ECO port clock after port skew slow: -21.7 to +28.5 ps, 0 of 1399 port registers over 50 ps
   ECO port clock after port skew fast: -27.6 to +43.0 ps, 0 of 1399 port registers over 50 ps
   ECO port clock after port skew typical: -27.8 to +38.4 ps, 0 of 1399 port registers over 50 ps

The route took 89 minutes at twelve threads and ended with no violation and 822,190 um of wire. The flow's final
report at SS: setup +16.5 ps (TNS 0.0), hold +7.8 ps, 55,622 cells at the top (7,421.3 um2). An sta session on
``eco7/6_final.odb`` with the flow's extraction and the round's own offset measure (three cores), which gave the
sign-off's figures exactly on ``eco6``:

::

   port registers 1399
   late over 45: 50, over 50: 0
   LATE {u_wt_skid.m_tdata[189]$_DFF_P_/CLK} ... {slow 32.27660361037399 fast 49.551539604480475 typical 43.694171481032605}
   EARLY {g_tile[12].g_chain_head.u_scan_lockup.q$_DLATCH_N_/CLK} ... {slow -21.989987610279037 fast -27.849268380648024 typical -27.99534395409231}

So every port register lies within the specification's 50 ps at every corner on the flow's extraction, with
0.4 ps to spare at FF. Sign-off, below, gives the same figure.

Own checks on ``eco6`` (the clone at f1112f7; ``check-flat-timing``'s shift session at FF and ``check-skew``'s
top session at FF were run again alone after being stopped):

::

   CHECK scan_shift jmm_top PASS chains 8 flops 44976 lockups 25 test_mode_only 5774 shift_period 5794
   CHECK scan_shift jmm_tile PASS chains 4 flops 2291 lockups 0 test_mode_only 656 shift_period 656
   CHECK xprop_reset jmm_top PASS rst_ns 50 presetn_ns 40 runs 3 cycles 500 outputs 8 unknown 0
   CHECK reduction_latency jmm_top PASS cycles 8 shortest 8 res_data_bits 256/256
   CHECK vt_share jmm_top PASS slvt_pct 0.88 tile_slvt_pct 0.46 top_slvt_pct 3.68 cells 346248 tiles 16 limit_pct 32.0
   CHECK flat_timing jmm_top func slow PASS setup_wns_ns 0.0020 ... hold_wns_ns 0.0227 ... cross_hold_wns_ns 0.0305
   CHECK flat_timing jmm_top func fast PASS setup_wns_ns 0.2511 ... hold_wns_ns 0.0065 ... cross_hold_wns_ns 0.0163
   CHECK flat_timing jmm_top shift slow PASS setup_wns_ns 0.1247 ... hold_wns_ns 0.0215
   CHECK flat_timing jmm_top shift fast PASS setup_wns_ns 0.7904 ... hold_wns_ns 0.0065
   CHECK clock_skew jmm_top slow FAIL top_skew_ps 127.1 tile_skew_ps 10.8 cross_skew_ps 127.1 ... top_arrival_ps 491.5..618.6
   CHECK clock_skew jmm_top typical REPORT top_skew_ps 119.1 ...
   CHECK clock_skew jmm_top fast REPORT top_skew_ps 113.5 ...

The five scan-path proofs pass as well. ``make views`` wrote and compared the hand-off views; every comparison
passed (the top's largest optimism 0.01 ps). ``make check-ir-total`` reads both levels' sign-off reports and was
not run. The top's flip-flops spread 127.1 ps at SS, against 111.6 ps of sinks on the fourth round's extraction
(its trim's report) and 52.1 ps in release 1.3; which sinks set the two ends on ``eco6`` was not read.

Sign-off of the seventh round's layout
--------------------------------------

The remaining steps of ``make release`` ran as separate commands on ``eco7``, with the checkout at d82b2bb, whose
flow inputs are those of 3d7ea72. The top's recording run ran in the project's checkout, on the clone's work area
through ``build/jmm_top`` and ``build/jmm_tile`` links, so that ``lock`` compared the locked limits; the views and
the own checks ran in the clone beside it. Three jobs at a time at most, to keep the memory that ended the first
recording run on ``eco6``:

- ``signoff run signoff/jmm_top.toml -j 8 --record`` (cores 0 to 7), 22:25 to 00:09;
- ``make views`` (cores 8 to 14), 22:26 to 23:34, then ``make -k -j 3 checks check-vt check-skew
  check-flat-timing`` (cores 8 to 14), 23:55 to 01:07;
- ``make check-ir-total``, on the tile's recording run of tile run 9 and the top's recording run above;
- ``signoff run signoff/jmm_top.toml -j 8 --release --out build/signoff/release.jmm_top`` (cores 0 to 7), in the
  project's checkout at a58b973, which commits the recording run's figures, from 00:12.

The recording run ended ``SIGNOFF PASS jmm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults,
record`` at 00:09, 1 h 44 min after its start (its slowest check, ``clocks``, 5,496 s), and wrote 15 figures to
``runs/signoff.csv``. Its figures:

::

   PASS  clocks       13 of 13 items passed, 5496 s
           port_skew/func/SS/clk: 0.033149 ns (at most 0.05), u_wt_skid.skid_data_q[261]$_DFF_P_/CLK at 0.5518, mean 0.5187; 0 of 1393 port registers over
           port_skew/func/TT/clk: 0.043694 ns (at most 0.05), u_wt_skid.m_tdata[189]$_DFF_P_/CLK at 0.4454, mean 0.4017; 0 of 1393 port registers over
           port_skew/func/FF/clk: 0.049552 ns (at most 0.05), u_wt_skid.m_tdata[189]$_DFF_P_/CLK at 0.3845, mean 0.335; 0 of 1393 port registers over
           slew/func/TT: 54.946 ps (at most 60), u_op_skid.m_tdata[218]$_DFF_P_/CLK; 0 of 8352 pins over
   setup, func:  SS +16.5 ps (u_scheduler.lead_done_q to u_scheduler.target_select_q[29]), TT +175.8 ps, FF +248.2 ps
   hold, func:   SS +16.4 ps, TT +23.8 ps, FF +9.0 ps (wt_tdata[200] to u_wt_skid.skid_data_q[200])
   hold, shift:  SS +16.9 ps, TT +22.5 ps, FF +9.6 ps
   slew and load: 0 pins over at any corner; worst slew place9269/A 307.7 ps at SS (limit 320 ps)
   power at TT on test=workload: 300.56 mW (clock tree and gates 17.51, registers 13.24, logic 15.91,
                 tiles and SRAMs 253.90)
   IR drop: VDD 1.99%, VSS 2.01% (limit 2.5%)
   placed cells 45,695, cell area 7,131.9 um2, wire 822,190 um, 0 router violations, 0 deck violations

The release run ended at 01:30, 1 h 18 min after its start, with the same figures:

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  clocks       13 of 13 items passed, 4233 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   mutants: 27 of 30 caught (at least 85%), 18 of 20 in control logic (at least 70%); coverage 516 of 516 and 160 of 160
   SIGNOFF PASS jmm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The latest port register at FF is the one that the round's own measure gave on the flow's extraction,
``u_wt_skid.m_tdata[189]`` at +49.55 ps. Against release 1.3's recording run: setup +16.5 ps against +7.5 ps,
hold +9.0 ps against +12.8 ps, 300.56 mW against 304.99 mW, clock tree and gates 17.51 mW against 21.24 mW,
clock slew 54.9 ps against 51.4 ps, wire 822,190 um against 861,196 um.

The own checks on ``eco7`` (the clone):

::

   CHECK scan_shift jmm_top PASS chains 8 flops 44976 lockups 25 test_mode_only 5774 shift_period 5794
   CHECK scan_shift jmm_tile PASS chains 4 flops 2291 lockups 0 test_mode_only 656 shift_period 656
   CHECK xprop_reset jmm_top PASS rst_ns 50 presetn_ns 40 runs 3 cycles 500 outputs 8 unknown 0
   CHECK reduction_latency jmm_top PASS cycles 8 shortest 8 res_data_bits 256/256
   CHECK vt_share jmm_top PASS slvt_pct 0.88 tile_slvt_pct 0.46 top_slvt_pct 3.70 cells 346335 tiles 16 limit_pct 32.0
   CHECK flat_timing jmm_top func slow PASS setup_wns_ns 0.0127 ... hold_wns_ns 0.0224 ... cross_hold_wns_ns 0.0315
   CHECK flat_timing jmm_top func fast PASS setup_wns_ns 0.2482 ... hold_wns_ns 0.0065 ... cross_hold_wns_ns 0.0158
   CHECK flat_timing jmm_top shift slow PASS setup_wns_ns 0.1261 ... hold_wns_ns 0.0221 ... cross_hold_wns_ns 0.0315
   CHECK flat_timing jmm_top shift fast PASS setup_wns_ns 0.7904 ... hold_wns_ns 0.0065 ... cross_hold_wns_ns 0.0158
   CHECK clock_skew jmm_tile slow PASS tile_skew_ps 10.8 insertion_min_ps 199.4 insertion_max_ps 210.2
   CHECK clock_skew jmm_top slow FAIL top_skew_ps 131.1 tile_skew_ps 10.8 cross_skew_ps 131.1 latch_arrival_ps 434.1..604.6 ... top_arrival_ps 491.3..622.4 tile_pin_ps 326.3..368.7
   CHECK clock_skew jmm_top typical REPORT top_skew_ps 121.9 ...
   CHECK clock_skew jmm_top fast REPORT top_skew_ps 115.6 ...
   CHECK ir_total jmm_top PASS ir_drop_pct 2.348 limit_pct 3 VDD_pct 2.343 (0.350 tile + 1.993 top) VSS_pct 2.348 (0.341 tile + 2.007 top)

The five scan-path proofs pass too. The top's flip-flops spread 131.1 ps at SS; the earliest is
``tile_rst_n_q[1]`` at 491.3 ps and the latest ``u_weight_dist.g_tile[12].data_q[14]`` at 622.4 ps, and the middle
98% lie within 505.6 to 603.2 ps, so the spread is not a few outliers. That latest register is also the latest port
register of the shift mode in sign-off (+103.8 ps at SS, against that mode's 500 ps limit). An sta session on
``eco7/6_final.odb`` with the flow's extraction (three cores, ``report_checks -format full_clock_expanded`` to
both registers at SS) shows the two branches. The latest hangs under ``clk_row2``, whose wire to ``clk_channel8``
takes 119.1 ps, then ``grtdelay_2920239``, two tree buffers, ``clkdelay_3711743`` and ``clkdelay_3811744``, the
first round's slew buffers ``eco_buffer_2721106``, ``eco_buffer_3421113`` and ``eco_buffer_2722333``, the gate
copy ``clone_1_u_weight_dist.g_tile[12].u_gate.u_icg_group2`` and ``clkdelay_12011826``. The seventh round moved
the weight skid's gates above ``clkdelay_3811744``, while this gate, whose registers are not port registers in the
functional mode, stayed below. The earliest hangs under ``clk_row0`` and ``clk_spine0`` behind eight of the tree
balance's delay buffers, with no gate. The miss stays in
``signoff/pending`` (``clock_skew_top``); release 1.3 spread 52.1 ps.

``make views`` wrote and checked the hand-off views: the abstract (380.248 x 264.520 um, 933 signal pins and the two
supply pins) against the pin map, the four SDC views, and each Liberty view against flat timing of ``eco7``, where every corrected view read at
most 0.01 ps easier. The raw views from ``write_timing_model`` read, at most, easier by 56.58 ps (input setup),
78.04 ps (input hold) and 199.33 ps (minimum clock to output, ``apb_pslverr``) in the functional view at SS
(``flow/handoff_compare_report.tcl`` run by hand on the raw figures in ``build/handoff/logs/compare``).
