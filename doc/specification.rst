Willamette-JMM specification
============================

Willamette-JMM is the jagged-dense matrix-multiply engine of the recommendation training accelerator. It takes a
stream of FP8 activation rows of 32 elements, cut into segments of any length, and multiplies each row of a
segment by that segment's 32 x 8 weight block. For each row it returns eight FP32 results. Segments follow
each other in the row stream with no gap, and the array does not drain at a segment boundary.

The engine accepts one row per cycle at 1.0 GHz, which is 256 multiply-accumulates per cycle. It is hardened in
two levels: ``jmm_tile``, placed sixteen times, and ``jmm_top``, which holds the tiles, the seven SRAMs and the
logic between them. The kit is ASAP7 and the flow is OpenROAD-flow-scripts with the project's Tcl hooks.

The ports, the stream and credit rules and the register map are given in the interface specification, and the
connection of the hardened block in the integration notes. This document covers the arithmetic, the units, the
pipeline, the memories, the floorplan, clocks, resets, scan and power.

Configuration
-------------

The number of PE rows per tile, ``PE_ROWS`` in the package ``jmm_pkg``, moves area and throughput more than any
other parameter. Either 8 or 4 is allowed. We build 8, and all cycle numbers in this document are for 8. With 4
rows a tile takes two cycles per row, the throughput halves to 128 MACs per cycle and the reload lead grows from
1 to 4 cycles. ``jmm_pkg`` derives those constants from ``PE_ROWS``, and nothing else of the 4-row configuration
is implemented.

We kept 8 rows after the first synthesis. The tile synthesizes to 17,162 cells, close to the estimate of 20,000
per tile, while a 4-row tile would come to about half of that.

The RTL is frozen. It passes the bench, covers 100% of its lines and branches at both levels, and the placed
top meets 1.0 GHz on its functional paths. A later RTL change needs a reason from a report, a review or a failing
test, named in its commit.

Changes after the freeze:

- Registers that synthesis merged stay apart (commit fd1e693): the per-tile reset and valid registers, which
  the floorplan wants beside each tile, the read valids of the operand buffer, the scheduler and the reduction,
  and the normalize stage's bias bits; the operand banks' addresses became two named vectors. Reason: the
  sign-off RTL comparison of top run 15, where RTL registers without a partner in the netlist made 1,105
  registers differ. The function is unchanged; the bench and coverage results stand.
- Scan lockup latches in the RTL (``jmm_lockup``): ``scan_in[c]`` reaches tile 2c, and tile 2c reaches tile
  2c+1, through a latch that is transparent while ``clk`` is low, and the flow now stitches the top's flops at
  the tail of each chain. Reason: the sign-off equivalence check of top run 17, where 16 tile ``scan_in[0]``
  pins differed from the synthesized netlist and the RTL because the scan stitching put the top's segments
  and lockup latches ahead of them. The functional mode is unchanged; the bench passes on the new RTL.
- Skid buffer clock-gate enables from registers alone: each entry's data register loads whenever the entry
  could take a beat (``tready`` high and the main entry free or leaving, or the skid entry moving up), and the
  valid flags alone say whether it holds one. ``s_tvalid`` no longer reaches a clock gate. Reason: the
  sign-off setup report of top run 18, func SS, where ``wt_tvalid`` into ``u_wt_skid.u_main_gate`` missed by
  -35.3 ps and four such endpoints by 59 ps in all (-159.7 ps in top run 17): the input's 0.4 ns budget counts
  from the port registers' clock, and a clock gate's clock pin comes earlier than its registers by the gated
  branch. The stream protocol and the cycle timing are unchanged; the data registers now also load while the
  stream is idle and the entry empty, and hold an undefined value while their valid flag is low. The bench
  passes on the new RTL.
- No register access in a core reset (commit 6d4dae0): the register file performs an access only while its
  synchronized reset is high, so the response of an access acknowledged before a core reset holds until the
  bridge has taken it, as the crossing scheme of the sign-off configuration assumes.

Arithmetic
----------

Operands
~~~~~~~~

Activations and weights are OCP FP8 E4M3 with subnormals. A byte holds the sign in bit 7, the exponent E in bits
6:3 and the mantissa M in bits 2:0.

============  =====================  ================================
E             value                  note
============  =====================  ================================
1 to 15       (8 + M) x 2^(E - 10)   normal, largest 448
0             M x 2^-9               subnormal and zero
15, M = 7     NaN                    0x7F and 0xFF, there is no infinity
============  =====================  ================================

A finite operand is a whole number of 2^-9 units, fewer than 2^18 in magnitude. A product is therefore a whole
number of 2^-18 units, fewer than 2^36 in magnitude (448 x 448 = 200,704 < 2^18).

Partial sums
~~~~~~~~~~~~

A PE adds its product to the partial sum from the PE row above, in 48-bit two's complement with the LSB at
2^-18. Eight products are below 2^39 units, and a legal tile partial sum therefore has bits 47 to 39 equal.
The sum is exact.

A NaN needs no extra wire. A PE whose product is NaN (either operand NaN, NaN times zero included) or whose
incoming partial sum is NaN outputs the code 48'h8000_0000_0000. Its bits 47:46 are 10, which no legal sum has.

Reduction and rounding
~~~~~~~~~~~~~~~~~~~~~~

For output column j the reduction adds the four K-slice partial sums exactly. The sum S is below 2^41 units. The
segment's scale (a signed 8-bit field of the descriptor, -128 to 127) multiplies the value by 2^scale, and the
product is rounded once to FP32. The rounding uses an unbounded exponent. The value is rounded to 24
significant bits first, and the range is checked afterwards.

- If any of the four partial sums has bits 47:46 = 10, the result is 0x7FC00000.
- If S = 0, the result is +0 (0x00000000).
- Otherwise let m = \|S\| and p = floor(log2 m), which lies in 0 to 40. For p <= 23 the significand is exact.
  For p > 23 the low p - 23 bits are dropped with round-to-nearest-even (guard bit and sticky bit), and a carry
  out to 2^24 increments p.
