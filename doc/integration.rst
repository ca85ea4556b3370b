Willamette-JMM integration notes
================================

``jmm_top`` is delivered as a hardened ASAP7 macro of 384.568 x 268.840 um that runs at 1.0 GHz on one core
clock. It takes three AXI4-Streams from the abutting DMA on its west edge, sends one FP32 result row per operand
row to the activation unit on its east edge, and has an APB3 slave, the clocks, the resets and the scan ports
on its south edge. Sixteen ``jmm_tile`` macros and seven SRAMs are placed inside it.

These notes give what the chip team needs to place and connect the macro. The behaviour at the ports is
specified in the interface specification, and the arithmetic, the pipeline and the floorplan in the
specification. Where a rule is given there, these notes only point to it.

Views
-----

``make views`` builds the hand-off views from the final databases of both levels. Each Liberty view is written
in a session that loads only its own corner, so the fast view keeps its own clock-to-output times.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - view
     - files
     - notes
   * - GDS
     - ``jmm_top.gds``, the tile's GDS
     - The top's GDS holds the tile layout. The kit's SRAM macros have no layout, and their cells stay empty.
   * - LEF
     - ``jmm_top.lef``, ``jmm_tile.lef``
     - abstracts, with every layer that the macro uses blocked
   * - Liberty
     - ``jmm_top_slow.lib``, ``jmm_top_fast.lib``
     - SS (0.63 V, 100 C) and FF, from the ``func`` constraints
   * - netlist
     - ``jmm_top.v``, the tile's netlist
     - final netlists, the top instantiating ``jmm_tile`` and the SRAM macros
   * - SPEF
     - ``jmm_top_slow.spef``, ``jmm_top_fast.spef``
     - extracted from the final layout, one per corner
   * - SDC
     - ``jmm_top.func.sdc``, ``jmm_top.shift.sdc``
     - one file per mode

The SRAM timing models are typical only. The constraints give their cells twice the derate of the logic
(10% against 5%), and every timing figure that passes through an SRAM is an estimate.

Outline and pins
----------------

The outline is 384.568 x 268.840 um. Signals route inside on M1 to M7, and the supply mesh uses M8 and M9, so the
chip routes nothing over the macro. All outputs are driven from flops.

=====  ======  =====  ========================================================================================
edge   layer   pins   ports
=====  ======  =====  ========================================================================================
west   M6      556    ``op_``, ``wt_`` and ``desc_`` streams, facing the DMA
east   M6      274    result link: ``res_valid``, ``res_data``, ``res_tag``, ``res_eos``, ``res_last``,
                      ``res_credit``
south  M5, M7  103    ``clk`` within 4 um of the centre, ``rst_n``, ``pclk``, ``presetn``, ``apb_``, ``scan_en``,
                      ``test_mode``, ``scan_in``, ``scan_out``
=====  ======  =====  ========================================================================================

Supply
------

The macro's supply pins are the M9 straps of its M8 and M9 mesh, which reaches the tiles and the SRAMs through
M5 straps (the specification, section Power). The static IR drop of 3% per rail is shared out: 2.5% for the
top's own grid and 0.5% inside each tile.

The chip must place its bumps over the macro as below. The power grid and the IR figures assume this map, and
the top's 2.5% does not hold with fewer bumps or a different offset. Coordinates are in the macro's own frame,
with the origin at its south-west corner in R0.

=====================  ==========================================================================
item                   requirement
=====================  ==========================================================================
pitch                  50 um in x and y for each rail
VSS bumps              at (50 i, 50 j), so one VSS bump sits on the macro's origin
VDD bumps              at (25 + 50 i, 25 + 50 j), offset by half a pitch in both directions
pad                    16 x 16 um, on the macro's M9 straps of its own net
bumps at the edges     every bump whose pad overlaps the outline feeds the straps under it
=====================  ==========================================================================

Both rails are treated alike. A bump feeds each M9 strap of its net under its pad, modelled as points 2 um apart
along the pad's height, and a pad that overlaps the outline only in part feeds the straps under that part. The
feed points are generated from the placed top by ``flow/top/bump_sources.tcl`` into the sign-off configuration.
The SRAMs are counted at 6 mW per 64 x 256, 4 mW per 256 x 128 and 1 mW for the 32 x 46, on top of the power that
their models give at the workload.

