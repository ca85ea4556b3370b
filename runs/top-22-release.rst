Top run 22 and tile run 7: the release 1.0 build
================================================

Both levels from a clean checkout into an empty build folder, at the commits listed in the release notes (908ad57
for the tile, cd10b3a for the top's flow, 3195d86 for the sign-off runs and checks). The tile ran on six threads,
the top's flow and ECO stage on twelve (CPUs 2-13), the sign-off runs on eight.

Flow
----

The tile took 35 minutes to its views, 19 of them in detailed routing. The top repeated top run 21 up to its
routed database: after the tree the registers spread 647.7 to 676.2 ps at SS (28.4 ps), setup -12.0 ps and hold
+8.8 ps after 276 and 74 hold buffers; on the global routes 45.1 ps after the balance, setup -28.2 ps and hold
+7.7 ps; the router went from 17,356 violations to none. Global routing took 74 minutes and detailed routing
50 minutes (26.3 GB at twelve threads).

::

   TILE CLOCK slow: top registers 736.4 to 781.5 ps (45.1) mean 748.6, tile registers 737.2 to 761.1 ps (23.8)
   worst slack max -28.20
   worst slack min 7.67

ECO stage
---------

The stage of cd10b3a added the stream port drivers: 4 channel buffers and 448 BUFx6f beside weak buffers on the
port chains before the edits, 15 and 11 after the repairs. It moved one port register, ``u_wt_skid.m_tdata[257]``,
162.7 um to the centre of its loads and onto a copy of its clock gate. Its own estimate after the edits was setup
-8.4 ps at SS, hold +16.4 ps at SS and +15.0 ps at FF. The whole new route ended with no violation in 51 minutes.

::

   ECO port register u_wt_skid.m_tdata\[257\]$_DFF_P_: setup -31.6 ps, moved 162.7 um to its loads
   ECO stream ports (after the repairs): 15 channel buffers, 11 wire buffers
   ECO after slack slow: setup -8.4 ps, hold 16.4 ps
   ECO after slack fast: setup 66.6 ps, hold 15.0 ps

Sign-off
--------

The sign-off of the top found the moved register's paths far worse than the estimate. The register is an SDFHx1,
and from its new place its QN drives 43.0 fF of wire back to the buffer that stayed by the channel (566.3 ps slew),
so every skid gate enable behind the slot lookup starts 220 ps late:

::

   fail setup/func/SS: -0.63816 ns (at least 0), u_wt_skid.m_tdata[257]$_DFF_P_/QN to
     u_wt_skid.u_skid_gate.u_icg_group19/ENA; 186 of 11131 endpoints miss, by 30.87 ns in all
   fail slew/func/SS: 34 pins over; worst place10177/A 0.711 ns (at most 0.32)

The stage's session reads the routed top's parasitics and re-estimates only the nets that an edit changes. Moving
a cell changes no net, so the register's wires kept the short parasitics of its old place. The same edit step
without the move (the stage of dcbe7d9, in a separate work area) gives the same estimate, -8.4 ps, so the estimate never saw
the move at all. The move is withdrawn. The stream port drivers did what they were for: ``wt_tdata[155]`` into
``u_wt_skid.m_tdata[155]``, -81.9 ps in top run 21's second ECO variant, meets setup by +16.7 ps.

.. list-table:: Top run 21 (second ECO variant) against top run 22
   :header-rows: 1

   * - figure
     - top run 21, ECO of 501decc
     - top run 22, ECO of cd10b3a
   * - setup func SS
     - -81.9 ps, 31 endpoints
     - -638.2 ps, 186 endpoints
   * - setup func FF
     - met
     - -108.2 ps, 3 endpoints
   * - hold
     - +1.0 ps
     - +2.9 ps
   * - slew pins over 320 ps at SS
     - 12
     - 34
   * - port wire ``wt_tdata[155]``
     - -81.9 ps
     - +16.7 ps

Not checked: the route and sign-off of the stage without the move, whose edit step ended (``6_eco_grt.odb``) and
was left for the next run.

The stage without the move was routed afterwards in that work area (twelve threads, no router violation) and
timed in a probe session at SS with the flow's own parasitics of that layout and the functional SDC, not by
sign-off. It still misses: -316.1 ps at ``u_op_skid.m_tdata[81]``, -282.6 ps at
``u_wt_skid.u_skid_gate.u_icg_group19/ENA``, 60 endpoints in the report's first 60 of the ``clk`` group. So the
stage's optimism is not the move's alone: its estimate of -8.4 ps trusts the routed parasitics of nets that its
buffers and resizing lengthened. The cause in the op stream's skid registers has not been read yet.