- The exponent is e = p + scale - 18. For e < -126 the result is a zero with the sign of S, because FP32
  subnormals are flushed. For e > 127 it is an infinity with the sign of S. Otherwise the result is
  sign << 31 | (e + 127) << 23 | significand[22:0].

The result of column j is therefore round(2^scale x sum over k = 0..31 of a[k] x w[k][j]), and the reference
model and the RTL agree bit for bit.

Units
-----

=====  ==================  ===============================================================================
level  unit                function
=====  ==================  ===============================================================================
top    stream inputs       two-entry skid buffer on each AXI4-Stream, ``tready`` from a flop
top    operand buffer      two 64 x 256 SRAM banks, one written and one read, which change roles when the
                           reader needs rows
top    weight stage        four 256 x 128 SRAMs as two 256-bit banks, 64 block slots with a full flag each
top    descriptor queue    32 x 46 two-port register file and a head register, a FIFO of 33 descriptors
top    scheduler           pops descriptors, starts weight reloads, issues rows, keeps the result credits
top    operand broadcast   sends quarter-row q to the four tiles of K-slice q
top    weight              sends 16 bits per cycle to each tile during a reload
       distribution
top    reduction           per output column, sums four partial sums, applies the scale, rounds to FP32
top    result output       output registers of the result link, credit input flop
top    register file       status and counters in the ``clk`` domain
top    APB bridge          APB3 slave in the ``pclk`` domain with a four-phase request and acknowledge to
                           the register file
tile   input registers     operand, weight and control inputs registered at the pins
tile   PE array            8 x 2 weight-stationary systolic array, two weight buffers in each PE
tile   output              deskew of column 0 and the 96-bit partial-sum register
=====  ==================  ===============================================================================

Tile t = 4g + q sits in K-slice q (activation elements 8q to 8q+7) and column group g (output columns 2g and
2g+1). Element 8q+i of a row enters PE row i of each tile in K-slice q, and PE row i of tile t holds the weights
W[8q+i][2g] in column 0 and W[8q+i][2g+1] in column 1.

Pipeline
--------

We count cycles from the cycle in which the scheduler issues a row (cycle 0). "At cycle c" means driven by a flop
loaded at the clock edge that starts cycle c. No stage after issue can stall, and the numbers below are fixed.

=====  =====================================================================================================
cycle  stage
=====  =====================================================================================================
-1     issue decision in the scheduler (row buffered, credit held, weights ready)
0      issue: operand SRAM address and chip enable from flops loaded by the decision; the row's sideband (scale,
       tag, end-of-segment, end-of-batch) enters the reduction's delay line
