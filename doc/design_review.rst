Design review
=============

The plan was reviewed independently before design work. Each finding below was shown with a concrete failing
case, and the plan was fixed before the RTL was written. DR12 to DR15 were found afterwards by
reading the plan against itself, and were fixed the same way. Bench runs are named by their ``test=`` argument,
and flow checks by their ``make`` target or ``signoff`` check.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - Back-to-back batches of 100 rows with a bank closed at the batch end leave both banks closed, so
       ``op_tready`` is low for 28 of every 128 cycles (200 MACs per cycle).
     - high
     - The banks change roles when the reader has issued its bank's last row and the writer bank holds at
       least one row. No end-of-batch marker closes a bank.
     - ``test=workload``, back-to-back batches whose lengths are not multiples of 64, at one row per cycle
   * - DR2
     - With banks split on slot[5], just-in-time blocks for 1-row segments in slots 0, 1, 2 share a bank with
       the running reload, and each segment costs 16 cycles.
     - high
     - Bank = slot[0], address {slot[5:1], beat}. The interface specification asks for consecutive new blocks
       of opposite slot parity.
     - ``test=short``, 1-row and 8-row segments at 8 cycles each and one same-parity case at 16
   * - DR3
     - Delaying the weight write of PE row r by r cycles on top of the beat order makes a segment after a
       1-row segment use weights from two segments back.
     - medium
     - The beat order alone gives the skew, the tile writes row r from its input register, and the weight path
       is one cycle longer than the activation path to PE row 0. The swap needs no spare cycle.
     - ``test=segments``, segments of 100, 1 and 8 rows with distinct blocks, all 32 K rows checked
   * - DR4
     - At 4 PE rows the K elements are used at offsets 0 to 4 while beats arrive at 0 to 7, so a one-cycle
       lead leaves six weights late for the first two rows.
     - medium
     - ``RELOAD_LEAD`` in ``jmm_pkg`` is derived from ``PE_ROWS`` (1 at 8, 4 at 4). We build 8.
     - ``test=short`` at the built ``PE_ROWS`` = 8
   * - DR5
     - The credit loop is 27 cycles, so a 16-credit receiver allows 59% of full rate, and a bench with a deep
       receiver would report a rate the system cannot reach.
     - medium
     - The interface specification gives the loop (27 cycles) and the minimum of 27 credits.
     - ``test=workload`` with a receiver of 27 credits, ``test=credits``
   * - DR6
     - Slot flags and the credit counter behind a clock gate that is closed during reset keep their values
       after a synchronous reset.
     - high
     - The clock-gate wrapper opens the clock while its domain's synchronized reset is asserted.
     - ``test=resets`` from a random state with slots full and credits held; four-state Icarus run with the
       minimum reset length (``make four-state``)
   * - DR7
     - A core reset in the middle of a weight block or descriptor misaligns every later one, and a receiver
       that was not reset does not resend the cleared credits.
     - high
     - ``rst_n`` resets the whole core clock domain, the DMA and the result receiver included, and the receiver
       returns its credits after the reset.
     - ``test=resets``, core reset alone in mid-traffic with source and receiver models reset by ``rst_n``
   * - DR8
     - Swapping in scan flops takes a 70 x 63 um tile from 61% to about 67% utilization, and 63 um is not a
       whole number of rows.
     - high
     - The tile is sized from a netlist with scan flops and a hold-buffer allowance, 74 x 66.15 um (245 rows),
       which gives a die of 411 x 293 um.
     - ``make floorplan-check``, tile utilization after the scan swap
   * - DR9
     - The spine carries about 39 mW in 0.02 mm2, and with one source point per 50 um bump the top alone
       reaches about 3.2% drop.
     - medium
     - The 3% is split as 2.5% top and 0.5% tile, with a bump per rail every 50 um modelled under a 16 um pad.
     - ``signoff`` ``ir`` at both levels, and the sum of the two (``make ir-total``)
   * - DR10
     - With 70 um tiles an inner tile's pin edge lies 2 um from an operand SRAM, leaving about 145 pins with no
       M4 exit and no room for repeaters.
     - medium
     - The operand SRAMs are staggered in height, and an 8 um strip free of macros runs along each inner tile's
       pin edge.
     - first global route of the top with no overflow at the tile pin edges (``make top-global-route``)
   * - DR11
     - About 5,700 hold buffers for the SRAM inputs were missing from the top's cell budget and have no room
       beside pins that fill every M4 track.
     - low
     - They are budgeted, and a 3 um strip is kept along each SRAM pin edge.
     - top placement and hold repair (``make top-place``), buffer count in the run record
   * - DR12
     - The plan's memory table gave the weight address as {slot[4:0], beat}, which contradicts {slot[5:1],
       beat}, so slots n and n+32 would overwrite each other.
     - high
     - The plan uses {slot[5:1], beat} throughout.
     - ``test=segments``, all 64 slots filled before any release
   * - DR13
     - The top's IR analysis had no power for the sixteen tiles, so it read low.
     - medium
     - Each hardened tile's power from its own run is applied at its supply pins in the top's analysis.
     - ``signoff`` ``ir`` at the top
   * - DR14
     - Credits returned just after ``rst_n`` rises can arrive while the counter is still in reset and be lost.
     - medium
     - The interface specification fixes the first counted edge (E3), and the receiver sends no credit
       earlier.
     - ``test=resets``
   * - DR15
     - In scan capture the bridge and the register file share ``clk``, but the paths between them were timed in
       neither mode.
     - medium
     - The shift-mode constraints set ``test_mode`` to 1 and leave ``scan_en`` free, so these paths are timed
       as synchronous paths at 100 MHz.
     - shift-mode timing run (``signoff`` ``slack``, mode ``shift``)
