Top run 23: the designed clock structure, from the tree to the global routes
============================================================================

Release 1.3 replaces the top's clock tree with a structure that the flow places by script (the specification's
Clock tree section): a root, a trunk on the spine's centre line with an H to four row taps, a BUFx12f beside
each tile pin, and spine and channel leaf roots under which the tree builder makes the leaf trees. We ran the tree
stage four times on release 1.2's placement (top run 22's ``3_place.odb``, whose inputs are unchanged), as flow
variants ``cts1`` to ``cts4`` at eight threads, changing only the balance. The fourth went on to the global route
stage. Figures are at SS on the flow's placement estimates unless named.

Structure
---------

``report_clock_structure`` on variant 4 after the tree gives each level's output at SS (FF in brackets):

=====================  =====  ======================  ============
level                  cells  arrival (ps)            spread (ps)
=====================  =====  ======================  ============
root                   1      35.1 (20.4)             0
centre                 1      110.3 (77.0)            0
splits                 2      157.6 to 157.7          0.1
row taps               4      196.1 to 196.9          0.8
spine leaf roots       4      232.8 to 234.4          1.6
channel leaf roots     13     255.6 to 275.4          19.9
tile drivers           16     242.6 to 260.5          17.9
tile pins              16     310.1 to 315.3 (212.2   5.2
                              to 218.7)
=====================  =====  ======================  ============

The row taps arrive within 0.8 ps of each other, so the trunk is balanced as drawn. The tile drivers differ by
the branch length (47.5 um to an inner tile, 122.9 um to an outer one), and the balance's delay buffers between
driver and pin bring the pins within 5.2 ps. The spine leaves take 47, 363, 443 and 42 sinks from rows 0 to 3
(gates, gate copies, ungated registers and lockup latches), and 13 channel leaves take 2 to 28 sinks each. The
tree builder ran on 275 nets: the leaf roots, every gate's output and the bridge clock. The tree has 1,714 clock
buffers (899 BUFx24 and 815 smaller ones after the trim) against 1,851 in release 1.2 at the same stage, and the
same 257 gates.

Balance and trim
----------------

.. list-table:: Variants of the balance after the tree
   :header-rows: 1

   * - variant
     - delay buffers
     - trim
     - top flip-flops after the balance
     - after the trim and repair
   * - 1
     - within 6 ps of the latest leaf, one buffer at least
     - none
     - 478.0 to 507.6 ps (29.5)
     - 482.0 to 511.5 ps (29.5); ``make check-skew``: top 29.5, both levels 36.2
   * - 2
     - within 14 ps
     - every early group one size down a round
     - 469.9 to 499.4 ps (29.5)
     - 62.9 ps after eight rounds; stopped
   * - 3
     - within 12 ps, rounded to the nearest of 24 ps steps
     - ladder, leaf-only drivers
     - 471.9 to 513.3 ps (41.4)
     - 473.7 to 507.4 ps (33.7)
   * - 4
     - as variant 1
     - ladder, leaf-only drivers, bypass of late chain ends
     - 478.0 to 508.6 ps (30.5)
     - 473.7 to 500.8 ps (27.2); ``make check-skew``: top 27.2, both levels 34.3, each tile 16.8

The first trim stepped every early group down, and a smaller buffer is often faster on a light leaf net, so the
spread grew. A probe on variant 1's tree then measured each size against a BUFx24 on 132 leaf nets of 5 to 40
registers, by resizing 12 of them to each size at once:

::

   BUFx12f -8.9   BUFx16f -6.4   BUFx6f -5.1   BUFx10 -4.3   BUFx4f -2.6   BUFx12 -2.4
   BUFx8   -0.8   BUFx24   0.0   BUFx5  +2.0   BUFx3  +4.5   BUFx4  +11.4  BUFx2  +11.9 ps

That order is the trim's ladder. Resizing a buffer that also drives the tree below it moved a whole subtree (a
group reached 570 ps), so only drivers whose loads are sinks and the tree builder's dummy inverters are resized.
On variant 1's tree the probe's trim took the top's flip-flops from 29.5 ps to 22.0 ps in 218 s. In variant 4 it
took 30.5 ps to 25.4 ps; the repair after it leaves 27.2 ps in ``make check-skew``. What is left sits in groups
the trim cannot move: leaf nets that also feed a buffer below them, gates that drive registers directly, and
late groups already on the fastest size. Variant 2's delay rule was rounded differently and overshot by up to
12 ps, which is why variant 4 keeps variant 1's.

The first ``make check-skew`` on variant 1's tree gave 83.7 ps, since the check's views estimated clock wires at
the platform's 51 ohm/um where the flow uses M5 (19 ohm/um). The views now estimate clock wires as the flow does,
and the check then gave 29.5 ps, the flow's own figure. The check's extracted views of a routed layout are
unchanged.