1      operand SRAM read data (the macro's own output register)
2      operand broadcast register at the spine, one 64-bit copy per tile with ``act_valid`` and ``act_bsel``
3      tile input register
4+i    PE row i, column 0, stage 1: decode, 4 x 4 mantissa product, exponent sum, NaN
5+i    PE row i, column 0, stage 2: alignment to the 48-bit fixed point with the sign applied
6+i    PE row i, column 0, stage 3: accumulation with the partial sum of row i-1 (row 0 adds zero)
7+i    PE row i, column 1, stage 3 (the activation reaches column 1 one cycle later through column 0)
14     column 0 deskew register
15     tile partial-sum register, 96 bits (``PSUM_CYCLE`` = 3 + 3 + 8 + 1)
16     capture at the spine
17-18  4:2 compression and carry-propagate add
19     magnitude
20     leading-zero count and normalizing shift
21     rounding, exponent with scale, special cases
22     transport toward the east edge
23     result port: ``res_valid``, ``res_data``, ``res_tag``, ``res_eos``, ``res_last`` from flops
=====  =====================================================================================================

Element i enters PE row i through i skew registers, and row i of the tile works on a row i cycles after row 0.
The reduction latency, from the tile partial-sum register at cycle 15 to the result port at cycle 23, is 8
cycles and fixed. The credit loop and the reload timing below depend on it, and long wires at the spine are
covered by the two transport stages (16 and 22), not by extra stages.

The tile clocks its PE array and partial-sum register only at the edges that move a row, from the edge that
ends the row's cycle 3 to the edge that starts its cycle 15, and while ``rst_n`` is low. In every other cycle
``psum_data`` holds its value, and inside such a window it carries a row's sum only in that row's cycle 15. In
the window's other cycles it carries the sums of whatever operands the skew and PE registers then hold, because
the skew, PE, deskew and partial-sum registers all move at exactly those edges.

Weight reload
~~~~~~~~~~~~~

A reload copies one block from its slot into the tiles in 8 beats. Beat r carries block rows r, 8+r, 16+r and
24+r, which are the weights of PE row r in the four K-slices. For a reload that starts at cycle R:

======================  =============================================
cycle                   event
======================  =============================================
R - 1                   reload decision in the scheduler
R + r                   weight SRAM read of beat r
R + r + 1               weight SRAM read data
R + r + 2               spine distribution register
R + r + 3               tile input register (``wt_data``, ``wt_valid``, ``wt_row``, ``wt_bsel``)
R + r + 4 and later     PE row r holds the new weights in buffer ``wt_bsel``, both columns
======================  =============================================

The tile writes PE row r straight from its input register with no per-row delay. The beat order alone gives
the reload its skew. Activation row a reads the weights of PE row r at cycle a+3+r in column 0 and a+4+r in
column 1.

Segment s, counted from 0 after a core reset, uses buffer s mod 2 in all tiles, and ``act_bsel`` = s mod 2
travels with each of its rows and ``wt_bsel`` = s mod 2 with each of its reload beats. The scheduler keeps these
rules:

- The first row of segment s+1 issues no earlier than R(s+1) + 1 (``RELOAD_LEAD`` = 1) and after the last row of
  segment s. The row then reaches PE row r at a+3+r >= R+r+4, when the new weights are in place.
- The reload for segment s+1 starts no earlier than the cycle after the last row of segment s-1 issues, because
  it overwrites the buffer that segment s-1 used.
- The reload starts no earlier than 8 cycles after the previous reload started, and only when its slot is full.

The reload needs no spare cycle. With the last row of segment s-1 issued at cycle a and R(s+1) = a+1, that row
reads PE row r for the last time in column 1 during cycle a+4+r, and the new weights are written at the clock
edge that ends that cycle (the start of R+r+4 = a+5+r). The write and the last read are in one clock domain with
a fixed pipeline. A read during a cycle sees the value from before the edge that ends it. A gap of one
more cycle would buy nothing and would cost throughput.

Throughput
~~~~~~~~~~

A row issues when a row is buffered, a result credit is held and its segment's weights are ready by the rules
above. In steady state a segment of L rows therefore costs max(L, 8) cycles. Segments of 8 rows or more
run at one row per cycle, 256 MACs per cycle, and shorter ones cost 8 cycles each. The sustained rate also needs
the result receiver to hold at least 27 credits and new weight blocks to alternate slot parity, both given in the
interface specification.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - size (um)
     - use
   * - ``u_opbank0``, ``u_opbank1``
     - ``fakeram7_64x256``
     - 33.25 x 46.80
     - operand banks, address = write or read count
   * - ``u_wbank0_lo``, ``u_wbank0_hi``, ``u_wbank1_lo``, ``u_wbank1_hi``
     - ``fakeram_256x128``
     - 16.72 x 84.00
     - weight banks, bank = slot[0], address {slot[5:1], beat}, lo = beat bits 127:0, hi = bits 255:128
   * - ``u_descq``
     - ``fakeregfile_32x46``
     - 6.08 x 16.80
     - descriptor FIFO

The seven macros take 8,830 um2. Each sits behind a wrapper (``jmm_sram_64x256``, ``jmm_sram_256x128``,
``jmm_regfile_32x46``) and has a behavioural model for simulation, because the kit ships no usable model of
``fakeram7_64x256`` and the register file's model has the wrong ports. The single-port macros are written or
read in a cycle, never both, and read data appears in the cycle after the address.

- Operand bank. Rows are written in arrival order into the writer bank at its write count and read in order from
  the reader bank. A bank holds at most 64 rows. In a cycle in which the reader bank is empty (its last row has
  been taken) and the writer bank holds at least one row, the banks change roles, and the scheduler can take the
  first row of the new reader bank in that cycle. A partly filled bank is handed over at once, which avoids the
  stall at batch ends that a bank closed by a row count would give.
- Weight bank. Slot s lives in bank s[0] at rows {s[5:1], 0} to {s[5:1], 7}. Splitting the banks on slot[0]
  lets a block be written into one bank while a reload reads the other. A reload read and a stream write to one
  bank in one cycle go to the reload, and the write waits. The waiting beat is held in the weight stage's write
  register rather than in the skid buffer, so the skid buffer's pop never depends on the reload decision of the
  same cycle. A first beat whose slot is full stays in the skid buffer.
- Descriptor FIFO. The FIFO holds 33 assembled 46-bit descriptors, 32 in the register file and the head at its
  read port. The register file has separate read and write ports, and the FIFO never reads the entry that it
  writes in the same cycle.

Floorplan
---------

::

   west: op_, wt_, desc_ (M6)                                         east: res_ (M6)
   +---------+--+---------+--------------------------+---------+--+---------+
   | t12 MY  |  | t13 MY  | SRAM  |  central  | SRAM | t14 R0  |  | t15 R0  |  g = 3
   +---------+  +---------+ col   |  logic    | col  +---------+  +---------+
   | t8  MY  |  | t9  MY  | left  |  column   | right| t10 R0  |  | t11 R0  |  g = 2
   +---------+  +---------+ (MY)  |           | (R0) +---------+  +---------+
   | t4  MY  |  | t5  MY  |       |           |      | t6  R0  |  | t7  R0  |  g = 1
   +---------+  +---------+       |           |      +---------+  +---------+
   | t0  MY  |  | t1  MY  |       |           |      | t2  R0  |  | t3  R0  |  g = 0
   +---------+--+---------+--------------------------+---------+--+---------+
      q = 0        q = 1          spine, 94.93 um         q = 2        q = 3
                 south: clk, rst_n, pclk, presetn, apb_, scan_, test_mode (M5, M7)

Die columns are K-slices and die rows are column groups. The four partial sums of column group g arrive at the
spine at the height of tile row g, and the adders of columns 2g and 2g+1 sit there. Quarter-row q leaves the
spine at every tile row toward die column q. All tile pins are on the tile's west edge in R0, on M4. The west
tiles are therefore MY and the east tiles R0, which turns all tile pins toward the spine. The outer tiles reach
the spine over the inner tiles on M6, with repeaters only in the 8 um channels.

The figures below are measured on the built design. They replace the estimates made before synthesis, which assumed
about 3,000 um2 of cells per tile.

Tile size
~~~~~~~~~

The outline is computed from the floorplan database after the scan swap (``make tile-outline``). It takes the cells
there, well taps included, and divides by the 62% starting utilization. The core keeps the aspect ratio of 1.12 of
the first estimate in whole rows and sites, inside a margin of two rows.

==========================================  ==================================================
item                                        figure
==========================================  ==================================================
synthesized tile                            17,162 cells, 2,152 um2, 2,291 flops, all LVT
scan swap (SDFHx1 for DFFHQNx1)             2,291 x 0.073 um2 = 167 um2
cells and taps after the scan swap          2,347 um2
core                                        65.232 x 58.050 um, 215 rows of 0.27 um, 3,787 um2
outline                                     66.312 x 59.130 um
starting utilization (``make tile-check``)  61.97%
==========================================  ==================================================

Hold repair after the clock tree adds about one BUFx2 for every two scan flops, since a shift path runs from one
flop's output to the next flop's scan input over a few microns and needs delay rather than drive. In tile run 8
it inserted 1,017 buffers and took the tile from 62% to 65% before routing.

Synthesis maps to LVT alone, and repair may then swap a cell to SLVT or RVT where the slack calls for it. ABC
left free picks SLVT wherever it is faster, which gave 35.7% SLVT before any repair (tile run 1).

Die size
~~~~~~~~

- Width: four tiles of 66.312 um, two 8 um channels and a 95 um spine give a core of 376.248 um. With 2 um at
  the west and east edges the die is 380.248 um wide.
- Height: four tile rows of 59.130 um and three 8 um channels give 260.520 um. With 2 um at the south and north
  edges the die is 264.520 um high.
- The outline is 380.248 x 264.520 um, 100,583 um2, with an aspect ratio of 1.438.

Tile columns snap to the 0.054 um site grid and tile rows to the 0.048 um M4 track pitch, so that tile pins
meet the top's tracks. The core also snaps to whole rows, which leaves the row channels a little under 8 um.

================  ========================================  ==========================
direction         tile lower edges (um)                     channels (um)
================  ========================================  ==========================
columns, x        2.052, 76.356, 237.600, 311.904           7.992 between tile columns
rows, y           2.160, 69.168, 136.176, 203.184           7.878 between tile rows
================  ========================================  ==========================

Spine
~~~~~

The spine runs from x = 142.668 to 237.600 um (94.93 um). It holds the SRAMs in two columns, the left one MY
and the right one R0, which turns the SRAM pins (all on the macro's left edge in R0, on M4) toward the central
logic column. Bank 0 of each kind is on the left and bank 1 on the right. Each column is spread evenly over the
height of the tile grid.

============  ===========  ====================================================================
column        orientation  macros, bottom to top
============  ===========  ====================================================================
left          MY           ``u_opbank0``, ``u_wbank0_lo``, ``u_descq``, ``u_wbank0_hi``
right         R0           ``u_wbank1_lo``, ``u_wbank1_hi``, ``u_opbank1``
============  ===========  ====================================================================

The operand SRAMs sit at opposite ends, so that a 33.25 um operand macro always faces a 16.72 um weight macro
across the centre, and the descriptor register file sits at mid height beside the scheduler. The spine width
follows from the widest cross-section:

=====================================================  ==========
item                                                   width (um)
=====================================================  ==========
strip free of macros along each inner tile's pin edge  2 x 8
operand macro facing a weight macro                    33.25 + 16.72
halo and hold-buffer strip along each SRAM pin edge    2 x (1 + 3)
central logic column at the narrowest point            about 21
spine                                                  94.93
=====================================================  ==========

Where two weight macros face each other the central column widens to about 37 um. The 8 um strips take the via
stacks and repeaters of the 195 pins of each inner tile and the over-the-tile routes of the outer one. The
first global route of the top had no overflow (top run 7).

The 3 um strips are kept for the hold buffers of the SRAM inputs, about 50 ps at each corner and about five buffers
per input. They must stay free of logic through placement and are released before the clock tree, so that hold
repair finds room at the SRAM pins. Hard blockages broke legalization, because well taps and row end caps sit in
the strips, and soft ones let placement move cells in (top runs 2 to 5). The flow therefore legalizes and improves
the placement with the strips hard, then makes them soft for the flow's own detailed placement with its improvement
step off. The strips are empty after placement (``make top-check-floorplan``).

Wire lengths
~~~~~~~~~~~~

Paths between the levels are register to register within one cycle and carry at most 200 um of wire. The longest
run goes from an outer tile's partial-sum register to the capture register in the central column: 66.3 um
across the inner tile, 8 um of channel and about 55 um inside the spine (the pin strip, an operand macro and
its hold strip), about 130 um in all. The operand broadcast to an outer tile's input register covers the same
distance in the other direction.

Layers and pins
~~~~~~~~~~~~~~~

Tiles route on M1 to M5 and have their supply pins on M5. The top routes signals on M1 to M7 and has its supply
mesh on M8 and M9.

=====  ======  =====  ============================================================================
edge   layer   pins   ports
=====  ======  =====  ============================================================================
west   M6      556    ``op_``, ``wt_``, ``desc_``
east   M6      274    ``res_valid``, ``res_data``, ``res_tag``, ``res_eos``, ``res_last``, ``res_credit``
south  M5, M7  103    ``clk`` within 4 um of the centre, ``rst_n``, ``pclk``, ``presetn``, ``apb_``,
                      ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
=====  ======  =====  ============================================================================

Cell count
~~~~~~~~~~

The top synthesizes to 27,597 cells, against an estimate of 17,000 for the top's own logic. The reduction alone
takes about 14,000 of them. Placement with the routed tile's views gives 30,692 logic cells at the top (top
run 7). The block then holds about 19,500 x 16 + 31,000 = 343,000 placed cells, against about 337,000 estimated.
The SRAM hold buffers (about 5,700 by estimate) are added by hold repair after the clock tree and are not in
these figures.

Clocks
------

- ``clk`` (1.0 GHz) enters at the centre of the south edge and its tree runs up the spine, with branches at each
  tile row.
- Each tile builds its own tree. The top delivers ``clk`` to each tile pin earlier by that tile's insertion delay,
  so that top and tile registers see one arrival. The skew targets at SS are 25 ps among the flip-flops of one level
  and 40 ps among the flip-flops of both levels. The scan lockup latches are outside them, as the clock tree notes
  below explain.
- ``pclk`` (100 MHz, asynchronous to ``clk``) clocks only the APB bridge. It enters on the south edge next to the
  APB pins. It runs at most at an eighth of the frequency of ``clk``, which the minimum reset lengths assume.
- The bridge clock comes from the clock mux wrapper ``jmm_clock_mux``. In ``test_mode`` it selects ``clk``, and
  all chains shift on one clock. The select is static, and the wrapper is an instanced AND-OR cell because the
  kit has no clock mux.
- Clock gates are the kit's ICG behind the wrapper ``jmm_clock_gate``. The gate's test enable is ``scan_en``, and
  the gate is also open while its domain's synchronized reset is asserted, because a synchronous reset acts only
  on a clock edge.
- The register file and the APB bridge exchange a level request and a level acknowledge through two-flop
  synchronizers (``jmm_sync``). The request's address and data are held stable while the request is high, and
  cross without a synchronizer.

Clock tree
~~~~~~~~~~

The top's tree has an upper part that the flow places by script (``flow/top/clock_structure.tcl``), and leaf
trees that the tree builder makes under it. Every position comes from the floorplan database. The spine's centre
line lies midway between the inner tiles' pin edges (x = 192.29 um), and the tile rows are told apart by the
heights of their ``clk`` pins.

.. list-table::
   :header-rows: 1
   :widths: 18 10 52 20

   * - level
     - cell
     - place
     - drives
   * - root
     - BUFx24
     - on the centre line at the core's south edge (y = 2.2 um), 4 um from the ``clk`` pin
     - the trunk
   * - centre
     - BUFx24
     - on the centre line at the taps' mid height (y = 139.8 um)
     - both splits
   * - split, 2
     - BUFx24
     - between tile rows 0 and 1 (71.7 um) and between rows 2 and 3 (207.9 um)
     - two row taps each
   * - row tap, 4
     - BUFx24
     - at each tile row's ``clk`` pin height (37.6, 105.7, 173.8 and 241.9 um)
     - the row branch
   * - tile driver, 16
     - BUFx12f
     - 2 um from each tile's ``clk`` pin, in the pin strip for an inner tile and in the channel for an outer one
     - the tile's pin
   * - spine leaf root, 4
     - BUFx24
     - beside its row tap
     - the row's spine leaf tree
   * - channel leaf root, up to 16
     - BUFx24
     - beside a tile driver, 5 um from the pin
     - the channel leaf tree

Every row tap is 239.8 um of trunk wire and four BUFx24 from the root, so the four taps arrive together at every
corner. The trunk runs north on the centre line to the centre, back south and north to the splits, and on to the
taps, so that up to three trunk nets share the centre line's M7 tracks between the splits. Each row branch runs
from its tap along the pin height: 47.5 um to an inner tile's pin, and 122.9 um to an outer tile's over the inner
tile on M6. The trunk, split and row nets carry the rule ``clock_upper`` from the tree to the final layout: twice
the minimum spacing on M6 and M7 (0.064 um) at the minimum width. The kit allows no wire of twice the minimum
width there, since its deck forbids an even multiple of 0.032 um (M6.W.3, M7.W.3). Every clock net above the leaf
nets routes on M6 and M7 alone, so that the branches cross the tiles straight on M6 rather than around them on M4
and M5, where the router had sent them (top run 23). One cell serves each level of the upper part, so
that the levels track each other across corners.

Each sink of ``clk`` joins a leaf root by its position: the clock gates and their copies, the registers without a
gate and the lockup latches. A sink in the spine joins its row's spine leaf, with the rows split midway between the
tap heights. A sink in a channel joins a channel leaf at the nearest tile driver, so that no leaf net crosses a
tile, which has no buffer sites. The tree builder then builds trees only on the leaf roots' nets, on every clock
gate's output and on the bridge clock mux's output. The upper part is left as placed.

The tile's own insertion at SS is 180.4 ps, midway between the earliest and the latest register of its Liberty
view, so each tile's pin must arrive that much before the top's registers. On placement estimates at SS (top run
23) the root's output arrives at 37 ps, the centre's at 114 ps, the splits' at 162 ps and the row taps' at 200 ps.
The spine leaf roots follow at 237 ps and the tile drivers at 248 ps (inner) and 263 ps (outer). Below a leaf root
a top register sits two to four levels of leaf tree deep, most of them behind a clock gate, at 323 to 487 ps
(mean 425 ps) before the balance. The balance then delays the early leaves and the tile pins to the latest leaf,
so that the top's registers arrive at a mean of 491 ps and the tile pins at 310 to 315 ps, which puts the tiles'
registers at a mean of 493 ps.

The skew is planned to the targets in steps. After the tree the balance and the trim bring the top's
flip-flops to about the target on placement estimates (27.2 ps in top run 23), and on the global routes the
balance again brings them within about 35 ps (34.4 ps in top run 23). Detailed routing then moves the leaf nets
again, and the trim and delay chains of the third and fourth ECO rounds, each on the extraction of the round
before, are what must bring the routed tree inside 25 ps and 40 ps. The tile copies add their own 10.8 ps (tile
run 9), so the tile pins must land within 29.2 ps of each other for the 40 ps target. In release 1.3's build (top run 24) the
routed tree spread the top's flip-flops 80.8 ps at SS before the ECO rounds, 69.4 ps after the second, 56.8 ps
after the third and 52.1 ps after the fourth, which misses both targets: the delay chains, sized on placement
estimates, arrive late once routed, and the trim moves a group by 11 ps at most. In release 1.4's build (top run
26) the routed base spread them 66.6 ps, and after the seven ECO rounds, whose sixth and seventh move late port
registers' clocks earlier, 131.1 ps.

