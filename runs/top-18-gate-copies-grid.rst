Top run 18: clock gate copies, the grid for the bump map, and sign-off's functional-mode scan exceptions
========================================================================================================

Commit c7ab1ae, from synthesis, in a second clone with the tile of tile run 6 adopted (``make tile-adopt``), on
six threads (CPUs 0-5). Before global routing the clone's ``PRE_GLOBAL_ROUTE_TCL`` went back to
``legalizer.tcl`` (8c9bfa7), after a probe had shown clock nets on M5-M7 worse than on all layers. The scan
structure is still the old one (top segment and lockup latches ahead of the tiles), so the RTL comparison and the
bridge's scan input fail as in top run 17.

Clock
-----

151 clock gate copies stand beside their register groups. The balance gave a tree of 626.6 to 655.4 ps at SS on
placement estimates (28.8 ps). On global routes it spread 637.6 to 829.1 ps (191.5 ps) before the balance there,
and the balance, whose target now falls to the latest sink as the routes change, brought it to 789.0 to 825.9 ps
(36.9 ps), tiles 22.3 ps. In top run 17 the same step ended at 145.6 ps.

::

   Clock balance round 1: target 829.0 ps falls to the latest sink at 804.5 ps
   Clock balance round 2: target 804.5 ps falls to the latest sink at 794.9 ps
   TILE CLOCK slow: top registers 789.0 to 825.9 ps (36.9) mean 801.5, tile registers 790.5 to 812.8 ps (22.3)

Power grid and bump map
-----------------------

Eight M8 pairs a tile row at 1.8 um, M9 at 1.8 um on a 6 um pitch and the register file's stacks at eight cuts,
fed from the bump map of the integration notes (880 VDD and 817 VSS points). A PSM probe on top run 17's
placement with sign-off's resistances and powers gave 1.84% and 1.96%; sign-off's ir check on this run gave 1.89%
and 1.97%.

Sign-off
--------

The run's database was written before the fix of d72f9ad, and 334 clock delay nets shared their names with
buffers, so the netlist that sign-off writes did not read back and those nets had no parasitics.
``flow/top/net_names.tcl`` renamed the nets in ``6_final.odb`` (wires and connections unchanged), and the
sign-off run below read that database, with the functional SDC of d72f9ad (false paths to SI pins inside each
clock).

.. list-table::
   :header-rows: 1

   * - check
     - top run 17
     - top run 18
   * - IR drop VDD / VSS
     - 2.70% / 4.12%
     - 1.89% / 1.97%
   * - port registers from the mean, SS
     - 92.0 ps, 77 over 50 ps
     - passes at SS, TT and FF
   * - clock slew at TT
     - 258.2 ps, 23 pins over 60 ps
     - 112.1 ps at ``u_weight_stage.write_data_q[13]``, 5 pins over
   * - data slew at SS
     - 27 pins, worst 428.2 ps
     - 27 pins, worst 572.5 ps at the port buffer ``input97``
   * - setup, func SS
     - -326.6 ps (``scan_in[6]`` into the bridge)
     - -420.4 ps on the same path; 4 other endpoints, 59 ps in all
   * - hold, func FF / shift SS
     - -43.9 ps / -58.2 ps
     - -18.5 ps (``op_tdata`` into the operand skid buffer) / -101.4 ps (bridge scan input)
   * - equiv and rtl
     - 16 tile ``scan_in[0]`` pins
     - the same 16 pins (old scan structure)
   * - detailed routing
     - 0 violations
     - 0 violations

Flow times: clock tree 7 min, global routing with the balance and repair 67 min, detailed routing 64 min at
24.5 GB peak.

The flow's final report gave a worst setup slack of -49.19 ps, against sign-off's -420.4 ps. Sign-off's worst path
runs from ``scan_in[6]`` into the bridge's SI pin under the 1 ns clk-to-pclk bound, which the flow SDC leaves out
(false path from ``scan_in`` to ``pclk``), so the two still disagree on this run's scan structure; the structure of
c6d2897 has no such path. The flow also read its port delays against the mean arrival before the global-route
balance, which raised the tree by 164 ps. The worst paths of both modes were not compared one by one.
