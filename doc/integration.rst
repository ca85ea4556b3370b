Willamette-JMM integration notes
================================

``jmm_top`` is delivered as a hardened ASAP7 macro of 380.248 x 264.520 um that runs at 1.0 GHz on one core
clock. It takes three AXI4-Streams from the abutting DMA on its west edge, sends one FP32 result row per operand
row to the activation unit on its east edge, and has an APB3 slave, the clocks, the resets and the scan ports
on its south edge. Sixteen ``jmm_tile`` macros and seven SRAMs are placed inside it.

The macro is signed off at the release bars (release 1.4). Its figures here come from release 1.4, that is top
run 26 with the ECO stage's seven rounds and the tile of tile run 9, built in clean clones, unless another
run is named, and each table names its run. The behaviour at the
ports is given in the interface specification, and the design in the specification. These notes refer to
them rather than repeat them.

Outline and pins
----------------

The outline is 380.248 x 264.520 um (100,583 um2). Signals route inside on M1 to M7 and the supply mesh uses M8
and M9. The abstract obstructs M1 to M9 over the whole outline, so the chip routes nothing over the macro and
reaches it only at the edge pins and the M9 supply straps.

.. list-table:: Signal pins in the abstract of release 1.4 (top run 26)
   :header-rows: 1
   :widths: 8 8 8 46 30

   * - edge
     - layer
     - pins
     - ports
     - span (um from the south-west corner)
   * - west
     - M6
     - 556
     - ``op_``, ``wt_`` and ``desc_`` streams, facing the DMA
     - y 86.8 to 189.3
   * - east
     - M6
     - 274
     - ``res_valid``, ``res_data``, ``res_tag``, ``res_eos``, ``res_last``, ``res_credit``
     - y 55.3 to 201.5
   * - south
     - M5
     - 80
     - ``clk``, ``pclk``, ``rst_n``, ``presetn``, ``scan_en``, ``test_mode``, eight ``scan_in``, seven
       ``scan_out`` and 59 ``apb_`` pins
     - x 0.8 to 236.5
   * - south
     - M7
     - 23
     - one ``scan_out`` and 22 ``apb_`` pins
     - x 166.2 to 194.1

``clk`` is at x = 186.2 um, 4.0 um west of the centre, and ``pclk`` at x = 162.9 um (pin centres). The pin placer chooses
between M5 and M7 on the south edge, so the layer of each south pin is taken from the LEF. The 30
``apb_pwdata`` bits that no register reads (all but bits 2:1) sit at the south-west corner.

Clocks
------

- ``clk`` (1.0 GHz) enters on the south edge and the macro builds its own tree from there. The chip's tree
  should deliver ``clk`` to the pin early by the macro's mean insertion delay (the rows with an ideal edge
  below), so that the macro's registers see the chip's clock edge. The spread between the minimum and the
  maximum is the macro's own skew.
- ``pclk`` (100 MHz) clocks only the APB bridge and is asynchronous to ``clk``. The bridge and the register file
  exchange a four-phase request and acknowledge through synchronizers. ``pclk`` runs at most at an eighth of the
  frequency of ``clk``, which the minimum reset lengths assume, and it may stop between transfers while
  ``presetn`` is high.
- ``test_mode`` is static. At 0 the bridge runs on ``pclk``. At 1 a clock mux gives the bridge ``clk``, and
  ``pclk`` reaches no register.

The hand-off measures the arrival of the active clock edge at every register clock pin of the final layout
(``build/handoff/jmm_top/jmm_top.clock.*.txt``, written by ``flow/handoff_clock.tcl``), in one OpenROAD session
per corner. Each session loads that corner's Liberty alone (the platform cells, the tile's view and the SRAM
models), the SPEF extracted for that corner and the functional constraints. A pin's figure is the mean of its
early and late arrival under the 5% derate. The ``clk`` figures count the top's 8,295 flip-flops and lockup
latches and leave out the clock gates, the tiles and the SRAMs. A lockup latch counts at its falling edge less
half a period. The ``pclk`` figures count the APB bridge's 57 registers.