The tree is balanced in three passes:

1. Clock gate copies. Before the tree, each gate's registers are cut into groups no wider or taller than 36 um,
   and every group gets a copy of the gate at its centre, on the same clock, enable and test enable. A gate in
   the spine had driven registers up to 150 um away over the west tiles (258 ps of clock slew at TT in top run 17).
2. Delay buffers. BUFx24 delay buffers go on the highest early nets below the row taps, until every leaf net,
   group of early registers and tile (its pin arrival plus its own insertion) is within 6 ps of the latest leaf.
   The trunk and the row branches take none, so that every tap stays alike.
3. Trim. Each buffer that drives only sinks is resized along a ladder from the fastest leaf driver to the slowest,
   one size a round, until its group is within 2 ps of the median group. On leaf nets of 5 to 40 registers a
   BUFx12f arrives 8.9 ps before a BUFx24, whose large input loads its parent net, and a BUFx4 11.4 ps after it.
   A group later than the median by more than half a delay step first loses the last delay buffer that feeds it
   alone.

The SRAM clock pins join the nearest ungated leaf net after the tree. The bridge's test clock joins an ungated
leaf net below the row taps, through delay buffers that put the bridge's registers at the core registers' mean
arrival. The constraints are then read again, since port delays count from that mean. On global routes the
delay buffers run again on the routes' parasitics, each round's buffers routed incrementally, and timing repair
follows. The trim does not run there, since the repair after it stopped (EST-0104). The trim runs again in the
third and fourth ECO rounds, each on the extraction of the round before and ahead of its full route, after every
other clock edit. A group of sinks that the trim leaves more than 12 ps before the median group then gets a chain
of BUFx24 at its sinks' centre, one buffer for each 18 ps it lacks, rounded to the nearest and three at most. A
fifth ECO round repairs timing on the fourth round's extraction and makes no clock edit. A sixth ECO round, on
the fifth round's extraction, moves port registers that lie more than 45 ps after the mean register arrival at
any corner earlier, 5 ps inside the port register limit below: first it bypasses the balance's delay buffers between such
a register and its nearest clock gate, then it moves the gate's clock pin, or the register's own where no gate is
above it, one buffer up the tree at a time. No register below a move may come more than 35 ps before the mean,
and the new net's loads stay under 50 ps of slew at TT. Timing repair with a 10 ps setup margin follows. A
seventh round runs the same script on the sixth round's layout and extraction, since the routed wire to a moved
gate takes part of the gain that placement estimates give it.