Clocks
------

- ``clk`` (1.0 GHz) enters on the south edge at the centre, and the macro builds its own tree from there up the
  spine. The port budgets below are referred to ``clk`` as it arrives at the port registers, at the mean
  arrival of the tree. The chip's tree should therefore deliver ``clk`` to the pin early by the macro's insertion
  delay, as the top does for its tiles.
- ``pclk`` (100 MHz) clocks only the APB bridge and is asynchronous to ``clk``. The bridge and the register file
  exchange a four-phase request and acknowledge through synchronizers, so the two clocks need no relation.
- A test clock mux selects the bridge clock. With ``test_mode`` at 0 the bridge runs on ``pclk``. With
  ``test_mode`` at 1 it runs on ``clk``, and ``pclk`` reaches no register. ``test_mode`` is static and must be
  held at 0 in functional operation. Each mode has its own SDC, which disables the unused input of the mux.

Resets
------

``rst_n`` resets the whole core clock domain of the system, not the macro alone. The same reset must reach the
abutting DMA that drives the three streams and the result receiver, because the streams carry no framing and a
source or receiver that kept running would stay out of step after the reset (the interface specification,
section Resets).

- ``rst_n`` is asserted asynchronously and must be released synchronously to ``clk`` within its port budget, so
  that the macro and the receiver count the same edges after the release.
- The receiver returns its credits only from the first counted cycle after ``rst_n`` rises, the third rising
  ``clk`` edge, and holds ``res_credit`` low before it (the interface specification, section Credits).
- ``rst_n`` must stay low for at least 50 ns and ``presetn`` for at least four ``pclk`` periods. The derivation
  is in the specification, section Resets.
- ``presetn`` resets only the APB bridge. The core and its traffic are not affected.

Port timing
-----------

The budgets are the delay outside the macro, each way, which the SDC sets as input and output delays.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - ports
     - clock
     - budget
   * - ``op_``, ``wt_`` and ``desc_`` streams
     - ``clk``
     - 400 ps
   * - result link, ``res_credit`` included
     - ``clk``
     - 500 ps
   * - ``apb_`` ports
     - ``pclk``
     - 4.5 ns
   * - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - ``clk``
     - 500 ps
   * - ``presetn``
     - ``pclk``
     - 500 ps

The budgets above are for the ``func`` mode. In the ``shift`` mode every port is timed against ``clk`` at
100 MHz, with 4.5 ns outside the macro on the APB ports and 4 ns on the others. The constraints assume a BUFx4
driving every input, a load of 4 fF on each ``tready`` and 10 fF on the other outputs.

Result credits
--------------

The link has no backpressure. Each issued row takes one credit, and the shortest loop from issue back to a row
issued on the returned credit is 27 cycles. A receiver that registers ``res_valid`` and returns the credit from
a flop must therefore hold at least 27 credits for one row per cycle, and at most 255. Each extra cycle that the
receiver takes to return a credit adds one to the loop and to the credits needed. The cycle table is in the
interface specification, section Credits.

Weight blocks
-------------

Software that prepares the weight stream must keep two rules, both given in the interface specification,
section Ordering rules:

- Slot parity. Consecutive new blocks go to slots of opposite parity. Two new blocks of the same parity in a row
  cost 16 cycles per short segment in place of 8.
- Order. Blocks are sent in the order in which descriptors first use them. A block for a full slot sent ahead of
  the block of an earlier descriptor deadlocks the engine, with no error flag.

Scan
----

The top has eight chains. Chain c runs from ``scan_in[c]`` through the four chains of tiles 2c and 2c+1 and then
the top's own segment c to ``scan_out[c]``, with lockup latches where it passes between clock trees. In scan test
``test_mode`` is held at 1, so the APB bridge runs on ``clk`` and both reset synchronizers follow their pins, and
every chain shifts on ``clk``. ``scan_en`` at 1 selects shift. Shift and capture are timed at 100 MHz in the
``shift`` mode.

Each chain holds the 4,582 flops of its two tiles and about an eighth of the top's own, about 5,600 flops in
all, so a full load takes about 56 us at 100 MHz.
