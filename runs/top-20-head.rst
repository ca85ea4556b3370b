Top run 20: the RTL lockup latches with ten cycles of setup from scan_in (stopped at global routing)
====================================================================================================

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

The session's end stopped the global-routing stage. It ran again from the tree's database on ten threads (CPUs
5-14). Its global route had no overflow (M2 to M7 at 18 to 37% usage), and ``repair_design`` added 1,276 buffers
for 915 slew misses in 700 s. Setup repair then began at -133.1 ps, at ``u_weight_stage.u_write_gate.u_icg_group1``'s
enable, with 175 endpoints failing. We stopped the run there, 15 minutes in, in favour of top run 21, which has the
same flow and the skid buffers' new clock-gate enables. Top run 20 has no routed database.
