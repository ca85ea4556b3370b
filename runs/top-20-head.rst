Top run 20: the RTL lockup latches with ten cycles of setup from scan_in (in progress)
====================================================================================

Commit 04f4f74, from synthesis, in a fourth clone with the tile of tile run 6 adopted, on five threads (CPUs
10-14). It differs from top run 19 by the flow SDC's ten cycles of setup from ``scan_in``, read from synthesis on,
and by the clock delay nets named apart from their buffers.

After the tree the top's registers spread 620.5 to 648.0 ps at SS on placement estimates (27.5 ps), tiles 20.7 ps.
The first hold repair stopped early as before (RSZ-0064, 242 buffers), and the repeated hold repair took up the
rest in one round (11 buffers): hold +5.8 ps, setup -12.7 ps on the flow's constraints. In top run 19 the eight
lockup latches fed from ``scan_in`` had stayed at -125.9 ps through every round.

::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 242 hold buffers.
   [INFO RSZ-0032] Inserted 11 hold buffers.
   worst slack max -12.72
   worst slack min 5.84

The run was in its global-routing stage when this record was written; its routing and sign-off have not run.
