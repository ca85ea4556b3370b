Top run 22: the clock rule through an incremental route
=======================================================

The release 1.3 plan keeps a rule of double width and double spacing on M6 and M7 on the upper part of the
clock tree, from the tree to the final layout. Release 1.2 took the tree's rules off before global routing,
because the maze router had stopped on a new net beside a ruled net (GRT-0183) in a trial on top run 16's
database. We tried the rule on release 1.2's routed base (``base/5_route.odb`` with ``5_route.sdc`` and the
flow's extraction of that layout), in a flow variant of its own, one session for the global routes and one for
the detailed route, four threads each.

Ruled nets
----------

The port net ``clk``, the tree builder's levels 0 to 2 of both trees under it (``clknet_0_clk`` to
``clknet_2_*_clk`` and ``clk_regs`` to ``clknet_2_*_clk_regs``) and the delay chains between them, which
include the chain that climbs the spine's centre line from the port. That is 45 nets, 1,183 um of routed wire
in the base (M2 2.5, M3 12.3, M4 280.0, M5 727.6, M6 121.0, M7 39.5 um). The rule was made and assigned as the
structure script does it:

::

   create_ndr -name c2_clock_upper -width {M6 0.064 M7 0.064} -spacing {M6 0.064 M7 0.064}
   C2 rule M6: width 64 spacing 64 (default width 32 spacing 32)
   C2 rule M5: width 24 spacing 0 (default width 24 spacing 24)

create_ndr fills the layers that it is not given with the default width and a spacing of 0, which both
routers read as the layer's own spacing.

Global routes
-------------

Three sessions were run, each with the same edits in its second pass: up to 30 BUFx4f buffers on signal nets
whose M6 or M7 guides share a gcell with a ruled net (at most three a ruled net, legalized near that gcell; 30 in
A and C, 10 in B, where fewer nets met the ruled nets there), 12
HB1xp67 cells ahead of ``wd_in`` pins of both operand banks in the hold strips beside the centre line (x 187.1
to 190.1 um and 194.5 to 197.5 um), then ``repair_timing -hold`` at a 15 ps margin, legalization with the
unchanged cells locked, wires removed from every net on a new or moved cell, and ``global_route
-end_incremental``.

- Trial A, the ECO rounds' case. The database as read, so the router holds the other nets' routes from their
  guides. A first incremental pass routes the ruled nets again under the rule, held to M6 and M7 for that pass.
- Trial B, the global-route step's case. Every net's wires removed, then a full ``global_route`` with the rule
  on the 45 nets and the stock clock layers (M4 to M7), then the edits.
- Trial C, release 1.2's own case. As B, but with the tree builder's rule ``CTS_NDR_0`` (default width, double
  spacing on every layer) on all 165 nets of the tree above its leaf nets.

No session stopped, and none reported GRT-0183 or any other error:

::

   A pass 1: [INFO GRT-0009] rerouting 42 nets.    [INFO GRT-0014] Routed nets: 42
   A pass 2: [INFO GRT-0009] rerouting 860 nets.   C2 pass 2 global_route -end_incremental (new nets) passed in 0.328 s
   B:        [INFO GRT-0014] Routed nets: 48960    [INFO GRT-0303] Global routing runtime = 00:07:58
   B pass 2: [INFO GRT-0009] rerouting 1457 nets.  C2 pass 2 global_route -end_incremental (new nets) passed in 25.836 s
   C:        [INFO GRT-0014] Routed nets: 48960    [INFO GRT-0303] Global routing runtime = 00:08:41
   C pass 2: [INFO GRT-0009] rerouting 1251 nets.  C2 pass 2 global_route -end_incremental (new nets) passed in 20.645 s

Every pass ended without overflow. Hold repair added 406 HB4xp67 cells in A (``Inserted 136 hold buffers``),
740 in B and 601 in C. After pass 2, 11 changed nets in A, 6 in B and 16 in C shared an M6 or M7 gcell with a ruled net,
and 752, 56 and 357 unchanged signal nets did so already. In B the router kept the ruled nets mostly on M4 and
M5 (94.5 um of M6 and 23.4 um of M7 guides), so A is the trial that puts the rule under load.

Three behaviours of the router matter for the flow:

