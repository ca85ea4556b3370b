Top run 7: placed with the routed tile's views
==============================================

Run 7 placed ``jmm_top`` with the views of the routed tile (67.392 x 60.21 um) in place of an interim
abstract, which shrank the die to 384.57 x 268.84 um (1.430:1). The floorplan check passed: channels of
7.992 um between tile columns and 7.902 um between tile rows, all macros in their orientations, strips
empty, pins on their sides.

::

   placed: 30,692 logic cells, SLVT 4.0%, 8,100 sequential, 4,137 buffers, 10,051 taps and end caps
   [INFO PSM-0040] All shapes on net VDD are connected.
   STA 3_place: WNS -79.2 ps, TNS -1,633.8 ps, 75 failing endpoints
   -79.2 u_scheduler.entry_q[0][47] -> u_wt_skid.m_tvalid
   global route probe: 0 overflow; WNS -156.4 ps with global-route parasitics

Two path families failed. The reload decision ran from the scheduler's segment window through a 64:1 mux
of the slot-full flags, the weight stage's bank-conflict check and the weight skid's pop into its clock
gate, 24 levels and about 170 um to the skid at the west edge. The scale of the reduction was one register
fanning out to the rounding logic of all eight columns across the spine.

Fix, in the RTL: the reload target is kept one-hot in registers, a weight beat that meets a reload waits in
the weight stage's write register so the skid's pop no longer depends on the reload decision, and each
column registers its own scale with the scale-dependent exponent terms a stage earlier. With ideal clocks
after synthesis the reload family went from +210 ps (18 levels) to no path into the skid, and the scale
family disappeared. The placed figure after the change is in the next run.
