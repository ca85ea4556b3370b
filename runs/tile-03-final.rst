Tile runs 3 and 4: routed tile
==============================

Run 3 took the resized tile to GDS. After placement, with ideal clocks and the scan flops, clock gates, 5%
derates and 30 ps of uncertainty in, it read setup WNS +49.9 ps at SS and TNS 0. Run 4 repeated the whole chain from the floorplan with a hold margin of
15 ps in place of 10.

.. list-table::
   :header-rows: 1

   * - figure
     - run 3
     - run 4
   * - setup WNS at SS, func (ps)
     - +21.6
     - +13.7
   * - hold WNS at FF (ps)
     - +6.75
     - +7.83
   * - hold buffers after CTS
     - 752
     - 1,630
   * - detailed-route violations at the end
     - 0
     - 0
   * - cells
     - 19,457
     - 20,298
   * - SLVT share
     - 0.4%
     - 0.4%

The worst setup endpoints are the enables of the row clock gates, fed from the ``rst_n`` pin through the OR
of the gate wrapper. The gates are clocked about 130 ps before their registers, so those port paths keep
about 190 ps of the 600 ps input budget.

950 more hold buffers bought 1 ps of hold after extraction, so the margin went back to 10 ps. The clock
tree's register skew is 30.6 ps at SS, above the 25 ps target, because the 28 gated branches are balanced
only coarsely; it is listed as open.