The tile's tree is the tree builder's, with two changes after it (``flow/tile/cts_balance.tcl``), ahead of
timing repair:

1. Clock gate branches. Each of the 28 clock gates drives one root buffer, and the tree builder leaves the gates'
   branches apart: in tile run 8 their mean arrivals lay 181.0 to 214.2 ps at SS on placement estimates, and its
   routed flip-flops spread 31.0 ps. Every root is tried at every size from BUFx3 to BUFx24, alone and behind a
   delay buffer of BUFx2 to BUFx6f at the gate's output, in all branches at once, since a change below a gate
   leaves the gate's clock pin alone. The target is the arrival, from the median branch upwards, at which the
   chosen trials lie closest together, since some branches come no earlier at any size. A branch keeps its size
   unless another comes more than 1 ps nearer, takes a delay buffer only where no size alone comes within 4 ps,
   and no trial may leave a clock pin of its branch with more slew than the largest in any branch as built. In
   tile run 9 the branches went from 181.0 to 214.2 ps to 204.4 to 208.5 ps, with 10 delay buffers.
2. Free registers. The six registers without a gate sit behind a chain of delay buffers that the tree builder
   adds. Its buffers are bypassed, one at a time, while those registers are more than half a buffer (10 ps) later
   than the gated ones.

Routed, tile run 9's 2,291 flip-flops spread 10.8 ps at SS (199.4 to 210.2 ps), 11.6 ps at TT and 12.4 ps at FF
(``make check-skew``).