.. list-table:: Clock arrival at the register clock pins in ps, release 1.4 (top run 26 with seven ECO rounds), functional mode
   :header-rows: 1
   :widths: 8 20 12 12 12 12 12 12

   * - corner
     - clock port driven by
     - ``clk`` min
     - ``clk`` mean
     - ``clk`` max
     - ``pclk`` min
     - ``pclk`` mean
     - ``pclk`` max
   * - SS
     - ideal edge
     - 424.8
     - 508.7
     - 612.5
     - 133.1
     - 137.0
     - 148.0
   * - TT
     - ideal edge
     - 322.4
     - 395.0
     - 493.2
     - 101.0
     - 105.1
     - 110.1
   * - FF
     - ideal edge
     - 266.8
     - 330.2
     - 423.9
     - 83.0
     - 87.2
     - 91.0
   * - SS
     - BUFx4
     - 434.1
     - 518.7
     - 622.4
     - 151.2
     - 155.1
     - 165.2
   * - TT
     - BUFx4
     - 329.1
     - 401.7
     - 499.9
     - 112.4
     - 116.4
     - 121.5
   * - FF
     - BUFx4
     - 271.8
     - 335.0
     - 428.7
     - 90.6
     - 94.8
     - 98.6

The corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C). The rows with an ideal edge give the
insertion from the pin itself. The BUFx4 rows drive the clock ports with the buffer that the sign-off constraints
put on every input, and their ``clk`` means are the ones that the port budgets count from. The ``clk`` minimum
belongs to a lockup latch at every corner (at SS, 434.1 ps), and the maximum to a flip-flop of the weight
distribution, ``u_weight_dist.g_tile[12].data_q[14]`` (622.4 ps at SS). The flip-flops alone arrive at 491.3 to
622.4 ps at SS, a spread of 131.1 ps for the top's and for both levels' flip-flops (``make check-skew`` on release
1.4's layout), against 52.1 ps in release 1.3, whose mean at SS through the BUFx4 was 598.5 ps.

The Liberty views carry the insertion as the ``clk`` pin's clock tree paths, which the chip's tools read for the
macro's latency. At SS, in ``jmm_top.func.SS.lib``, the minimum path is 370.6 ps and the maximum 622.9 ps; at FF,
248.3 ps and 430.6 ps. The ``pclk`` paths are 127.4 to 146.3 ps at SS. Release 1.3's views gave 328.1 and 648.1 ps
for ``clk`` at SS.

Port timing
-----------

A result row leaves ``res_data`` 8 cycles after the tiles' partial-sum registers took its sums. ``make
check-latency`` counted 8 register stages on every path from the 1,536 tile ``psum_data`` pins to the 256
``res_data`` bits of release 1.4's final netlist.


A budget is the time spent outside the macro, each way. An input arrives at most the budget after the clock
edge, and an output must be valid the budget before the next edge. Both are counted from the clock edge as it
reaches the macro's register that is nearest the mean insertion of that clock at every corner, which the
constraints look up on the layout (the BUFx4 rows above). The minimum delay is 0 on every port, so an input
must not change before that edge, and an output does not change before it.

.. list-table:: Budgets outside the macro, each way, in the functional mode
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
   * - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - ``clk``
     - 500 ps
   * - ``apb_`` ports
     - ``pclk``
     - 4.5 ns
   * - ``presetn``
     - ``pclk``
     - 500 ps

.. list-table:: Budgets outside the macro, each way, in the shift mode
   :header-rows: 1
   :widths: 60 20 20

   * - ports
     - clock
     - budget
   * - every port but the ``apb_`` ports, ``presetn`` included
     - ``clk`` at 100 MHz
     - 4.0 ns
   * - ``apb_`` ports
     - ``clk`` at 100 MHz
     - 4.5 ns

In the functional mode ``scan_en`` and ``test_mode`` are held at 0. The budgets assume a BUFx4_ASAP7_75t_L
driving every input, and a load of 4 fF on each ``tready`` and 10 fF on every other output (10 fF on all outputs
in the shift mode).

Resets
------

``rst_n`` resets the whole core clock domain of the system, not the macro alone. The same reset must reach the
abutting DMA that drives the three streams and the result receiver, because the streams carry no framing and a
source or receiver that kept running would stay out of step after the reset (the interface specification,
section Resets). ``presetn`` resets only the APB bridge, and the core and its traffic go on.

Both resets are active low and may be asserted at any time. Both clocks must run while a reset is held, because
every register except the synchronizers takes its reset at a clock edge. At power-up both are asserted together.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 20 30 50

   * - reset
     - minimum low time
     - set by
   * - ``rst_n``
     - five ``pclk`` periods (50 ns at 100 MHz)
     - the APB bridge, which must see the core reset through its synchronizer and drop its request before the core
       leaves reset
   * - ``presetn``
     - four ``pclk`` periods (40 ns)
     - the register file's acknowledge, which must be seen low by the bridge before it leaves reset

The specification derives both lengths in its section Resets. A shorter pulse is not supported.

``rst_n`` must rise synchronously to ``clk`` within its 500 ps budget, so that the macro and the result receiver
count the same edges. Counting the rising ``clk`` edges after ``rst_n`` rises as E1, E2, E3 and so on:

.. list-table:: Release of ``rst_n``
   :header-rows: 1
   :widths: 10 45 45

   * - edge
     - macro
     - result receiver
   * - E1
     - first stage of the reset synchronizer loads
     - holds ``res_credit`` low
   * - E2
     - the core leaves reset
     - holds ``res_credit`` low
   * - E3
     - the first edge at which ``res_credit`` is counted, with every ``tready`` output still low
     - returns all its credits from this edge on
   * - E4
     - the earliest edge at which a stream beat transfers
     -

A credit sampled while ``rst_n`` is low, at E1 or at E2 may be lost. The number of credits that the receiver
must hold is given in the interface specification, section Credits. An APB transfer that starts within about
three ``pclk`` periods of the release may still end with ``apb_pslverr``, and the bridge leaves an APB reset at
the second ``pclk`` edge after ``presetn`` rises (the interface specification, section Resets). In test mode both
synchronizers pass their pins straight through, and the release takes no extra edge.

Supply
------

The macro's supply pins are the M9 straps of its M8 and M9 mesh, which reaches the tiles and the SRAMs through
M5 straps (the specification, section Power). The static IR drop of 3% per rail is shared out as 2.5% for the
top's own grid and 0.5% inside each tile.

.. list-table:: Supply straps in the abstract of release 1.4 (top run 26)
   :header-rows: 1
   :widths: 10 10 12 12 22 34

   * - net
     - straps
     - width
     - pitch
     - first strap from the west
     - extent
   * - VSS
     - 63
     - 1.8 um
     - 6 um
     - x = 4.052 um
     - y 2.151 to 262.449 um
   * - VDD
     - 62
     - 1.8 um
     - 6 um
     - x = 7.052 um
     - y 2.151 to 262.449 um

The chip must place its bumps over the macro as below. The power grid and the IR analysis of the flow assume this
map, and the top's 2.5% does not hold with fewer bumps or a different offset. Coordinates are in the macro's own
frame, with the origin at its south-west corner in R0.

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

We take the power from the recording sign-off run of release 1.4 at TT on the sustained workload
(``test=workload``, 256 MACs per cycle), in the sign-off command's groups of the top's own cells.

.. list-table:: Power on the sustained workload, release 1.4 at TT
   :header-rows: 1
   :widths: 70 30

   * - part
     - power (mW)
   * - top clock tree and clock gates
     - 17.51
   * - top registers
     - 13.24
   * - top logic
     - 15.91
   * - 16 tiles at 12.57 mW each, from the tile's own sign-off run on its own workload
     - 201.11
   * - seven SRAMs, 23.8 mW from their models plus the 29 mW above
     - 52.79
   * - total
     - 300.56

That is about 429 mA at 0.70 V. Release 1.3 gave 304.99 mW, of which the top's clock tree and gates took
21.24 mW. The activity comes from a simulation without cell delays, so glitch power is left
out. The SRAM models are typical only, so the SRAM share is an estimate.

Scan
----

The top has eight chains, shifted on ``clk`` at up to 100 MHz. The ports are ``scan_en``, ``test_mode``,
``scan_in[7:0]`` and ``scan_out[7:0]``, all on the south edge. Chain c runs from ``scan_in[c]`` through a
lockup latch into the four chains of tile 2c, through a second latch into the four chains of tile 2c+1, and
through a third latch into the top's own segment c, which ends at ``scan_out[c]``. Chain 6 also carries the APB
bridge's 52 flops after its tiles, between two lockup latches. Each latch is transparent while ``clk`` is low and
adds no shift cycle.

The scan shift simulation of release 1.4's final netlist of the top, with the tiles' final netlists,
traced 44,976 flops and 25 lockup latches. Chains 0 to 5 and 7 hold 5,615 or 5,616 flops and chain 6 holds 5,667, so a full load takes
5,667 shift cycles, about 57 us at 100 MHz. The specification gives each chain in its section Scan.

A scan test follows these steps:

1. ``test_mode`` goes to 1 and stays there for the whole test. The APB bridge then runs on ``clk`` and both reset
   synchronizers follow their pins.
2. ``scan_en`` rises one ``clk`` cycle or more later, as in the scan shift simulation. ``scan_en`` and
   ``scan_in`` change only while ``test_mode`` is 1, because they are timed only at the shift clock of 100 MHz.
3. With ``scan_en`` at 1 the chains shift. The clock gates are open, since their test enable is ``scan_en``.
4. ``scan_en`` falls for the capture edge. Shift and capture are both timed at 100 MHz in the shift mode.
5. ``rst_n`` and ``presetn`` stay high, as in the scan shift simulation, unless a pattern tests them.

Views
-----

``make views`` brings both levels up to date and writes the hand-off views into ``build/handoff``. ``make
handoff`` writes them from work areas that are already built and only reads those. Each Liberty view is written
in a session that loads only its own corner, so the fast view keeps its own clock-to-output times, and without a
driving cell on ``clk`` and ``pclk``. Release 1.4's views come from the seventh ECO round's layout of top run 26 and from tile run 9.

.. list-table:: Views of ``jmm_top`` in ``build/handoff/jmm_top``
   :header-rows: 1
   :widths: 10 40 50

   * - view
     - files
     - contents
   * - GDS
     - ``jmm_top.gds``
     - The layout with the tile's layout merged in. The kit's SRAM macros have no layout, and their cells stay
       empty.
   * - LEF
     - ``jmm_top.lef``
     - The abstract, with the 933 signal pins, the supply straps and M1 to M9 obstructed over the outline. It is
       checked against the pin map before it is kept.
   * - netlist
     - ``jmm_top.v``
     - The final netlist, instantiating ``jmm_tile`` and the SRAM macros.
   * - SPEF
     - ``jmm_top.SS.spef``, ``jmm_top.TT.spef``, ``jmm_top.FF.spef``
     - Extracted from the final layout. The kit's extraction rules hold one model, so all three carry the same
       parasitics.
   * - Liberty
     - ``jmm_top.func.SS.lib``, ``jmm_top.func.FF.lib``, ``jmm_top.shift.SS.lib``, ``jmm_top.shift.FF.lib``
     - One view for each mode at SS and FF, under the library names ``jmm_top_func_SS`` and so on.
   * - SDC
     - ``jmm_top.func.SS.sdc``, ``jmm_top.func.FF.sdc``, ``jmm_top.shift.SS.sdc``, ``jmm_top.shift.FF.sdc``
     - The sign-off constraints of each mode at SS and FF, with every port budget resolved against the final
       layout.
   * - clock arrival
     - ``jmm_top.clock.SS.txt``, ``jmm_top.clock.TT.txt``, ``jmm_top.clock.FF.txt``
     - The minimum, mean and maximum arrival at the registers for ``clk`` and ``pclk`` (the table under Clocks).

``build/handoff/jmm_tile`` holds the same views of the tile under the name ``jmm_tile``. A flat analysis of the
chip needs them, with the tile's SPEF read for each instance ``g_tile[*].u_tile``.

The SDCs in the repository count each port budget from the mean clock arrival through a procedure of the sign-off
command, which is not installed where the chip is assembled. Each SDC view is therefore written in an OpenROAD
session that loads one corner's Liberty, the final database and that corner's SPEF, reads the mode's SDC as the
sign-off run does, with the tree built and the clocks propagated, and writes the result with OpenSTA's
``write_sdc``. Every input and output delay of the view then names the clock pin of the register nearest the mean
arrival at that corner as its ``-reference_pin``. That register can differ between the corners, so each corner has
its own view. The clock ports keep the driving cell of the sign-off SDC, unlike the Liberty views.

A view is kept only if it sources no file, names no path under ``/opt``, creates ``clk`` (and ``pclk`` at the
top) and gives every input and output delay a reference pin. On the routed database of top run 18 and the tile
of tile run 6, read back in a session without the sign-off command, each of
the eight views gave the same worst and total slack, setup and hold, as its mode's SDC read with it (top run 18,
functional mode at SS: -420.44 ps setup, -22.64 ps hold).

