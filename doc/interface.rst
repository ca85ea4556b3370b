Willamette-JMM interface
========================

Willamette-JMM takes three AXI4-Streams on its west edge (operand rows, weight blocks and segment descriptors),
returns one FP32 result row per operand row on a credit-based link on its east edge, and has an APB3 slave for
status on its south edge. Everything but the APB3 slave is synchronous to ``clk``. This document gives what is
seen at the ports and registers, and it is the reference for the testbench.

"At cycle c" means driven by a flop loaded at the rising ``clk`` edge that starts cycle c. Cycle 0 is the cycle
in which a row is issued, as in the specification, section Pipeline. The scheduler decides in cycle -1 whether a
row issues in cycle 0.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 12 52

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, active low, asserted asynchronously, released synchronously to ``clk``
   * - ``op_tvalid``, ``op_tready``
     - in, out
     - 1, 1
     - ``clk``
     - operand stream handshake
   * - ``op_tdata``
     - in
     - 256
     - ``clk``
     - one operand row, 32 E4M3 elements
   * - ``wt_tvalid``, ``wt_tready``
     - in, out
     - 1, 1
     - ``clk``
     - weight stream handshake
   * - ``wt_tdata``
     - in
     - 256
     - ``clk``
     - one beat of a weight block
   * - ``wt_tdest``
     - in
     - 6
     - ``clk``
     - slot of the block, sampled on its first beat
   * - ``desc_tvalid``, ``desc_tready``
     - in, out
     - 1, 1
     - ``clk``
     - descriptor stream handshake
   * - ``desc_tdata``
     - in
     - 32
     - ``clk``
     - one half of a descriptor
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - a result row is on ``res_data``
   * - ``res_data``
     - out
     - 256
     - ``clk``
     - eight FP32 results
   * - ``res_tag``
     - out
     - 14
     - ``clk``
     - tag of the row's segment
   * - ``res_eos``
     - out
     - 1
     - ``clk``
     - last row of a segment
   * - ``res_last``
     - out
     - 1
     - ``clk``
     - last row of a segment whose ``batch_end`` is set
   * - ``res_credit``
     - in
     - 1
     - ``clk``
     - one credit returned per cycle in which it is high
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - ``pclk``
     - APB reset, active low, asserted asynchronously
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1, 1
     - ``pclk``
     - end of transfer, error response
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - static, 1 in scan test, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - ``clk``
     - scan chains 0 to 7

All outputs are driven from flops. The external budgets are 0.4 ns each way on the three streams, 0.5 ns each
way on the result link and 4.5 ns each way on APB.

Streams
-------

The three input streams follow the AXI4-Stream handshake. A beat is transferred at a rising ``clk`` edge at which
``tvalid`` and ``tready`` are both high. The cycle in which a beat is transferred is the cycle that this edge ends.
The streams carry no ``tlast``, ``tkeep`` or ``tstrb``. Each input has a two-entry skid buffer. ``tready`` comes
from a flop, and a source can send one beat per cycle without a gap. The Resets table gives when ``tready`` is
low in a core reset.

The three streams are independent. A source must not hold back one stream until a transfer on another stream has
completed, because a weight block can wait for a descriptor that frees its slot (see Ordering rules).

Operand stream
~~~~~~~~~~~~~~

One beat is one row of 32 E4M3 elements, element k (0 to 31) in ``op_tdata[8k+7:8k]``. Rows belong to segments
in order. The first descriptor after a core reset takes the first rows + 1 rows (``rows`` being its field), the
next descriptor the rows after them, and so on. The stream has no framing, and the source must send the rows
that the descriptors count.

The operand buffer holds up to 128 rows in two banks of 64, behind the two-entry skid buffer. ``op_tready``
drops when the writer bank is full and the reader bank still holds a row, so the buffer holds 65 to 128 rows.
This happens when the scheduler is held back by credits, weights or descriptors.

Weight stream
~~~~~~~~~~~~~

A block W[k][n] (k = 0 to 31, n = 0 to 7) is sent as 8 beats. Beat r (0 to 7) holds the four block rows
k = 8m + r (m = 0 to 3):

