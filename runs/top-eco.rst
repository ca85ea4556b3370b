Top ECO on run 17: port register clocks, clock slew, slew and hold repair
==========================================================================

The ECO stage (``flow/top/eco.tcl``, ``make top-eco``) patches the routed top into the flow variant ``eco``. We
developed it on the databases of top run 17 with sign-off's parasitics of that run, in a work area of its own,
by the ORFS commands that the make rules give (the rules themselves were checked with ``make -n`` only).
The edits and the incremental global route ran to the end. Detailed routing did not: we stopped it at 16 GB,
the memory that this machine leaves it beside other runs, so the variant has no GDS and no sign-off run has
judged the patched layout. The figures after the ECO below are the ECO session's own, on sign-off's parasitics
for unchanged nets and placement estimates for the nets that the edits changed.

Cause and fix
-------------

Port registers in top run 17 were up to 92.0 ps early at SS and up to 80.3 ps late at FF. The long clock nets of
the weight skid buffer and the weight distribution over the west tiles are mostly wire, whose delay does not scale
with the corner as the cells do. The stage first mends clock slew, then delays the early port registers:

- Clock slew: a net whose far loads see more than 50 ps at TT gets the largest driver of its kind (BUFx24,
  ICGx5), and else a BUFx12f midway between the driver and those loads. Four rounds made 54 buffers and 23 upsized
  drivers. The tree's mean arrival moved with them, so 394 port registers were then over 50 ps at SS, all early.
- Port registers more than 35 ps early at SS get BUFx24 chains, one for each leaf net's group of early registers,
  sized by the latest register of the group: 101 buffers in two rounds.
- The APB bridge's scan flop fed from ``scan_in[6]`` gets two HB4xp67. The shift mode's hold there was -58.2 ps
  at SS, and the flow's constraints time the bridge on pclk only, so hold repair never sees the path.
- Repair: ``repair_design`` with the flow's 20% margins (111 buffers, 60 resized), setup repair (56 resized, one
  buffer) and hold repair with a 15 ps margin (456 buffers). Setup repair keeps every buffer (below).

::

   ECO clock slew round 0: 178 pins over 50.0 ps, 1 drivers upsized, 41 buffers
   ECO clock slew round 3: 56 pins over 50.0 ps, 8 drivers upsized, 0 buffers
   ECO after clock slew port skew slow: -86.3 to +61.1 ps, 394 of 1383 port registers over 50 ps
   ECO port clocks round 0: 52 early groups, 96 delay buffers
   ECO port register u_result_out.res_eos$_SDFF_PN0_/CLK at slow: +57.3 ps from the mean
   ECO bridge scan input u_apb_bridge.response$_SDFF_PN0_/SI: two hold buffers
   ECO nets rerouted: 1735

Results
-------

Before is ``signoff run --only clocks,electrical,slack`` on top run 17 with the constraints of this checkout.
After is the ECO session at the end of its edits (estimates, see above). The session counts clock slew at every
pin of the tree, buffer inputs too, where sign-off counts 8,344 register and macro clock pins.

.. list-table::
   :header-rows: 1

   * - check
     - before (sign-off)
     - before (ECO session)
     - after (ECO session)
   * - port registers, SS
     - 92.0 ps from the mean, 77 over 50 ps
     - -92.0 ps, 77 over
     - +57.6 ps, 3 over
   * - port registers, TT
     - 60.8 ps, 32 over
     - +60.8 ps, 32 over
     - +34.9 ps, 0 over
   * - port registers, FF
     - 80.3 ps, 25 over
     - +80.3 ps, 25 over
     - -36.0 ps, 0 over
   * - clock slew, TT
     - 258.2 ps, 23 pins over 60 ps
     - 412.9 ps, 135 pins over
     - 224.4 ps, 35 pins over
   * - data slew
     - 27 pins over 320 ps at SS, 4 at TT and FF
     - 28 pins at some corner
     - 0 pins
   * - setup, func SS
     - -159.7 ps, 70 endpoints
     - -159.9 ps
     - -122.4 ps
   * - setup, func TT
     - -4.0 ps, 1 endpoint
     - -5.2 ps
     - 0.0 ps (also at FF, as read; not explained)
   * - hold, func SS, TT, FF
     - -22.5, -16.9, -43.9 ps
     - -23.4, -17.8, -44.8 ps
     - +16.2, +15.1, +5.5 ps
   * - hold, shift SS at the bridge's scan input
     - -58.2 ps
     - not timed
     - not timed (two HB4xp67, about 126 ps at SS from their Liberty tables)

Detailed routing
----------------

``detailed_route`` on the patched database read guides for every net and started a whole new route. With the
timing data loaded it had reached 22.4 GB 16 minutes in, at 10% of its first pass, and we stopped it. The stage
now routes in a session of its own, and nets that kept their wires lose their guides first, which left 32,026
guides of 518,146. The first pass still moved at the pace of a full route, and memory grew with its progress:

.. list-table::
   :header-rows: 1

   * - threads
     - 10% of the first pass
     - memory when stopped
   * - 4
     - 2 min 40 s, 7.9 GB
     - 17.0 GB about 2 minutes later
   * - 2
     - 5 min 11 s, 7.4 GB
     - 16.5 GB about 4 minutes later

The full route of top run 17 took 69 minutes and 22.8 GB at six threads.

Open problems
-------------

- Detailed routing of the ECO within 16 GB. The variant has no ``6_final`` files, and sign-off of the patched top
  has not run.
- Setup at SS stays at -122.4 ps at ``op_tvalid`` into the operand skid buffer's clock gate enable, which sizing
  does not reach.