Each Liberty view is corrected against the final layout read flat before it is delivered, and checked once more
after the correction (``flow/handoff_compare.tcl``, ``flow/handoff_correct.tcl``, one report beside each view as
``*.compare.txt``). The comparison times the ports of a view in a wrapper and the same ports of the layout read
flat: the level's final netlist with its SPEF, and at the top the tile's netlist with its SPEF read for each copy.
Both sides get the same clocks, drivers, loads, case analysis and derates, with every port timed from a zero delay
at its clock and no clock uncertainty. It gives setup and hold at each input and the maximum and minimum clock to
output at each output.

``write_timing_model`` writes a raw view that reads easier than the layout, for three reasons:

- It writes the setup and hold arcs of the inputs without the 5% derate of the paths inside, and a derate never
  applies to a check, so the chip's analysis cannot add it back. The top's clock arrives about 500 ps after its
  pin, so this counts for more there than in the tile.
- Each output has one clock-to-output arc per edge, taken from the slowest path, so a faster path to the same
  output is lost from the minimum. At the top, the layout's earliest path to ``apb_pready`` starts at the bridge's
  reset synchronizer, and the view's arc comes from a slower one.
- The arc of an input already holds the delay of the driving cell of the writing session, and the chip's analysis
  adds its own driver again. This makes setup pessimistic and hold optimistic by 1 to 5 ps.

