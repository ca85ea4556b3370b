Design review
=============

The plan was reviewed independently before design work. Each finding below was shown with a concrete failing
case, and the plan was fixed before the RTL was written. DR12 to DR15 were found afterwards by
reading the plan against itself, and were fixed the same way. DR16 to DR23 come from reading the first
routed tops and their sign-off reports, and DR24 to DR28 from reading the top's clock plan against the logs
of top runs 17 and 18 while top run 18 ran. DR29 to DR31 come from the release build's sign-off and from
probes of its ECO stage's routed layouts, DR32 and DR33 from the project's checks and the session logs of the ECO
rounds after it, and DR34 and DR35 from the records of tile run 8 and top run 25. Bench runs are named by their ``test=`` argument,
the project's own checks by their ``make`` target, and the sign-off command's checks by name.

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
     - ``test=short`` and ``test=segments`` at the built ``PE_ROWS`` = 8
   * - DR5
     - The credit loop is 27 cycles, so a 16-credit receiver allows 59% of full rate, and a bench with a deep
       receiver would report a rate the system cannot reach.
     - medium
     - The interface specification gives the loop (27 cycles) and the minimum of 27 credits.
     - ``test=workload`` with a receiver of exactly 27 credits, ``test=credits``; ``make check-latency``
       holds the reduction at 8 cycles, on which the loop rests
   * - DR6
     - Slot flags and the credit counter behind a clock gate that is closed during reset keep their values
       after a synchronous reset.
     - high
     - The clock-gate wrapper opens the clock while its domain's synchronized reset is asserted.
     - ``test=resets`` from a random state with slots full and credits held; ``make check-xprop``, a
       four-state Icarus run in which no control output is unknown after the minimum reset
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
     - The tile is sized at 62% of its cells and taps after the scan swap, in whole rows: 66.312 x 59.130 um
       (215 core rows), which gives a die of 380.248 x 264.520 um. Hold repair after the tree then adds about
       one BUFx2 for every two scan flops (tile run 8: 1,017 buffers, 65% before routing).
     - ``make tile-check``, utilization after the scan swap: 61.97%
   * - DR9
     - The spine carries about 39 mW in 0.02 mm2, and with one source point per 50 um bump the top alone
       reaches about 3.2% drop.
     - medium
     - The 3% is split as 2.5% top and 0.5% tile, with a bump per rail every 50 um modelled under a 16 um pad.
     - signoff's ir check at both levels, and the sum of the two (``make check-ir-total``)
   * - DR10
     - With 70 um tiles an inner tile's pin edge lies 2 um from an operand SRAM, leaving about 145 pins with no
       M4 exit and no room for repeaters.
     - medium
     - The operand SRAMs are staggered in height, and an 8 um strip free of macros runs along each inner tile's
       pin edge.
     - ``make top-check-floorplan`` (strips free of macros, SRAM orientations); global route of the top
       (``make top-grt``) with no overflow (top run 7); ``make check-flat-timing`` across the tile pins
   * - DR11
     - About 5,700 hold buffers for the SRAM inputs were missing from the top's cell budget and have no room
       beside pins that fill every M4 track.
     - low
     - They are budgeted, and a 3 um strip is kept along each SRAM pin edge. Hard blockages broke
       legalization because taps and end caps sit in the strips (top runs 2 to 5), so the flow legalizes
       with the strips hard and then makes them soft.
     - ``make top-check-floorplan``: the strips were empty after placement (top runs 5 and 7). The buffer count
       waits for the top's hold repair
   * - DR12
     - The plan's memory table gave the weight address as {slot[4:0], beat}, which contradicts {slot[5:1],
       beat}, so slots n and n+32 would overwrite each other.
     - high
     - The plan uses {slot[5:1], beat} throughout.
     - ``test=segments``, all 64 slots filled before any release, and a check of each slot bit for aliasing
   * - DR13
     - The top's IR analysis had no power for the sixteen tiles, so it read low.
     - medium
     - Each hardened tile's power from its own run is applied at its supply pins in the top's analysis.
     - signoff's ir check at the top, and ``make check-ir-total``, which fails if either level's drop is
       missing
   * - DR14
     - Credits returned just after ``rst_n`` rises can arrive while the counter is still in reset and be lost.
     - medium
     - The interface specification fixes the first counted edge (E3), and the receiver sends no credit
       earlier.
     - ``test=resets``, and every run, whose receiver model returns its credits from E3
   * - DR15
     - In scan capture the bridge and the register file share ``clk``, but the paths between them were timed in
       neither mode.
     - medium
     - The shift-mode constraints set ``test_mode`` to 1 and leave ``scan_en`` free, so these paths are timed
       as synchronous paths at 100 MHz.
     - signoff's slack check in mode ``shift``; ``make check-scan-tile`` and ``make check-scan-top``,
       shift through every chain with the bridge on ``clk``
   * - DR16
     - The top's clock was not built for where its registers are. A gate in the spine drove registers up to
       150 um away over the west tiles, and the tree balanced to 33 ps on placement estimates spread 146 ps on
       global routes (top run 17: port registers 92 ps from the mean, clock slew 258 ps at TT).
     - high
     - Each clock gate is copied beside its register groups (at most 36 um across). The global-route balance
       lowers its target to the latest sink as routes change, and the constraints are read again after it.
     - ``TILE CLOCK`` lines of each run's logs; signoff's clocks check; ``make check-skew``
   * - DR17
     - The scan flops keep an unconditional SI check, so sign-off's functional mode timed shift paths at 1 GHz
       (-326.6 ps from ``scan_in[6]`` into the bridge, -120.4 ps into a tile, top run 17) that the flow
       excepted.
     - high
     - False paths to the SI pins, the tiles' scan inputs and the lockup latches' data pins in the functional
       mode only, and no chain enters a ``pclk`` register from a port.
     - ``make check-scan-paths`` (proof, seen to fail on five damaged inputs); signoff's slack check
   * - DR18
     - Stream ports: ``op_tvalid`` into the skid buffer's clock gate missed setup by 159.7 ps, because the
       gate's clock arrives about 400 ps before its registers, and ``wt_tdata`` missed hold at FF by 43.9 ps
       (top run 17).
     - high
     - Gate copies stand beside their registers, so a gate's clock arrives shortly before theirs, and the skid
       buffers' gate enables come from registers (DR26). Open in top run 21: -43.5 ps at a skid gate enable
       through ``wt_ready``, which ``wt_tdest`` selects from the slot flags, and about -30 ps on port inputs
       into the skid registers.
     - signoff's slack check, modes func and shift
   * - DR19
     - Static IR drop: the bump model left the die's corners 70 um from the nearest VSS bump (4.12% at
       ``g_tile[0]``), and the register file's twelve-cut stacks broke M6.W.2.
     - high
     - The bump map is stated in the integration notes as a chip-wide array, counted wherever a pad overlaps
       the outline. Eight M8 pairs a tile row and wider M8 and M9 straps, and stacks of eight cuts.
     - signoff's ir and drc checks; ``make check-ir-total``
   * - DR20
     - The stitching put lockup latches ahead of the tiles, so the 16 tile ``scan_in[0]`` pins differed from
       the RTL and the synthesized netlist.
     - medium
     - The latches are in the RTL (``jmm_lockup``) and the top's flops join each chain after its tiles.
     - signoff's equiv and rtl checks; ``make check-scan-top``
   * - DR21
     - Hold repair after the tree stopped early in some runs (RSZ-0064), leaving the bridge's scan inputs
       152 ps short, because its pass loop stops on a buffer counter that restarts within a pass.
     - medium
     - Up to three further hold-only repairs after the tree and at global route. The stage gives the same
       database at 1, 2 and 5 threads.
     - hold figures of each run's logs; signoff's slack check
   * - DR22
     - CI ran 20 to 40 minutes, beyond its 20-minute aim.
     - low
     - CI takes the tile through global placement and the top to its floorplan, with the function checks
       beside the flow.
     - the CI run time (runs/ci-time.rst)
   * - DR23
     - At a release only the top's testbench counts for mutants, and it catches 12 of the tile's 20 control
       mutants against a bar of 14.
     - medium
     - None in the design. The eight survivors change the tile's partial sums only in cycles that carry no
       row, or weights that are rewritten before any row reads them, which no top port shows. Five only add
       clock edges outside every row's window (the skew gate held open, the active counter kept from zero,
       ``act_valid_q`` held high, row 5's gate held open); three leave a weight buffer unwritten during a reset,
       and the specification's Resets table and weight reload rules say those weights are never read before
       they are written again. Every top output of the twelve bench runs and of three scratch stress runs
       (core resets in mid-traffic followed by zero rows, 1 to 30 credits with slow returns, gaps between rows,
       bursts of 1 to 14 rows) was the same for each survivor as for the design, while mutant 91 changed all of
       them. A k-induction proof on a pair of tiles outside the repository found ``psum_data`` equal in every
       row's last cycle for all eight, and failed on two mutants that do change a sum.

       The tile's own testbench is now the bench of the tile level (``designs/jmm_tile.json``), with a
       sustained workload that gives the tile's power. It checks ``psum_data`` in every cycle against a model
       of the array's registers, and a reset with zero pins after NaN weights in both buffers must give zero
       sums. It alone catches 30 of 30 mutants over all modules and 20 of 20 in control logic on the release
       run's draw (12 of 20 before). The top's bench is no longer an extra bench of the tile, because a
       release counts only the design's bench, so an extra one gave CI figures that the release could not
       reach, and the top's own sign-off runs it on all sixteen tiles where they stand.
     - the tile's sign-off with its bench alone, on release 1.1's netlists and layout: ``signoff run
       signoff/jmm_tile.toml --record -j 2 --out build/signoff/tb.record``, then ``--release -j 2 --out
       build/signoff/tb.release2``, SIGNOFF PASS jmm_tile (27 checks; mutants 30 of 30 and 20 of 20, lines
       and branches 100%, gatesim on the synthesized and final netlists, 12.55 mW); the release 1.2 build
       from a clean checkout gave the same at the release bars (``SIGNOFF PASS jmm_tile``, 26 checks without
       ``lock``, ``runs/release-1.2.rst``)
   * - DR24
     - The tree is balanced on placement estimates of M5 wire, while the router puts clock nets mostly on M2 and
       M3; long main-tree nets came out up to 35 ps a stage slower, and the registers spread 150 to 220 ps on
       global routes against 28 ps estimated (probes on top run 17's placement).
     - high
     - The balance runs again on the global routes and its target falls to the latest sink as routes change
       (36.9 ps in top run 18). Clock nets on M5 to M7 were tried and spread 208.6 ps, so they route on all
       layers. A designed trunk with repeaters in the channels is not built.
     - ``TILE CLOCK`` lines of the global-route stage
   * - DR25
     - The balance uses the slow corner only, so wire matched with cells at SS can be off at FF.
     - medium
     - None in the flow. Port registers passed at SS, TT and FF in top run 18.
     - signoff's clocks check, port skew at every corner
   * - DR26
     - Gate copies spread each skid buffer's enable, which comes from a port's ``tvalid``, over many copies in
       the west half.
     - high
     - The skid buffers' gate enables come from their registers alone (2351f42, for the slack report of top
       run 18, where they missed by 59 ps in all at 4 endpoints): an entry's register loads whenever the entry
       could take a beat, and ``tvalid`` reaches only the valid flags.
     - signoff's slack check (top run 21); the bench
   * - DR27
     - The clock slew limit of 60 ps at TT reaches neither the tree builder nor the balance.
     - high
     - The ECO stage splits or upsizes clock nets whose far loads are over 50 ps at TT.
     - signoff's clocks check
   * - DR28
     - Port delays count from the mean clock arrival, which the global-route balance moves (111 ps in top run
       17), while the constraints were read only after the tree.
     - medium
     - The constraints are read again after the global-route balance.
     - signoff's slack check at the ports
   * - DR29
     - The ECO stage moved a port register to its loads while its session kept the net's parasitics from the
       old place, so it estimated -8.4 ps where sign-off found -638.2 ps (top run 22).
     - high
     - The move is withdrawn (dcbe7d9). Routed without it, the stage still missed -316.1 ps in a probe with the
       flow's parasitics, for the cause in DR31.
     - a probe of the routed stage at SS (``runs/top-22-eco-rounds.rst``)
   * - DR30
     - A bench that binds a monitor into ``jmm_tile`` to check that ``psum_data`` holds between rows would catch
       15 of the tile's 20 control mutants, but sign-off's design check fails any bench that reaches inside the
       design.
     - low
     - The monitor is withdrawn. The tile's own testbench, which only drives and reads the tile's pins, is
       the bench of the tile level and checks ``psum_data`` in every cycle from a model of the array's
       registers, so it needs no reach inside the design (DR23).
     - signoff's design check (bench/inside, 0 places) and mutants check in the run of DR23
   * - DR31
     - The ECO stage estimates the nets it changes from placement. New nets in the channels between the tile
       rows, which the port wires fill, are globally routed over the tiles and back, so the routed delay is far
       worse than the estimate: an HB4xp67 drove 23.6 fF to a cell 25 um away (553 ps slew), and
       ``op_tdata[81]`` went from +137.5 ps to -316.1 ps at SS.
     - high
     - The stream port pass buffers only ports whose setup is short (it had buffered 448 port wires with over
       100 ps to spare, which then drew hold cells), the stage lists the changed nets whose global route runs
       over twice their pins' extent, and a second round patches the first round's routed layout from its own
       extraction. Global-route estimates in the session were tried and stop repair_design (RSZ-0074).
     - a probe of each round's routed layout at SS and FF, then signoff's slack check
   * - DR32
     - The top times the tiles by their Liberty views, whose clock-to-output arcs are earlier than the flat
       layout's paths. After the second ECO round, ``make check-flat-timing`` found hold -10.0 ps at SS from
       ``g_tile[10]``'s ``psum_data[23]`` into ``u_reduce.g_column[4].u_column.capture_sum_q[107]``, where the
       top's own session on the same extraction had +15.9 ps, a gap of 25.9 ps.
     - medium
     - The last ECO rounds derate the tiles' early delays by a further 0.87 against the constraints' 0.95, so
       that hold repair leaves the paths that the tiles launch about 20 ps above the flow's margin. Each round
       checks that the derate moves those paths' hold by at least 10 ps and leaves setup and the checks into
       the tiles alone. The views themselves are unchanged. On the final layout (release 1.1) the flat hold at
       SS is +14.5 ps.
     - ``make check-flat-timing`` on the final layout
   * - DR33
     - ``repair_design`` sizes and buffers a net by its own estimate, so a net whose extracted route detours
       keeps its slow edge, and the incremental global route sends a changed net back on the same detour:
       ``net23780``, 70.1 um between its pins, came back on a 484.5 um route below the tile row, since M6 and M7
       over the western tiles are full (458.4 ps at ``input167/A`` after the second round), and ``wire24333``
       kept 425.0 ps at ``_42502_/B``.
     - medium
     - The last ECO rounds give each pin still over its slew limit a BUFx12f midway between its driver and its
       slow loads, and each changed net whose global route runs over 150 um a BUFx12f at the route's point
       farthest from both ends; the repeaters' nets are routed again (``net23780``'s two halves 76.9 um and
       74.1 um). Release 1.1 has no pin over its slew limit.
     - signoff's electrical check on the final layout
   * - DR34
     - The tile's tree builder leaves its 28 clock gates' branches apart: in the outline at 62% (tile run 8) their
       means lay 181.0 to 214.2 ps at SS on placement estimates, and the routed flip-flops spread 31.0 ps against
       the 25 ps target, while leaf nets spread 4.1 ps at most.
     - high
     - After the tree, each gate's root buffer is tried at every size, alone and behind a delay buffer at the
       gate, in all branches at once, and each branch keeps the trial nearest a common target. The branches then
       lay 204.4 to 208.5 ps, with 10 delay buffers.
     - ``make check-skew`` on tile run 9: 10.8 ps at SS
   * - DR35
     - The Liberty views from ``write_timing_model`` read easier than the flat layout at their ports: the check
       arcs lack the derate, each output keeps only its slowest path's arc, and the input driver counts twice. On
       top run 25's routed base the top's views read up to 172.32 ps easier on the minimum clock to output of
       ``apb_pready`` and 113.77 ps on the setup of ``presetn``; the tile's (tile run 9) up to 28.72 ps.
     - high
     - Each arc that reads easier is moved by the difference, and an output whose minimum reads easier gets a
       second, earlier arc under a condition on its clock. The corrected views read 0.01 ps easier at most.
     - each view's comparison against its final layout, kept only within 1 ps; ``make handoff-fault-compare``
       and ``make handoff-fault-correct``

