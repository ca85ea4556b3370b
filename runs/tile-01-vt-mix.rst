Tile run 1: SLVT share at synthesis
===================================

The first synthesis of ``jmm_tile`` left all three threshold flavours open to ABC.

::

   synth_stat: 17097 cells, 2146.3 um2, sequential 668.1 um2 (2291 DFFHQNx1)
   Vt mix: LVT 3348, RVT 7651, SLVT 6098

SLVT was 35.7% of the cells, over the 32% limit, before any repair had added its own. ABC picks SLVT
wherever it is faster, not where a path needs it.

Fix: synthesis maps to LVT alone (the other flavours are in ``DONT_USE_CELLS`` for that stage only) and
repair may then swap a cell to SLVT or RVT by slack. Run 2 synthesized 17,162 cells, all LVT, and the
routed tile of run 4 holds 75 SLVT cells (0.4%).