The correction moves each raw arc that reads easier by the difference:

- an input's setup or hold arcs to that clock get the difference added;
- an output's clock-to-output arcs get it, divided by the late derate, added where the maximum reads easier, which
  no port did in the runs below;
- where the minimum reads easier, each clock-to-output arc of the output gets a copy whose delays are lower by the
  difference divided by the early derate, with the same transitions. The analysis takes the latest arc for the
  maximum and the earliest for the minimum, so the copy gives the minimum and the original arc the maximum. The
  copy carries the condition ``when`` on its own clock pin, which no case analysis holds. OpenSTA keeps only the
  first of two arcs between the same pins without a condition; a tool that honours conditions must leave this one
  active.

The tables keep the raw view's slopes, so the correction is exact at the comparison's drivers and loads, those of
the sign-off SDC, and follows the slowest path's slope at others. A corrected view is kept only if it reads no more
than the level's margin easier than the layout: 1 ps at both levels (``COMPARE_MARGIN_jmm_tile`` and
``COMPARE_MARGIN_jmm_top`` in ``flow/handoff.mk``), which covers the rounding of each move up to 0.01 ps. The chip's
analysis with the delivered views therefore needs no margin at the conditions of the sign-off SDC. A flat
analysis with the netlists and SPEF needs none either.