- A full ``global_route`` on a routed database leaves every net that has wires: the first attempt at B gave
  ``[INFO GRT-0014] Routed nets: 0`` in 6 s.
- The incremental router takes a net again only when one of its pins moves to another gcell (0.57 um). A
  reconnected pin or a cell moved and put back gave ``rerouting 0 nets``, ``grt::add_net_to_route`` did
  nothing either, and a move of one site rerouted 8 of the 45 nets. Trial A moved each driver of a ruled net east 12 sites at a time
  until legalization left it in another gcell, and 3 of the 45 nets still kept their old routes.
- After ``read_db`` the other nets' routes come back as lower capacity, not demand (M2 546,709 against 823,738
  in a full route), so an incremental route does see the congestion of the routed layout.

Detailed route
--------------

On trial A's result the ruled and changed nets had no wires, and ``detailed_route`` routed them with the flow's
options around the kept wires of every other net:

::

   [INFO DRT-0199]   Number of violations = 2489.    (0th iteration; 322 Rect Only and 137 Metal Spacing on M6)
   [INFO DRT-0199]   Number of violations = 141.
   [INFO DRT-0199]   Number of violations = 75.
   [INFO DRT-0199]   Number of violations = 0.       (5th, stubborn tiles)
   [INFO DRT-0267] cpu time = 04:49:33, elapsed time = 01:17:39, memory = 21222.22 (MB), peak = 26535.85 (MB)

The router kept the rule. Every M6 and M7 wire of the ruled nets is 64 nm wide (163 shapes on M6, 80 on M7),
and no shape of another net, supply vias included, stands closer than 73 nm to one of them (80 nm at most ruled
nets, one track left free on each side).

.. list-table:: Ruled nets, base and trial A routed (um of wire)
   :header-rows: 1

   * - layer
     - base
     - trial A
   * - M2 to M5
     - 1,022.4
     - 458.4
   * - M6
     - 121.0 (32 nm)
     - 329.5 (64 nm)
   * - M7
     - 39.5 (32 nm)
     - 498.2 (64 nm)
   * - closest other net on M6 or M7
     - n/a
     - 73 nm

The kit does not allow that width. The technology LEF gives M6 and M7 ``WIDTHTABLE 0.032 0.16 0.288 0.416
0.544`` and 72 nm of spacing beside any wire wider than 33 nm, and the kit's deck forbids an even multiple of
the minimum width (M6.W.3, M7.W.3) and wants a V6 exactly as wide as its M7 (V6.M7.AUX.2). The detailed router
checks none of these. The deck's M5 to M7 rules, run by KLayout on the routed shapes of the ruled nets and,
apart, on those of every other net:

::

   ruled nets:  M6.W.3 192, M7.W.3 16, V6.M7.AUX.2 161, V5.M6.AUX.2 164
   other nets:  V5.M6.AUX.2 16985, M6.S.3 6, M6.S.4 6

V5.M6.AUX.2 marks every V5 in both sets, so it says nothing here. The other three classes appear only on the
ruled nets, so sign-off's DRC would fail on them. Double spacing at the default width (as ``CTS_NDR_0`` on
M6 and M7) or a width from the table (160 nm, with 72 nm of spacing) would not break them.

Not checked
-----------

- GRT-0183 did not recur in any configuration, release 1.2's rule included, so the trial cannot show what
  caused it on top run 16's database. We could not tell whether the installed OpenROAD is the build of that
  run.
- The fallback (fixed or special wiring of the upper part, and extraction of such wiring into the SPEF) was not
  tried, since the global routes passed.
- Trials B and C were not routed in detail, and no trial was timed after routing.
- A rule of double spacing at the default width, or 160 nm width, was not routed.
- The deck ran on shapes rebuilt from the database (M5 to M8 wires and vias), not on the merged GDS. The
  sign-off DRC did not run.
- The detailed route peaked at 26.5 GB (27.2 GB resident) and took 1 h 25 min at four threads, against 35 min
  at twelve for the base's full route.

Decision
--------

The rule stays on the upper part to the final layout, since the incremental global router did not stop in any
trial. Its width is the minimum, and only its spacing is doubled (0.064 um on M6 and M7), since the kit allows no
0.064 um wire there. A 0.16 um width from the table would lower the trunk's resistance five times, but was not
routed and stays untried.