======================  ===================================
bits of ``wt_tdata``    content
======================  ===================================
64m+63 : 64m            block row k = 8m + r
64m+8n+7 : 64m+8n       W[8m+r][n], column n of that row
======================  ===================================

``wt_tdest`` names the slot (0 to 63) and is sampled on beat 0 only. The block is written into the slot's bank
(slot[0]) at addresses {slot[5:1], r}.

- Beat 0 of a block is accepted only while its slot is empty. The stream waits while the slot is full.
- A beat whose bank is being read by a reload in that cycle waits, and ``wt_tready`` can drop at any beat.
- A beat transferred in cycle t is written in cycle t+2 at the earliest, and its slot is full for a reload
  decided in the cycle of its eighth write.

Descriptor stream
~~~~~~~~~~~~~~~~~

A descriptor is 46 bits sent as two beats, the low word first. The first beat after a core reset is a low word.

=======  ==========  ==============================================================================
bits     field       meaning
=======  ==========  ==============================================================================
15:0     rows        number of rows in the segment minus one (1 to 65,536 rows)
21:16    slot        weight slot of the segment
29:22    scale       signed power of two applied to the results, -128 to 127
30       release     clear the slot's full flag after the segment's reload
31       batch_end   mark the segment's last row with ``res_last``
45:32    tag         returned on ``res_tag`` with each row of the segment
=======  ==========  ==============================================================================

Bits 31:14 of the second beat must be zero. If they are not, they are ignored, the descriptor is used as if they
were zero and the sticky bit ``STATUS.DESC_ERR`` is set.

The descriptor queue holds 33 descriptors behind the skid buffer (32 in its register file and the head at its
read port), and the scheduler holds up to three more (the segment that issues, the next one and a prefetched
one). ``desc_tready`` drops when the queue is full. A descriptor whose second beat is transferred in cycle t is in
the queue from cycle t+2 at the earliest, later while the queue is full. ``BUSY`` is 1 from the next cycle, and
``DESC_ERR`` of a bad descriptor is set in that cycle. A descriptor that waits outside a full queue therefore sets
``DESC_ERR`` only when it enters, and a flag cleared by software can return for a descriptor sent long before.
The latency from the queue to the scheduler is not part of the interface.

Segments
~~~~~~~~

Segments are processed in descriptor order, and rows in arrival order. Segment s (counted from 0 after a core
reset) is loaded into weight buffer s mod 2 of all tiles. Its reload starts when its slot is full, at least 8
cycles after the previous reload started and no earlier than the cycle after the last row of segment s-2 was
issued. Its first row issues no earlier than the cycle after its reload started and after the last row of
segment s-1. A segment of L rows costs max(L, 8) cycles in steady state.

On an idle engine (no row in flight and every earlier segment issued), the first row of a segment has a fixed
latency when its descriptor was accepted and its credits returned at least 100 cycles earlier. If its rows are also
in the operand buffer by then and its block arrives last, ``res_valid`` of the first row is high 27 cycles after
the cycle in which the eighth beat of the block is transferred. This includes the reload and its lead. If its block
is in its slot by then and its rows arrive last, ``res_valid`` of the first row is high 26 cycles after the cycle
in which that row is transferred.

Result link
-----------

For each operand row the block drives ``res_valid`` high for one cycle, in row order, with the segment's tag and
end flags. Column j (0 to 7) of the result is in ``res_data[32j+31:32j]``:

   column j = round(2^scale x sum over k = 0..31 of a[k] x W[k][j])

rounded as in the specification, section Arithmetic (exact sum, one round-to-nearest-even to FP32, flush of
results below 2^-126 to a signed zero, overflow to a signed infinity, 0x7FC00000 for any NaN). Outside a
core reset, while ``res_valid`` is low, ``res_eos`` and ``res_last`` are low and ``res_data`` and ``res_tag`` keep
the values of the last row. After a core reset, ``res_data`` and ``res_tag`` hold an undefined value until the
first row. The link has no backpressure. The receiver accepts all rows, and the credits guarantee it room.

Credits
~~~~~~~