.. list-table:: Raw views against the layout, largest optimistic difference in ps; each corrected view read 0.01 ps at most
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - view
     - input setup
     - input hold
     - maximum clock to output
     - minimum clock to output
   * - tile func SS
     - 14.61 (``scan_in[2]``)
     - 20.84 (``act_data[15]``)
     - none (-10.82)
     - 28.72 (``psum_data[25]``)
   * - tile func FF
     - 8.19 (``scan_in[2]``)
     - 11.42 (``act_data[15]``)
     - none (-4.95)
     - 15.32 (``psum_data[26]``)
   * - tile shift SS
     - 20.58 (``scan_en``)
     - 20.84 (``act_data[15]``)
     - none (-10.82)
     - 28.72 (``psum_data[25]``)
   * - tile shift FF
     - 15.08 (``scan_en``)
     - 11.42 (``act_data[15]``)
     - none (-4.95)
     - 15.32 (``psum_data[26]``)
   * - top func SS
     - 56.58 (``apb_penable``, ``pclk``)
     - 78.04 (``wt_tdata[176]``)
     - none (-2.49)
     - 199.33 (``apb_pslverr``, ``pclk``)
   * - top func FF
     - 27.21 (``apb_penable``, ``pclk``)
     - 46.90 (``desc_tdata[8]``)
     - none (-1.18)
     - 80.28 (``apb_pslverr``, ``pclk``)
   * - top shift SS
     - 106.91 (``presetn``)
     - 79.51 (``apb_penable``)
     - none (-4.54)
     - 105.19 (``apb_pready``)
   * - top shift FF
     - 54.34 (``presetn``)
     - 46.90 (``desc_tdata[8]``)
     - none (-2.39)
     - 47.04 (``apb_pready``)

