Top run 1: placement diverged
=============================

The first placement of ``jmm_top`` stopped in global placement after 16 minutes:

::

   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation
   routability mode reverted 10 times at overflow 0.30 (GPL-0087), congestion 1.56 -> 1.22
   3_2 STA: WNS -1692.6 ps, all on scan_en

``scan_en`` is an input with the functional port budget, and it fans out to 135 clock-gate SE pins with no
buffering at that point, so the timing-driven placer chased a path that never runs at 1 GHz. The
routability mode reverted at the same overflow ten times and then diverged.

Fix: the flow SDC alone gives ``scan_en`` a 10-cycle multicycle, because it changes only in test mode,
where the chains shift at 10 ns; the sign-off SDCs hold it at 0 in ``func`` and time it at 10 ns in
``shift``. Routability-driven placement is off; the first global route of run 7 has no overflow.
