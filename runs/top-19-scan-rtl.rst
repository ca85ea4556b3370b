Top run 19: lockup latches in the RTL, stopped at global routing
================================================================

Commit c6d2897, from synthesis, in a third clone with the tile of tile run 6 adopted, on five threads (CPUs
10-14). Against top run 18 it adds the RTL lockup latches ahead of the tiles with the top's segments stitched at
the chain tails, the repeated hold repair, the constraints read again after the global-route balance and the
clock nets on all layers. After the tree the flow SDC of 58c7ab5 (ten cycles of setup from ``scan_in``) was
copied into the clone, so the global-route stage read it in ``grt_clock.tcl``; the earlier stages used
c6d2897's.

The tree after CTS spread 642.3 to 669.4 ps at SS on placement estimates (27.0 ps), tiles 20.2 ps. Hold after
the tree stopped at -125.9 ps at the eight lockup latches fed from ``scan_in``: the latch opens half a cycle after
the port's data, so the repair could find no setup margin for a hold buffer, in every round of the new loop.

::

   [INFO RSZ-0046] Found 8 endpoints with hold violations.
          0 |     156 |       0 |  0 |  +0.0% | -125.906 | -633.033 | g_tile[4].g_chain_head.u_scan_lockup.q$_DLATCH_N_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

On global routes the tree spread 603.2 to 794.3 ps (191.2) before the balance and 764.8 to 796.8 ps (32.0) after
it, tiles 21.4 ps. The repair that followed, on the constraints read again, found 333 setup endpoints (worst
-105.8 ps at ``wt_tvalid`` into the skid buffer's clock gates) and 574 hold endpoints, and inserted 804 hold
buffers. The incremental global route after that repair stopped with congestion, so the stage wrote no database:

::

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   Elapsed time: 1:35:02[h:]min:sec. CPU time: user 8066.80 sys 136.19 (143%). Peak memory: 3111616KB.

Unchecked: where the congestion sat; no congestion map was read. The ORFS repair at the start of the stage, on the
constraints written after the tree, spent 35 minutes on the eight latch endpoints. The next run takes the ten
cycles of setup from ``scan_in`` from synthesis on, so the repair after the tree can buffer those ports.