The tile's figures are from tile run 9 and the top's from release 1.4's layout (top run 26 with seven ECO rounds),
the raw figures in ``build/handoff/logs/compare`` compared by ``flow/handoff_compare_report.tcl``; each build
corrects its own views against its own layout, and the figures of the delivered views are in their
``*.compare.txt``. On both layouts every corrected view read at most 0.01 ps easier.
``make handoff-fault-compare`` lowers the hold arc of ``act_data[0]`` in a copy of the tile's corrected functional
FF view by 100 ps and shows the comparison failing (99.99 ps optimistic on that port, tile run 9). ``make
handoff-fault-correct`` renames that pin in a copy of the raw view and makes its hold figure 100 ps optimistic, and
shows the correction stopping because a difference finds no arc to move.

The top's flow reads the tile's own raw views, which read easier as in the table above. Its third and fourth ECO
rounds therefore repair hold with the tiles' early delays derated to 0.87, and ``make check-flat-timing`` times
the top flat with the tile's netlist and parasitics.

Known limitations
-----------------

Both levels pass sign-off, in the recording runs and at the release bars. The miss below stands in the
project's pending list.

.. list-table:: Misses of release 1.4
   :header-rows: 1
   :widths: 26 54 20

   * - item
     - figure
     - target
   * - clock skew of the flip-flops at SS
     - 131.1 ps among the top's flip-flops and 131.1 ps among the flip-flops of both levels, on the routed
       layout (``make check-skew``; release 1.3: 52.1 ps); each tile copy 10.8 ps; the lockup latches open from
       434.1 to 604.6 ps and are outside the targets
     - 25 ps inside a level, 40 ps across

Setup is met at every corner (+16.5 ps at SS, +175.8 ps at TT, +248.2 ps at FF) and hold in both modes at every
corner (+9.0 ps), with no pin over its slew or load limit, in the sign-off run; timed flat, hold is +22.1 ps at SS
and +6.5 ps at FF, and +15.8 ps at FF across the tile boundary (``make check-flat-timing``). Port registers lie
within 49.6 ps of the mean (0.4 ps inside the limit, at FF) and clock slew within 54.9 ps at TT (sign-off's clocks
check). The static IR drop of top and tile together is at most 2.35% (VSS, ``make check-ir-total``), within 3%.

The port registers' offset narrows the window of the ports concerned by the same amount, because their budgets
count from the mean arrival. Timing through the SRAMs rests on typical-only models with a 10% derate, so those
paths are estimates. Weight blocks sent out of the order in which descriptors first use them stop the engine
with no error flag (the interface specification, section Ordering rules).