Each issued row takes one credit, and the receiver returns one credit per cycle in which ``res_credit`` is high.
``res_credit`` is sampled every cycle into a flop without reset (the credit flop). The block counts credits in an
8-bit counter that is 0 after a core reset. The scheduler may decide in cycle -1 to issue a row in cycle 0 only
if the counter or the credit flop holds a credit. At the end of the decision cycle the counter adds the credit
flop and subtracts the decided row. ``CREDITS`` reads the counter alone.

The shortest credit loop is 27 cycles:

=====  ========================================================================
cycle  event
=====  ========================================================================
0      row issued (decided in cycle -1, when its credit was taken)
23     ``res_valid`` of that row
24     receiver's input register holds the row
25     receiver drives ``res_credit`` high from a flop (two cycles after ``res_valid``)
26     the credit flop holds the credit, and the scheduler decides on it
27     a row issues on the returned credit
=====  ========================================================================

A receiver must therefore hold at least 27 credits to sustain one row per cycle. With C credits and the fastest
return, the rate is C / 27 rows per cycle for C < 27. Each extra cycle that the receiver takes to return a
credit adds one to the loop and to the credits needed.

The receiver must hold at most 255 credits. A credit in the credit flop while the counter is 255 and no row is
decided in that cycle is lost and sets the sticky bit ``STATUS.CREDIT_ERR``.

After a core reset the receiver returns all its credits. Counting the rising ``clk`` edges after ``rst_n`` rises
as E1, E2, E3 and so on, ``res_credit`` is counted at E3 and at all later edges. The receiver must hold
``res_credit`` low at E1, E2 and while ``rst_n`` is low, because a credit sampled at those edges may be lost.
``rst_n`` is driven synchronously to ``clk`` within the port budget, and E1 is therefore the same edge for the
block and the receiver.

Registers
---------

The registers are in the ``clk`` domain and are accessed through APB3 with 32-bit data and the byte address
``apb_paddr[11:0]``.

=======  ================  ======  ===============================================================================
address  name              access  content
=======  ================  ======  ===============================================================================
0x000    ``ID``            RO      32'h4A4D_4D01
0x004    ``STATUS``        RO,     [0] ``BUSY`` (RO): a descriptor is queued or a row is in flight;
                           W1C     [1] ``CREDIT_ERR`` (W1C, sticky); [2] ``DESC_ERR`` (W1C, sticky)
0x008    ``CREDITS``       RO      [7:0] credit count
0x00C    ``ROW_COUNT``     RO      rows issued since the core reset, wraps at 2^32
0x010    ``SEG_COUNT``     RO      segments whose last row has issued, wraps at 2^32
0x014    ``STALL_COUNT``   RO      cycles with a row ready to issue and no credit, wraps at 2^32
0x018    ``SLOT_FULL_LO``  RO      full flags of slots 0 to 31, slot i in bit i
0x01C    ``SLOT_FULL_HI``  RO      full flags of slots 32 to 63, slot 32+i in bit i
=======  ================  ======  ===============================================================================

Unlisted bits read 0. All registers are 0 after a core reset, except ``ID``. A read returns the value at the
``clk`` cycle in which the register file performs the access. A write takes effect at the end of that cycle.
``BUSY`` is 1 from the cycle after a whole descriptor enters the queue until the last issued row has left the
result port, and it follows the scheduler's state one cycle late. The counters and ``CREDIT_ERR`` also follow their events one cycle late.

APB behaviour
~~~~~~~~~~~~~

The slave follows APB3. The bridge passes each transfer to the register file as a four-phase request and
acknowledge between ``pclk`` and ``clk``: request up, acknowledge up, request down, acknowledge down. The
bridge starts the request in the setup phase. A transfer has wait states (``apb_pready`` low) while the
request crosses to ``clk`` and the acknowledge returns through a two-flop synchronizer on ``pclk``.

- With ``clk`` at 1.0 GHz and ``pclk`` at 100 MHz a transfer after one or more idle ``pclk`` cycles has three
  wait states.
- A new request starts only after the acknowledge of the previous one has dropped. A transfer whose setup
  phase directly follows the previous transfer has four.
- A transfer rejected because the core is in reset has none.
- A transfer whose setup phase starts at the first ``pclk`` edge after ``presetn`` rises has four.

