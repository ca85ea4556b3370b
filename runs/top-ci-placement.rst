CI placement of the top after the RTL fix
=========================================

This was the placement that ``make ci`` made until CI stopped the top at its floorplan (see the record "CI time
on a clean checkout"): the top with the reload and scale paths cut in the RTL (see
``top-07-placed.rst``), the top's own scan chains stitched, against views of the placed tile. It ran in
``build/ci/jmm_top`` with 4 threads.

::

   floorplan check: all passed
   cells 5573 um2, 20.7% of the free area
   wns max -264.65
   g_tile[15].u_tile/scan_in[0] (jmm_tile)  880.26 1144.90 -264.65 (VIOLATED)
   g_tile[1].u_tile/scan_in[0] (jmm_tile)    880.26  964.87  -84.61 (VIOLATED)
   u_scheduler.target_select_q[10]$_SDFF_PN0_/D  940.98  951.57  -10.59 (VIOLATED)

The functional paths now miss by 10.6 ps at most, against 79.2 ps in run 7, and the reduction's scale path
no longer appears. The two worst endpoints are scan-chain inputs of tiles, which the tile's timing view holds
to the 1 GHz port budget because the view does not know that ``scan_en`` is low in functional operation.
They run across a tile from the end of one chain segment to the start of the next and were not yet
buffered by repair at this stage. ``signoff run --early`` passes on this database once the scan-shift SDC
gives the stream outputs the specification's 10 fF.