Release 1.3 clock structure
---------------------------

The plan's section on the top's clock structure was reviewed on its own before the scripts were written, against
the requirements and release 1.2's logs, and gave four findings.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Each row's leaf tree takes about 2,070 flip-flops and 38 gate copies in 95 x 68 um. The tree builder alone
       spread a tile's 2,291 flip-flops over 30.6 ps, and delay at a leaf root moves its whole row together, so
       the spread inside a row stays over 25 ps.
     - high
     - Inside each leaf tree, delay buffers below the row taps bring every leaf net and tile within 6 ps of the
       latest leaf, and the trim then resizes every buffer that drives only sinks, along a ladder of measured
       steps, until its group is within 2 ps of the median group. Neither touches the trunk or the row branches.
     - ``make check-skew`` on top run 23's tree (27.2 ps at SS on placement estimates), global routes and final
       layout, in the run record
   * - C2
     - Release 1.2 strips the tree's rules before global route because the incremental router stopped on a new
       net beside a ruled net (GRT-0183), while hold repair, every ECO round and the trim route incrementally,
       with SRAM hold strips 2.2 um from the trunk.
     - high
     - An incremental global route with the rule kept was tried first on release 1.2's routed base, with new
       nets beside the ruled ones. The router did not stop in three trials, and the detailed route kept the
       rule, but a 0.064 um wire breaks the kit's width rules on M6 and M7 (M6.W.3, M7.W.3). The rule keeps
       the minimum width and doubles the spacing only, and stays on the upper nets to the final layout.
     - top run 22's rule trial, and the rule on the upper nets of top run 23's routed layout
   * - C3
     - The weight skid registers sit in the channel about 119 um west of the spine's centre line, and the latest
       flip-flop of release 1.2 is one of them. A row-tap leaf net would cross an inner tile, which has no buffer
       sites.
     - high
     - Every sink outside the spine joins a channel leaf root at the nearest tile driver, on the branch that
       already runs there under the rule; there are 13 such roots in top run 23.
     - ``make check-skew``'s earliest and latest flip-flops and the port registers' arrival at SS, TT and FF on the
       final layout
   * - C4
     - ECO rounds 1 and 2 upsize clock drivers and add midway buffers for slew, which moved 394 port registers by
       over 50 ps in top run 17, and each round routes again.
     - medium
     - The trim runs again as the last clock edits, in the third and fourth ECO rounds, each on the extraction
       of the round before and ahead of its full route, and delay chains lift the groups that it leaves over
       12 ps early. Rounds 3 and 4 make no other clock edit, and the fifth round none.
     - ``make check-skew`` on each round's layout in top run 24: 69.4 ps over the top's flip-flops at SS after
       round 2, 56.8 ps after round 3 and 52.1 ps after round 4 (the fourth round's trim read 56.8 ps and left
       52.5 ps on its edits); the targets are missed

Targets that no finding covers have their own checks as well: ``make tile-check`` also holds the tile's pins,
supply pins, scan swap and chains, ``make top-check-floorplan`` the top's outline ratio, channels, pin sides and
layers, ``make check-vt`` the SLVT share and ``make check-skew`` the clock skew inside and across the levels.
The bench runs ``test=random``, ``test=special`` and ``test=apb`` cover the arithmetic, its special values and
the register file, which no finding concerns.