A master must wait for ``apb_pready`` in any case, since the count depends on the clock frequencies and, in
``test_mode``, the bridge runs on ``clk``. ``pclk`` runs at most at an eighth of the frequency of ``clk``, and it may
stop between transfers while ``presetn`` is high.

- A write to a RO register or to RO bits is ignored without an error.
- A write of 1 to ``STATUS`` bit 1 or 2 clears it. If the flag is set again in the same cycle, it stays set.
- ``apb_pslverr`` is 1, ``apb_prdata`` is 0 and a write has no effect in these cases: an address that is not in
  the map, an address with ``apb_paddr[1:0]`` not 0, and any access while the core is in reset.
- ``apb_prdata`` and ``apb_pslverr`` are valid in the cycle in which ``apb_pready`` is high.

Resets
------

``rst_n`` is the reset of the whole core clock domain of the system. It also resets the abutting DMA that drives
the three streams and the result receiver. The streams carry no framing. A source that kept running through a
reset of the block would stay misaligned after it, and a receiver that kept its credit count would not send the
credits that the reset cleared.

===========================  ========================================================================================
reset                        seen at the ports
===========================  ========================================================================================
``rst_n`` low                ``op_tready``, ``wt_tready``, ``desc_tready`` and ``res_valid`` are low at every rising
                             ``clk`` edge from the second after ``rst_n`` falls to E3. Queued rows, blocks,
                             descriptors, slot flags, credits, counters and sticky bits are cleared. Rows in flight
                             are dropped. An APB transfer completes with ``apb_pslverr``, and so does one in
                             progress when ``rst_n`` asserts unless its acknowledge has reached the bridge.
