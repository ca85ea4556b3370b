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
