Top run 21: skid buffer clock-gate enables from registers, and the ECO stage as the final layout
==================================================================================================

Commit 2351f42 (flow as top run 20, with the skid buffers' new clock-gate enables), from synthesis, in a clone
with the tile of tile run 6 adopted. Synthesis to the tree ran on five threads (CPUs 0-4), global routing on five
(CPUs 0-4), detailed routing and the final report on seven (CPUs 0-4, 13, 14).

Cause and fix
-------------

Sign-off of top run 18 failed setup at the skid buffers' clock gates: ``wt_tvalid`` into
``u_wt_skid.u_main_gate.u_icg_group8`` missed by -35.3 ps at SS, four such endpoints by 59 ps in all. The input's
0.4 ns budget counts from the port registers' clock, and the gate's clock pin is earlier than its registers by the
gated branch, so a path from the port into a gate enable has the budget less that branch. In top run 17 the same
class missed by -159.7 ps. The enables now come from the skid buffer's registers alone: an entry's data register
loads whenever the entry could take a beat, and the valid flags say whether it holds one. ``s_tvalid`` reaches
only the valid flags' D pins, whose clocks are the port registers'.

Tree and global routing
-----------------------

After the tree the top's registers spread 647.7 to 676.1 ps at SS on placement estimates (28.4 ps), tiles 21.9 ps.
The first hold repair stopped early (RSZ-0064, 276 buffers) and the repeated one took 74 more: setup -12.0 ps,
hold +8.8 ps on the flow's constraints.

Global routing had no overflow (M2 to M7 at 7.5 to 36.6% usage, 962,316 um). Setup repair at its start went from
-177.2 ps to -2.5 ps. On the global routes the top's registers spread 81.4 ps before the balance and 45.1 ps
after it (736.4 to 781.5 ps), tiles 23.8 ps, so the 25 ps target is missed again. The balance's target stayed at
the latest sink of its first round (742.4 ps), and the few registers above it were not brought back. After the
final hold repair (1,035 buffers): setup -28.2 ps, hold +7.7 ps. The stage took 70 minutes.

::

   TILE CLOCK slow: top registers 661.2 to 742.5 ps (81.4) mean 693.9, tile registers 677.2 to 740.9 ps (63.7)
   Clock balance round 0: target 742.4 ps at the slow corner, 33 delay buffers
   Clock balance round 5: target 742.4 ps at the slow corner, 0 delay buffers
   TILE CLOCK slow: top registers 736.4 to 781.5 ps (45.1) mean 748.6, tile registers 737.2 to 761.1 ps (23.8)
   worst slack max -28.20
   worst slack min 7.67

Detailed routing
----------------

The router went from 17,356 violations after its first pass to none, on seven threads. ORFS's final report on the
routed top gave setup -31.6 ps at SS (``u_weight_stage.write_beat_q[2]``) and hold -16.9 ps at FF
(``g_tile[15].u_tile/rst_n``).

Sign-off before the ECO
-----------------------

``signoff run`` on the routed top before the ECO (a clone whose ``eco`` folder pointed at the ``base`` results,
five threads; stopped in its drc check once the ECO's layout was there). Passed: lock, placement, size, structure,
design, grid, lvs, equiv and rtl (their pending rows are no longer needed), crossings, power, coverage, routing, ir,
bench, macros, parasitics, corners, gatesim, exceptions, constrained, sdc. Open or failed:

- slack: setup -79.1 ps func SS from ``scan_in[6]`` into ``g_tile[12].g_chain_head.u_scan_lockup``'s D pin, a scan
  path that the functional SDC did not yet except, then -31.6 ps at ``u_weight_stage.write_beat_q[2]`` and three
  clock gate enables near -25 ps; hold -16.9 ps func FF (15 endpoints, the tiles' reset registers), -39.9 ps shift
  FF from ``core_in_reset_q`` into the bridge's acknowledge synchronizer (31 endpoints).
- clocks: four chain-head lockup latches, clocked from ``scan_in``'s port budget, up to 71.5 ps late at SS
  (``g_tile[10]``); clock slew 105.2 ps at TT on 22 of 8,352 pins (``u_wt_skid.skid_data_q[146]``).
- electrical: 27 pins over 320 ps at SS, worst 526.1 ps at ``load_slew11686/A`` on the ``test_mode`` net to twelve
  tiles.

The skid buffers' clock-gate enables from ``wt_tvalid`` and ``op_tvalid`` are gone from the report.

ECO
---

The ECO stage of ab605fc (``make top-eco``, ten threads on CPUs 5-14) ran on the routed top with the flow's own
parasitics. Its session figures, with placement estimates on the changed nets:

::

   ECO before clock slew typical: 247.3 ps worst, 78 pins over 60 ps
   ECO before data slew: 27 pins over their limit at some corner
   ECO before slack slow: setup -31.6 ps, hold 5.5 ps
   ECO before slack fast: setup 66.6 ps, hold -16.9 ps
   ECO shift hold: 475 endpoints short in shift, 28 of them not held in the functional mode
   ECO clock slew round 0: 40 pins over 50.0 ps, 0 drivers upsized, 13 buffers
   ECO nets rerouted: 2705
   ECO after slack slow: setup 0.0 ps, hold 16.4 ps
   ECO after slack fast: setup 66.6 ps, hold 15.0 ps
   ECO after data slew: 10 pins over their limit at some corner

The whole new route took 33 minutes and 24.3 GB and ended with no violation. Two earlier tries of the stage on
this run were stopped after their edits: one mended the clock slew at the tree's buffer inputs in ten rounds and
made six port registers up to 99.8 ps late, and one moved the late lockup latches' clock pins up a level, which
overshot to 79 ps early at FF.

Sign-off after the ECO
----------------------

``signoff run signoff/jmm_top.toml`` on the ECO's layout, in the run's clone at b23d5e7 (four threads), 79 minutes:
SIGNOFF FAIL. 23 checks passed, among them clocks (clock slew at TT and port registers at SS, TT and FF), drc,
lvs, equiv, rtl, crossings, ir (VDD 1.89%, VSS 1.97%), power (305.1 mW), gatesim, mutants and coverage; equiv,
rtl and clocks failed only on their pending rows, which are now removed. Open:

.. list-table::
   :header-rows: 1

   * - check
     - before the ECO
     - after the ECO
   * - setup, func SS
     - -79.1 ps, 39 endpoints, 461.5 ps in all
     - -43.5 ps at ``u_wt_skid.u_skid_gate.u_icg_group19``'s enable from ``u_wt_skid.m_tdata[256]``, 37 endpoints,
       391.6 ps in all
   * - hold, func FF
     - -16.9 ps, 15 endpoints
     - -1.7 ps at ``u_operand_buffer.u_opbank1``'s write data, 3 endpoints
   * - hold, shift
     - -39.9 ps at FF, 31 endpoints
     - -1.7 ps at FF (the same 3 endpoints), none at SS and TT
   * - clock slew, TT
     - 105.2 ps on 22 pins
     - pass
   * - port registers
     - 71.5 ps at SS, 4 lockup latches
     - pass
   * - data slew, SS
     - 27 pins, worst 526.1 ps
     - 16 pins, worst 524.7 ps (``load_slew11686/A`` on the ``test_mode`` net)

The setup miss left is a path that the flow's timing placed at 0.0 ps in the ECO session: ``wt_tdest`` in the skid
buffer's main register selects one of 64 slot flags in the weight stage, which gives ``wt_ready``, and the skid
buffer's ``consume`` feeds both its gate enables, whose clock is early. ``wt_tdata`` and ``op_tdata`` into the
skid registers miss by -34.0 and -31.6 ps against the same 0.4 ns budget that hold repair uses at FF. The check
``levels`` failed because the tile's report was written before the RTL change, and ``record`` because
``runs/signoff.csv`` holds top run 15's figures.

The project's checks on the final netlist and layout: scan shift PASS (8 chains, 44,976 flops, 25 lockup latches),
four-state reset PASS, reduction latency PASS (8 cycles), scan-path proof PASS (five properties), SLVT share PASS
(0.85% of 348,524 cells).

Second ECO variant
------------------

The ECO stage of d88f203, which adds midway buffers for pins that repair_design leaves over their slew limit and
counts the scan ports among the port registers, ran on the same routed top in a work area of its own (edits on one
thread, router on ten, 34 minutes, 24.1 GB, no violation). Its sign-off run (a clone at ce3121a, eight threads, 47
minutes) gave the same 23 passes, and ``levels`` passed once the tile's sign-off had run again on this RTL
(``SIGNOFF PASS jmm_tile``, tile run 6's layout). Against the first variant:

.. list-table::
   :header-rows: 1

   * - check
     - ECO of ab605fc
     - ECO of d88f203
   * - setup, func SS
     - -43.5 ps, 37 endpoints, 391.6 ps in all
     - -81.9 ps from ``wt_tdata[155]`` into ``u_wt_skid.m_tdata[155]``, 31 endpoints, 615.8 ps in all
   * - hold, func and shift
     - -1.7 ps at FF, 3 endpoints
     - met (+1.0 ps)
   * - data slew, SS
     - 16 pins, worst 524.7 ps on the ``test_mode`` net
     - 12 pins, worst 557.6 ps at ``input433/A``
   * - clocks, drc, ir, power
     - pass (305.1 mW)
     - pass (305.1 mW)

The midway buffers cleared the ``test_mode`` net. The slew misses left sit at the input port buffers' A pins, on
the wire from the pin to a buffer that placement put near its loads, and the setup misses at the stream ports move
with each new route by some tens of picoseconds. Both causes are in the placement of the port buffers and skid
registers, not in the ECO: a port buffer fixed at its pin and the skid registers held at the west edge would
answer them. A third try of the stage, which moved late lockup latches up the clock tree, was stopped after its
edits (see above).