``rst_n`` released           Streams accept again after the core leaves reset (the second ``clk`` edge after the
                             rise, plus the skid buffers' ready register). The first beat on each stream starts a new
                             row, block or descriptor. Credits count from E3 (see Credits). An APB transfer that
                             starts within about three ``pclk`` periods of the release may still complete with
                             ``apb_pslverr``, because the bridge sees the core's reset through a synchronizer.
``presetn`` low              The bridge returns to idle and drops ``apb_pready``. A transfer in progress is abandoned.
                             A write in progress may or may not have taken effect. The core and its traffic go on.
``presetn`` released         The bridge leaves reset at the second ``pclk`` edge after the rise. A transfer started
                             earlier waits in wait states.
===========================  ========================================================================================

``rst_n`` must be low for at least five ``pclk`` periods and ``presetn`` for at least four, as derived in the
specification, section Resets. A shorter pulse is not supported.

Ordering rules
--------------

Where two requests can meet on one address or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - weight bank: a reload read and a stream write to the same bank in one cycle
     - The reload reads and the write waits a cycle. Reloads and writes to different banks proceed together.
   * - weight block to a full slot
     - The stream waits at beat 0 until a reload with ``release`` set has cleared the slot. Later blocks wait
       behind it.
   * - reload of an empty slot, or of a slot whose block is still arriving
     - The reload waits until the slot is full. Rows of the current segment still issue, and rows of the new
       segment wait.
   * - reload with ``release`` set and a block waiting for the same slot
     - The flag clears at the start of the cycle in which the reload reads its eighth beat. Beat 0 of the waiting
       block can be accepted in that cycle, and its write lands in the next cycle, after the last read.
   * - several descriptors on one slot
     - Each reloads the slot's current block. Only a descriptor with ``release`` set empties it.
   * - slot parity at full rate (design review DR2)
     - Short segments need one reload every 8 cycles, and a reload reads its bank in each of its 8 cycles. A
       block written just in time must go to the bank that the running reload does not read. Consecutive new
       blocks must therefore alternate slot parity. Two new blocks of the same parity in a row cost 16 cycles
       per segment of up to 8 rows.
   * - weight blocks out of order (deadlock)
     - Blocks must be sent in the order in which descriptors first use them. If a block for a full slot is sent
       ahead of the block of an earlier descriptor, the stream waits for a release that comes after that earlier
       descriptor, which waits for its own block behind it. The engine then stops with no error flag.
   * - operand bank handover
     - In a cycle in which the reader bank is empty (its last row has been decided) and the writer bank holds at
       least one row, the banks change roles. The scheduler can take the first row of the new reader bank in
       that same cycle, and rows of consecutive banks issue with no gap. A row accepted in that cycle goes to the
       new writer bank at its first address, and a full writer bank accepts again in that cycle.
   * - operand buffer full (writer bank full, reader bank not empty)
     - ``op_tready`` drops after the skid buffer fills and rises when the reader hands over a bank.
   * - descriptor queue full
     - The low word of the next descriptor is still taken, its high word waits, and ``desc_tready`` drops once
       the skid buffer fills.
   * - descriptor queue empty
     - The scheduler waits for a descriptor. Rows and blocks are still accepted.
   * - credit counter at 0
     - A row is decided only if the credit flop holds a credit in that cycle. ``STALL_COUNT`` counts each cycle
       in which a row was ready and neither held one.
   * - credit in the credit flop and a row decided in one cycle
     - The counter is unchanged, also at 0 and at 255.
   * - credit counter at 255
     - A credit in the credit flop with no row decided in that cycle is lost and sets ``CREDIT_ERR``.
   * - ``STATUS`` clear and a new error in one cycle
     - The flag stays set.
   * - APB access while the core is in reset
     - ``apb_pslverr``, ``apb_prdata`` 0, no effect.
   * - APB access to an unmapped or unaligned address
     - ``apb_pslverr``, ``apb_prdata`` 0, no effect.
   * - ``rst_n`` during an APB transfer
     - If the bridge sees the core reset before the acknowledge, the transfer completes with ``apb_pslverr``.
       If the acknowledge came first, it completes normally, and the reset then clears the registers.
   * - ``presetn`` during an APB transfer
     - The bridge returns to idle without ending the transfer. A write may or may not have taken effect.
   * - ``rst_n`` during a stream transfer
     - A partly sent block or descriptor is dropped, and the source, reset by the same ``rst_n``, starts again at
       a block or descriptor boundary.

Test ports
----------

``test_mode`` is 0 in functional operation. In scan test it is 1, the APB bridge runs on ``clk`` and both reset
synchronizers pass their pins straight through. ``scan_en`` selects shift, and ``scan_in[c]`` to ``scan_out[c]``
is chain c (0 to 7), shifted on ``clk`` at up to 100 MHz. Chain c passes through the top's own segment c and the
four chains of tiles 2c and 2c+1.

Tile ports
----------

``jmm_tile`` is a hardened block placed sixteen times. All 195 pins are on its west edge. Tile t = 4g + q serves
K-slice q (elements 8q to 8q+7) and column group g (columns 2g and 2g+1). Cycle numbers are for a row issued at
cycle 0 and a reload that starts at cycle R.

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 14 54

   * - pin
     - dir
     - width
     - cycle
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, delivered early by the tile's insertion delay
   * - ``rst_n``
     - in
     - 1
     -
     - synchronous reset, active low, registered at the top
   * - ``act_data``
     - in
     - 64
     - 2
     - quarter-row q, element 8q+i in bits 8i+7:8i
   * - ``act_valid``, ``act_bsel``
     - in
     - 1, 1
     - 2
     - row valid, weight buffer of its segment
   * - ``wt_data``
     - in
     - 16
     - R+r+2
     - reload beat r: W[8q+r][2g] in bits 7:0, W[8q+r][2g+1] in bits 15:8, from beat bits 64q+16g+15 : 64q+16g
   * - ``wt_valid``, ``wt_row``, ``wt_bsel``
     - in
     - 1, 3, 1
     - R+r+2
     - beat valid, PE row r, weight buffer to write
   * - ``psum_data``
     - out
     - 96
     - 15
     - partial sums over K rows 8q to 8q+7, column 2g in bits 47:0, column 2g+1 in bits 95:48
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     -
     - four scan chains

The tile registers its inputs at the pins (cycle 3 for a row, R+r+3 for a beat), and the cycle given is when the
top drives the pin. ``psum_data`` comes straight from the partial-sum register and has no valid bit. The top's
sideband delay line marks the cycles that hold rows.