The targets at SS are 25 ps of skew inside a level and 40 ps across the levels, port registers within 50 ps of
the mean at every corner, and 60 ps of clock slew at TT. The skew targets cover flip-flops alone:

- Inside a level, 25 ps holds among the top's flip-flops on ``clk``, and among the flip-flops of each tile copy.
- Across the levels, 40 ps holds among all flip-flops of the top and of the sixteen tiles together, with each
  tile clocked early by its insertion delay.
- The scan lockup latches are in neither. A latch sits where a chain passes between trees whose skew is not
  balanced for shift. It passes the launching register's bit on only while ``clk`` is low, half a cycle after
  the rising edge, so it tolerates skew against the flip-flops on either side. The tree balance leaves the
  latches out, and their timing is judged by sign-off's timing of the ``shift`` mode.

``make check-skew`` tells flip-flops from latches by their Liberty cells and fails on a clock sink of any other
kind. It reports each latch's arrival against the flip-flops on either side of it, and leaves the SRAM clock pins
out.

The timing corners are SS at 0.63 V and 100 C for setup and hold, and FF for hold. Setup uncertainty is 30 ps
and hold uncertainty 10 ps on ``clk``, and 300 ps on ``pclk``. The modes are ``func`` and ``shift``, in which
``clk`` and ``pclk`` run at 100 MHz.

Resets
------

``rst_n`` resets the core clock domain and ``presetn`` the APB bridge. Both are active low and asserted
asynchronously. Each is released through a two-flop synchronizer (``jmm_reset_sync``) in its own domain, and in
``test_mode`` the synchronized reset follows the pin. All other flops are scan flops with a synchronous reset,
because no ASAP7 scan flop has an asynchronous reset, or have no reset at all (pure datapath). The top sends a
registered synchronous reset to each tile.

``rst_n`` is the reset of the whole core clock domain of the system. It also resets the abutting DMA and the
result receiver, because the streams carry no framing that could realign a source that was reset alone.

===========================  ========================================================================================
event                        effect
===========================  ========================================================================================
``rst_n`` alone              Clears the skid buffers, the operand buffer counts, the slot flags, the descriptor queue,
                             the scheduler, the credit counter, the valid bits of all pipelines and the register
                             file. Segment parity restarts at 0. SRAM contents, PE weights and datapath flops are not
                             cleared and are not used before they are written again. All ``tready`` outputs and
                             ``res_valid`` are low at every rising ``clk`` edge from the second after ``rst_n``
                             falls to the third after it rises. APB transfers complete with
                             ``apb_pslverr``, as does a transfer in progress when the reset asserts, unless
                             its acknowledge has already reached the bridge.
``presetn`` alone            Returns the APB bridge to idle. The core and its traffic are not affected and the
                             registers keep their values. A write in progress may or may not have taken effect.
both                         Both of the above. The bridge is idle and the core empty when both are released.
===========================  ========================================================================================

Minimum lengths
~~~~~~~~~~~~~~~

Both lengths hold while ``pclk`` runs at most at an eighth of the frequency of ``clk``, so that three ``clk``
cycles take at most 0.375 ``pclk`` periods.

- ``rst_n`` must be low for at least five ``pclk`` periods (50 ns at 100 MHz). The core itself needs only a few
  ``clk`` cycles: one for the clock gates to open, one for the registered tile reset and one for the registers
  behind it. The length is set by the APB side. The bridge sees the core reset through a two-flop synchronizer on
  ``pclk``, which takes up to three ``pclk`` edges, and then completes its transfer with ``apb_pslverr`` and drops
  its request. The low request must then cross to ``clk`` in up to three ``clk`` edges before the core leaves
  reset, otherwise the register file would perform a stale request after the reset. That is at most 3.4 ``pclk``
  periods, and five leave more than a period of margin.
