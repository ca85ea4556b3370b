Tile run 2: hold buffers on the scan paths
==========================================

The outline of run 2 was sized for 62% with an allowance of one BUFx2 for every four scan flops. After the
clock tree, hold repair at the fast corner needed far more:

::

   [INFO RSZ-0046] Found 893 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1075 hold buffers.
   setup WNS +18.58 ps, TNS 0; hold WNS +9.98 ps at FF
   cells 19339, area 2540.1 um2, utilization 65.97%

713 of the buffers drive SI pins. A scan path is one flop's QN to the next flop's SI over a few microns, so
it needs delay, not drive. The shift paths take about one buffer for every two scan flops.

Fix: the allowance became 0.5 BUFx2 per scan flop and the outline was sized again from the scan netlist,
67.392 x 60.210 um (core 66.312 x 59.130 um, 219 rows). ``make tile-check`` reads 61.99% starting
utilization with the allowance and 59.86% without it.