Hold repair after the tree added 400 buffers in variant 4, against 349 and 13 in variant 1 and in release 1.2.
Setup was -1.7 ps and hold +12.0 ps on the flow's estimates.

Global routes
-------------

The global route stage on variant 4 routed with no overflow, 946,256 um of wire against 962,316 um in release
1.2. The global routes moved the clock a long way from the placement estimates:

::

   TILE CLOCK slow: top registers 491.3 to 583.7 ps (92.5) mean 522.8, tile registers 497.1 to 559.3 ps (62.2)
   Clock balance round 0: target 573.2 ps at the slow corner, 122 delay buffers
   TILE CLOCK slow: top registers 567.3 to 601.7 ps (34.4) mean 581.7, tile registers 568.6 to 591.2 ps (22.6)
   CLOCK TRIM final: 1028 groups, sinks 566.1 to 592.3 ps (26.2), group means 566.1 to 592.3 ps (26.1)
   [ERROR EST-0104] inconsistent parasitics state

A session that routes variant 4's tree globally with the stage's settings and stops before any repair shows
where the estimates fail. The trunk arrives as drawn, since all four taps share it, but the row branches do not:

::

   CLOCK STRUCTURE clk_row slow: 4 cells, outputs 204.1 to 206.8 ps (2.7)
   CLOCK STRUCTURE clk_channel slow: 13 cells, outputs 257.6 to 343.2 ps (85.6)
   CLOCK STRUCTURE clk_tile slow: 16 cells, outputs 247.3 to 324.8 ps (77.6)
   CLOCK STRUCTURE tile pins slow: 317.2 to 378.9 ps (61.7)
   NET clk_root_net       hpwl  137.8 guides M4 8 M5 137 rule clock_upper
   NET clk_row0_net       hpwl  241.7 guides M4 152 M5 88 M6 98 rule clock_upper
   NET clk_row1_net       hpwl  241.9 guides M4 207 M5 145 M6 37 M7 18 rule clock_upper

The router puts the trunk on M5 rather than M7, which costs nothing in balance. It takes each row branch, 242 um
from one outer tile driver to the other, over 390 to 410 um of guides, mostly on M4 and M5 through the channels
around the tiles rather than on M6 over them, where the tile-to-spine wires already fill the tracks. The tile
drivers then arrive over 77.6 ps and the channel leaf roots over 85.6 ps. The trunk and branches' routes are
therefore what the next change must fix, by layer or by drawing them.

A second such session gave the clock nets above the leaves the layers M6 and M7 alone (``set_routing_layers
-clock M6-M7``). The branches then took 242 to 255 um of M6 each, the trunk M7, and the structure came back close
to its estimates, while the leaf trees' own nets, which the setting moves up too, did not:

::

   CLOCK STRUCTURE clk_row slow: 4 cells, outputs 163.4 to 165.1 ps (1.6)
   CLOCK STRUCTURE clk_channel slow: 13 cells, outputs 215.0 to 241.3 ps (26.3)
   CLOCK STRUCTURE clk_tile slow: 16 cells, outputs 203.8 to 227.9 ps (24.1)
   CLOCK STRUCTURE tile pins slow: 261.3 to 282.3 ps (21.1)
   TILE CLOCK slow: top registers 430.5 to 512.0 ps (81.5) mean 465.6, tile registers 441.7 to 462.8 ps (21.1)

It routed without overflow after 18 extra iterations, with 972,408 um of wire. A third session marked every
clock net but the trunk's and branches' as signal nets for the global route, to keep the range to the structure,
and gave the same routes to the micron, so the router finds its clock nets from the timing graph and not from the
nets' type. The stage now routes with ``-clock M6-M7`` (337a725). The leaf trees are balanced again on the global
routes, and what detailed routing does to them is the open question.

The balance on the global routes added 340 delay buffers, the mean insertion rose from 491 ps to 581 ps, and the
trim left 26.2 ps over the top's flip-flops. The tiles' pins, which the structure holds to 5.2 ps on
estimates, spread over 62 ps before the balance. The repair after the trim then stopped with EST-0104, so the
stage wrote no database. The trim's bypass, which destroys a cell and its net inside an incremental route, was
the first suspect and now runs on placement estimates only (09f0e98). But the release 1.3 build at 09f0e98
stopped the same way (27.3 ps after its trim on the global routes), and so did a session that routed variant 4's
tree globally, trimmed it with no bypass and repaired (``REPAIR ERROR EST-0104``). The resizing itself inside an
incremental route is what the repair cannot take, so the stage now balances with delay buffers alone and leaves
the trim to the last ECO round. The same trim followed by a repair on release 1.2's final layout and its
extraction, as that round runs it, passed with and without the bypass.

Not measured
------------

- No variant was routed in detail, so the routed skew of the new structure is not known. The release build from
  a clean checkout, begun at 279c90c and resumed at 09f0e98 from the tree stage, carries it on.
- Clock power, the port registers against the mean, and hold buffers after global routing.