- ``presetn`` must be low for at least four ``pclk`` periods. The bridge drops its request at the first ``pclk``
  edge, the register file drops its acknowledge within four ``clk`` cycles (0.5 ``pclk`` periods), and the
  bridge's acknowledge synchronizer must then see the low acknowledge at two more ``pclk`` edges. The bridge then
  leaves reset idle, with no acknowledge of an old transfer in flight. The fourth period is margin for the phase
  of ``pclk`` against the release.

After ``rst_n`` rises, the synchronizer releases the core at the second rising ``clk`` edge. ``res_credit``
pulses sampled at the third rising edge after the rise or later are counted, as the interface specification
states.

Scan
----

Scan flops replace the plain flops after floorplan, and the chains are stitched by location after global
placement. A tile has four chains (``scan_in[3:0]`` to ``scan_out[3:0]``), of about 570 flops each. In the RTL
the tile's ``scan_out`` is tied low and the flow stitches it.

The top has eight chains. Chain c runs from ``scan_in[c]`` through chains 0 to 3 of tile 2c and chains 0 to 3 of
tile 2c+1, then through the top's own segment c, to ``scan_out[c]``. A lockup latch sits wherever a chain passes
between clock trees, because the trees' skew is not balanced for shift. The latch is transparent while ``clk`` is
low, so it holds the launching register's bit for half a cycle after the rising edge.

The RTL of the top wires every tile pin of the chains, and the flow leaves them alone:

- ``scan_in[c]`` reaches tile 2c ``scan_in[0]`` through a lockup latch (``jmm_lockup``).
- Tile ``scan_out[k]`` drives ``scan_in[k+1]`` of the same tile.
- Tile 2c ``scan_out[3]`` reaches tile 2c+1 ``scan_in[0]`` through a second lockup latch.
- Tile 2c+1 ``scan_out[3]`` drives ``scan_out[c]``, until the flow moves the port to the top's segment.

After global placement the flow cuts the top's flops into eight segments, one beside each pair of tiles, and
walks each segment from the flop next to tile 2c+1 ``scan_out[3]``. It adds a lockup latch between that pin and
the segment, and ``scan_out[c]`` moves to the segment's last flop. The APB bridge's flops shift on a tree of their
own and join the chain that passes closest to them, after the tiles and between two lockup latches, so that no
chain enters a ``pclk`` register from a port. No chain ends on a synchronizer's first stage, because the first
stages stay plain flops off the chains.

The scan shift simulation of the top, globally placed with this RTL and stitching, traced these chains:

=====  ======  ==========  =========  ============  ===========  ==============
chain  tiles   tile flops  top flops  bridge flops  chain flops  lockup latches
=====  ======  ==========  =========  ============  ===========  ==============
0      0, 1    4,582       1,033      0             5,615        3
1      2, 3    4,582       1,034      0             5,616        3
2      4, 5    4,582       1,033      0             5,615        3
3      6, 7    4,582       1,034      0             5,616        3
4      8, 9    4,582       1,033      0             5,615        3
5      10, 11  4,582       1,034      0             5,616        3
6      12, 13  4,582       1,033      52            5,667        4
7      14, 15  4,582       1,034      0             5,616        3
=====  ======  ==========  =========  ============  ===========  ==============

The 16 latches ahead of the tiles are in the RTL and the 9 after the tiles come from the flow, 25 in all.

In ``test_mode`` the bridge runs on ``clk`` and both reset synchronizers follow their pins, and the whole design
shifts and captures on one clock. The ``shift`` constraints set ``test_mode`` to 1 and leave ``scan_en`` free, so
the paths between the bridge and the register file are timed as synchronous paths at 100 MHz in both shift and
capture.

Power
-----

The static IR drop limit of 3% per rail is shared between the levels, because their drops add: 2.5% for the top
and 0.5% for the tile. The SRAMs are analysed at fixed powers: 6 mW per 64 x 256, 4 mW per 256 x 128 and 1 mW
for the 32 x 46, 29 mW in all. The spine's density (those 29 mW and about 10 mW of logic in about 0.02 mm2) is
what sets the top's share. In the top's analysis each hardened tile's power, from the tile's power run, is
applied at its supply pins.

- Tile. M1 and M2 rails follow the rows, and M5 straps at a 5.4 um pitch cross them. The M5 straps are the
  tile's supply pins.
- Top. The top has its own M1 and M2 rails and M5 straps under a mesh of M8 and M9 straps. The mesh reaches
  each tile's M5 pins through 52 M5-to-M8 via stacks over the tile, and each SRAM through M5 straps over the
  macro that pick up its M4 rails. Signals keep M6 and M7.
- Bumps. Each rail has a bump every 50 um, with VSS offset from VDD by half a pitch in both directions. A bump
  is modelled as feed points on the M9 straps of its net under its 16 um pad, 240 for VDD and 210 for VSS over
  the die.

Budgets
-------

Budgets and the figures of the built design:

========================================  ==========================================================================
item                                      figure
========================================  ==========================================================================
cells                                     about 19,500 per routed tile x 16 + 31,000 placed at the top = 343,000,
                                          against 337,000 estimated, SRAM hold buffers not yet included
tile outline                              66.312 x 59.130 um (215 core rows), 61.97% starting utilization
die outline                               380.248 x 264.520 um, 1.438:1
channels                                  7.992 um between tile columns, 7.878 um between tile rows
spine                                     94.93 um
SRAM area                                 8,830 um2
reduction latency                         8 cycles, partial-sum register (cycle 15) to result port (cycle 23)
throughput                                256 MACs per cycle at ``PE_ROWS`` = 8
clock                                     ``clk`` 1.0 GHz, ``pclk`` 100 MHz, shift 100 MHz
port delay outside the block, each way    streams 0.4 ns, result link 0.5 ns, APB 4.5 ns
paths between levels                      register to register, at most 200 um of wire, one cycle
clock skew at SS                          25 ps inside a level, 40 ps across levels
static IR drop                            2.5% top + 0.5% tile = 3% per rail
threshold voltage                         LVT for most cells, SLVT at most 32% of cells
========================================  ==========================================================================

Verification
------------