- Three result-link registers (``res_valid``, ``res_eos``, ``res_last``) are 57.5 ps late at SS. Delay on other
  registers cannot mend a late one.
- Clock slew at TT over 60 ps remains on 35 pins: the clock port's input to the root buffer (224.4 ps, from the
  port's driving cell), the leaf inputs of the weight stage's write gate (up to 93.3 ps) and tile 12's weight
  distribution registers (up to 79.6 ps).
- The bridge's shift-mode hold fix rests on Liberty tables, not on a shift-mode timing run.
- The retry after DRT-1231 (global routes for the unwired nets, then the router again) has not run.
- ``global_route -start_incremental`` on a database read from disk holds no routes for the nets routed before, so
  removing a buffer stopped it (GRT-0703). Setup repair runs with ``-skip_buffer_removal``.
- ``make signoff`` does not run the stage yet. The sign-off configuration still reads the ``base`` variant.

On top run 18
-------------

The stage ran again on top run 18 (nets renamed, sign-off's parasitics of top run 18), from HEAD's scripts in a
work area of its own, with the edits on three threads and the router on eight, beside nothing larger than the
sign-off run. The edits and their global route ran to the end:

::

   ECO before port skew slow: -19.2 to +19.0 ps, 0 of 1383 port registers over 50 ps
   ECO before clock slew typical: 157.9 ps worst, 53 pins over 60 ps
   ECO before data slew: 27 pins over their limit at some corner
   ECO before slack slow: setup -35.4 ps, hold -21.8 ps
   ECO after port skew slow: -23.5 to +22.2 ps, 0 of 1383 port registers over 50 ps
   ECO after clock slew typical: 141.8 ps worst, 2 pins over 60 ps
   ECO after data slew: 1 pins over their limit at some corner
   ECO after slack fast: setup 0.0 ps, hold -1.1 ps
   ECO nets rerouted: 1496

The two clock pins left are the root buffer's input from the clock port (141.8 ps, set by the port's driving
cell in the flow SDC) and one delay buffer (79.4 ps). Detailed routing then took 15 minutes to its first pass and
32.5 GB at its peak, and its third optimization iteration left 29 violations (25 shorts, 3 end-of-line keep-outs
and one end-of-line spacing, all on M2), which five more iterations did not change:

::

   [INFO DRT-0199]   Number of violations = 34.
   [INFO DRT-0199]   Number of violations = 29.
   Viol/Layer          M2
   EOL                  1
   Short               25
   eolKeepOut           3

We stopped it there, since the remaining iterations would have ended after the session's time for a sign-off run.
Unchecked: where the shorts sit and which edit placed the cells involved.

Whole new route on top run 18
-----------------------------

The route step now removes every signal net's wires and routes them all again from their guides, with the flow's
router options. On the edited database of top run 18 above, on eight threads (CPUs 5-12), 47,539 nets lost their
wires, and the router went from 17,812 violations after its first pass to none after the seventh iteration, in
43 minutes and 23.4 GB at its peak. ORFS's final report and GDS followed in the variant, so the stage now ends in
``6_final`` files.

::

   ECO nets whose wires were removed: 47539
   [INFO DRT-0199]   Number of violations = 17812.
   [INFO DRT-0199]   Number of violations = 2525.
   [INFO DRT-0199]   Number of violations = 0.

Sign-off's timing checks on that layout (``signoff run --only parasitics,slack,clocks,electrical,antenna``, in the
run's clone at c7ab1ae with the functional SDC of d72f9ad), against top run 18 without the ECO:

.. list-table::
   :header-rows: 1

   * - check
     - top run 18
     - top run 18 with the ECO
   * - clocks
     - clock slew 112.1 ps at TT on 5 pins
     - pass: clock slew and port registers at every corner
   * - slew, SS
     - 27 pins over 320 ps, worst 572.5 ps
     - 19 pins, worst 424.3 ps (``u_wt_skid.m_tdata[19]``'s D), 10 of them behind hold cells
   * - setup, func SS
     - -420.4 ps at ``scan_in[6]`` into the bridge (old scan structure)
     - -588.6 ps there, 84 endpoints
   * - hold, func FF
     - -18.5 ps, 86 endpoints
     - -2.7 ps, 1 endpoint
   * - hold, shift
     - -101.4 ps at SS at the bridge's scan input
     - -41.7 ps at FF, ``u_regs.ack`` into the bridge's acknowledge synchronizer, 26 endpoints

The clock fixes held through the new route. Three classes were left: slew on nets that the new route made longer
than the session's estimates, the bridge's scan input of the old structure, and shift-mode hold into the bridge,
which runs on ``clk`` behind the test clock mux in that mode while the functional constraints time its inputs as
``pclk`` crossings without a hold check.

Shift-mode hold and slew in the stage
-------------------------------------

The edits now start with an sta session of the shift mode on the routed netlist at SS and at FF. Endpoints under
the hold margin that the functional constraints leave without a hold check, or with over 100 ps to spare, get
HB4xp67 cells ahead of them where their functional setup has room. On top run 18 that found 29 such endpoints
among 536 (the bridge's scan input, its acknowledge synchronizer and its read-data registers). After the hold
repair, slew and capacitance are repaired once more at twice the flow's margin, with the nets from the input
ports to their registers kept at the flow's margin. A first try that doubled the margin for every net buffered
604 nets and left hold at -11.0 ps at FF on ``u_op_skid.skid_data_q[72]``, which hold repair could not mend
against the port's setup at SS.
