Top runs 8 to 10: scan chains, clock tree and global route
==========================================================

Run 8 tried the top's scan and clock-tree scripts on the old RTL; runs 9 and 10 are the new RTL.

Scan
----

Flops are swapped to SDFHx1 after the floorplan, except the four reset-synchronizer flops and the three
first stages of the bit synchronizers, which stay off every chain. Chain c runs from ``scan_in[c]`` through
the top's segment c, then tile 2c and tile 2c+1, with DLLx1 lockup latches (transparent while ``clk`` is
low) where the chain passes between the top's tree and a tile's, 17 in all. Run 8 found three faults and
fixed them:

- a latch placed halfway between two tile pins lay inside a tile, and global placement threw it 200 um
  away with a 1,018 ps slew; a latch into a tile now starts 1 um outside its pin;
- the flow timed latch to tile ``scan_in`` at 1 GHz (-227.9 ps); the flow SDC gives those pins ten cycles,
  since the chains shift at 10 ns, and the sign-off SDCs are unchanged;
- ``test_mode`` is under case analysis in both modes, so no repair buffered it (472 to 492 ps slew on about
  100 pins); a hook before the placement repair lifts the case for that repair alone.

Run 9 walked each segment by location and crossed between clock-gate branches at almost every hop:

::

   [ERROR RSZ-0060] Max buffer count reached

with 8,749 hold buffers inserted and hold TNS still -37.6 ns. Run 10 chains the flops of one clock gate
together, gates in the serpentine order of their centres, so neighbours share a branch.

Placement and clock tree
------------------------

Run 9 placed the new RTL with no setup violation (worst slack +40.0 ps at SS, ideal clocks), the floorplan
check passing. In the tree, the SRAM clock pins are taken off before CTS and hung on ungated leaves after, and a
balancing step adds BUFx4 delay buffers to early branches, counting a tile as its pin arrival plus its own
insertion from the Liberty view.

.. list-table::
   :header-rows: 1

   * - run 10, after balance and repair
     - SS
     - FF
   * - top registers (ps)
     - 550.1 to 728.5
     - 349.0 to 444.5
   * - tile registers (ps)
     - 659.2 to 682.1
     - 405.6 to 431.3
   * - tile mean minus top mean (ps)
     - -4.3
     - -1.4

The two levels meet within 5 ps at both corners, but the top's own registers spread over 178.5 ps at SS
against the 25 ps target. Registers behind one clock gate lie within 1 to 20 ps; the spread is between gated
branches and in the 15-level ungated tree. Hold repair paid for it with 8,209 hold cells and stopped short:

::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   worst slack max -56.46
   worst slack min -163.09

The remaining hold misses are shift hops between APB-bridge flops, which the flow checks with the 300 ps
uncertainty of ``pclk`` although they shift only on ``clk`` in test mode.

Global route
------------

::

   [INFO GRT-0018] Total wirelength: 941214 um
   M2 33.00%  M3 37.02%  M4 29.19%  M5 29.69%  M6 19.06%  M7 6.80%  total 22.45%

No overflow on any layer after 18 extra iterations. Repair with global-route parasitics cleared setup
(-164.4 ps to 0) but hold stood at -177.3 ps, at the first flop of chain 0 behind ``scan_in[0]``, when the
session ended. Detailed routing, fill and GDS were not reached.

Next
----

The top's skew needs the gated branches balanced in the tree itself, not by delay buffers after it, and the
test-mode hold of the bridge needs its own check in the shift mode rather than ``pclk``'s uncertainty.