The reference model is a SystemVerilog package that computes result rows from descriptors, weight blocks and rows,
bit for bit as in the section Arithmetic. The top testbench checks each result row against it and prints
``FIGURE macs_per_cycle``, which is 256 times the number of result rows over the cycles from the first to the last
result row of the sustained workload. This testbench tests all sixteen tiles where they stand in the top, and the
tile level has a testbench of its own, described below. The runs that cover each
finding of the design review are listed in the design review.

Reset tests
~~~~~~~~~~~

The testbench applies each reset only at its minimum length, 50 ns for ``rst_n`` and 40 ns (four ``pclk``
periods) for ``presetn``, and every run starts with both together from power-up. In every run it also checks that
no port takes a transfer while the logic behind it is in reset. The three ``tready`` outputs and ``res_valid`` must
be low at every rising ``clk`` edge from the second after ``rst_n`` falls to the third after it rises, and
``apb_pready`` and ``apb_pslverr`` must be low while ``presetn`` is low and at the two ``pclk`` edges after it
rises. A rising ``clk`` edge at the very time ``rst_n`` falls counts as the first edge of that reset.

``test=crossings`` starts a reset once in every ``clk`` cycle of a register transfer, from its setup phase until
the acknowledge's fall has crossed back to ``pclk``. That is 70 cycles at 1.0 GHz and 100 MHz, so each reset meets
every stage of both synchronizers on the way up and on the way down. A read that a core reset alone meets reads
``SLOT_FULL_HI`` with a held slot full. The reset clears that register, so a response that the reset changed
would read 0 without an error. The other transfers that a reset meets read or write ``ID``, and the transfer after
each reset reads ``SLOT_FULL_HI``, so a stale acknowledge would return the wrong value. A core reset that comes
before the acknowledge reaches the bridge's synchronizer (the first 20 steps) must end the transfer with
``apb_pslverr`` and zero data, and a later one must let it complete with the value at the access.

.. list-table::
   :header-rows: 1
   :widths: 28 20 52

   * - case
     - runs
     - checked
   * - ``rst_n`` alone in mid-traffic
     - ``test=resets``, ``test=crossings``
     - Three resets at random points of random traffic with slots full and credits held, and 70 that meet a
       register transfer, about half of them with a short segment in flight. The registers read clear
       afterwards, and the traffic after the reset is checked row by row.
   * - ``presetn`` alone in mid-traffic
     - ``test=resets``, ``test=crossings``
     - Traffic runs through every APB reset and each result row is checked. After 70 APB resets ``STATUS``
       (with ``DESC_ERR`` set), ``ROW_COUNT``, ``SEG_COUNT``, ``CREDITS`` and ``SLOT_FULL_HI`` read as before.
   * - stream beats in the first cycle after ``rst_n`` ends
     - ``test=resets``, ``test=crossings``
     - Rows, blocks and descriptors queued during the reset are valid in the first cycle after it, and their
       results are checked. With credits returned from E3 and exactly 27 of them, the traffic after the reset
       reaches 256 MACs per cycle, so no credit was lost.
   * - APB transfer in the first cycle after ``rst_n`` ends
     - ``test=resets``, ``test=crossings``
     - It completes with ``apb_pslverr`` and zero data, or with the register's value. A transfer that starts
       four ``pclk`` periods after the reset ends must complete without error.
   * - APB transfer in the first cycle after ``presetn`` ends
     - ``test=resets``, ``test=crossings``
     - No error, the register's value and exactly four wait states.
   * - both resets at their minimum lengths, alone and together, from a random state
     - every run, ``test=resets``, ``test=crossings``
     - Both together at power-up. Each alone and both together at a random point of each ``pclk`` cycle of a
       transfer (``test=resets``) and in each ``clk`` cycle of one (``test=crossings``), with traffic in flight.
   * - each cycle of a request and of an acknowledge crossing between ``clk`` and ``pclk``
     - ``test=crossings``
     - Core reset alone, APB reset alone and both together, each in each of the 70 ``clk`` cycles of a
       transfer, 210 resets in all.

Tile testbench
~~~~~~~~~~~~~~

The tile's testbench (``tests/jmm_tile_tb.sv``) is the bench of the tile level, so it alone counts for the tile's
mutants at a release. It plans the pins of every cycle first, with segments, reloads and rows placed by the
weight reload rules in the tile's pin cycles, then runs the reference model's arithmetic over the plan, and then
drives the tile. Each row's sum is checked in the row's cycle 15. Every other cycle is checked against a model of
the array's registers: ``psum_data`` holds between windows, and inside a window it carries the sums of the stale
operands that those registers hold. The datapath registers have no reset, but each is clocked during a reset and
loads from the pins, so a cycle is checked once the pins of a reset have reached every register behind it.

The top reads ``psum_data`` only in a row's cycle 15, and every row's sum starts afresh at PE row 0. A tile fault
that only clocks the array more often, or keeps a weight buffer's clock shut during a reset, therefore shows at
no port of the top, and only the tile's testbench catches it.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - content
   * - ``test=workload``
     - 2,448 rows, one in every cycle, in segments of 8 to 40 rows cut from batches as in the top's workload.
       Every segment brings a new block into the other buffer, and operands are mostly of exponent 4 to 10,
       with one row or block in ten drawn from every code but NaN. It prints ``FIGURE cycles`` and
       ``FIGURE macs_per_cycle`` (a tile does 16 MACs per row), and its activity gives the tile's power.
   * - ``test=directed``
     - The first beat in the first cycle after a reset, back-to-back segments of 1 to 8 rows, idle gaps of 1
       to 30 cycles, a reload while the array idles, resets with rows in flight and in a reload, a reset of
       the specified length, and two resets with zero operands, the second after NaN weights in both buffers.
   * - ``test=random`` (seeds 1 and 2)
     - Random segments of 1 to 24 rows, gaps, reload delays and values, with two resets.
   * - ``test=resets`` (seed 3)
     - As ``test=random``, with up to 24 resets of 1 to 12 or 50 to 60 cycles.

Every clock gate is open during a reset, so each weight register loads the weight pins in every cycle of a tile
reset. After NaN weights in both buffers, a reset with zero operands and zero weight pins must give zero sums for
every row that meets the zero weights, which are in use two cycles after the reset starts. A weight gate that
stays shut in reset keeps its NaN and fails this check.
