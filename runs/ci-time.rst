CI time on a clean checkout
===========================

Earlier CI runs took 20 to 40 minutes from a clean checkout. CI ran the function checks of both levels, then took the tile
through detailed placement and wrote its views, then synthesized the top and placed it through detailed
placement, one step after the other. The requirements ask CI only for the flow through global placement of the
main partition, with an early sign-off run on each level. In an earlier clean-checkout CI log at 8 threads the
top's five placement steps alone took 58 s, 14 s, 3:08, 1:22 and 1:39 (skip-IO placement, pin placement,
global placement, resizing, detailed placement).

We cut the flow back to what is asked and ran it beside the function checks:

- The tile stops at global placement (``3_3_place_gp.odb``). ``make tile-check`` and ``signoff run --early``
  read that database. Global placement leaves its port and timing buffers off the supply nets, which the full
  flow joins only after detailed placement, so CI runs ``connect_supplies.tcl`` right after global placement.
  Without it the tile check failed with ``FAIL every supply pin on a supply net (856 unconnected)``.
- The top stops at its floorplan and reads LEF and Liberty written from the globally placed tile
  (``build/jmm_tile/views_global``, all three corners, since the early run times TT as well).
- ``make top-check-floorplan`` reads the floorplan. The flow places the top's pins after global placement, so
  the check places them in memory from the flow's own pin constraints and layers. The hold strips hold no
  logic yet, so the check also requires a placement blockage over each strip.
- The top's early sign-off reads the floorplan instead of the synthesized netlist. On the netlist it failed,
  because the functional SDC names the scan flops that the flow swaps in after the floorplan:
  ``fail read/func: constraints/jmm_top.func.sdc:24: pin '*/SI' not found``.
- ``make ci`` runs the function checks and the flow as two jobs. The function checks leave cores idle while
  mutants are proved, and the flow runs mostly on one core. The flow's own steps still run one at a time.

::

   PASS hold strip 187.12 2.16 190.12 48.96 under a placement blockage
   PASS pin sides and layers (556 west, 274 east, 103 south)
   floorplan check: all passed
   PASS  constrained  19 of 19 items passed, 81 s
   figures: timed_endpoints=31143 exceptions=11 excepted_endpoints=206 max_delays_ns=1
   SIGNOFF PARTIAL jmm_top (not signed off): 4 passed; not applicable: lock; ...
   EXIT 0 WALL 763 s

The measured run was ``bash .ci/run`` with ``THREADS=4`` under ``taskset -c 6-9`` and an empty home folder,
in a fresh clone of commit cb2f9c5 with this change and an empty ``build/``.

.. list-table::
   :header-rows: 1

   * - part
     - before
     - after (4 cores)
   * - function checks of both levels
     - 12:47 alone, on commit 82e7570
     - 12:43, beside the flow
   * - tile
     - through detailed placement, placed views
     - through global placement, 6:36 with views
   * - top
     - through detailed placement, check and early run on it
     - through the floorplan, done 11:20 after the start
   * - whole CI
     - 20 to 40 minutes
     - 12:43, exit 0

The new parts of the floorplan check were seen to fail: with one strip's blockage removed (``FAIL hold strip
187.12 2.16 190.12 48.96 under a placement blockage``), and with the pins' horizontal layer set to M4 (pins
listed on ``west M4``, ``floorplan check: 1 failures``). The old CI was not timed again on four cores. CI no
longer sees the top's placed cells in the hold strips or its placement timing, and the early run on the
floorplan judges no scan chain (8,320 scan pins have no driver yet). ``make top-check-floorplan`` now reads
only the floorplan, and the full flow's placed top is not checked by it.

A clean clone of 501decc (the ECO stage as the final layout, the lockup latches' false path in the functional
SDC) ran ``bash .ci/run`` with an empty HOME to the end without an error in 7 minutes 47 seconds on ten cores
(THREADS=8). Its early run on the top's floorplan passed exceptions, constrained and sdc with the new exception.

A clean clone of 668e575 (the functional SDC's scan block after the port budgets, ``make release``) ran ``bash
.ci/run`` with an empty HOME to exit 0 in 14 minutes 15 seconds on five cores (CPUs 8-11 and 13), beside the
release's sign-off runs on the other cores.

A clean clone of 17f08f9 (the ECO stage in two rounds) ran ``bash .ci/run`` with an empty HOME to exit 0 in
14 minutes 23 seconds on four cores (THREADS=4, CPUs 0, 1, 13 and 14), beside the tile's sign-off run and the top's
scan shift simulation on other cores.

A clean clone of 720aeb4 (the record of the ECO rounds' layout) ran ``bash .ci/run`` with an empty HOME to exit 0
in 8 minutes 21 seconds on ten cores (THREADS=8, CPUs 2-11) with the machine otherwise idle.

A clean clone of 7aedb69 (release 1.1, the ECO stage in four rounds) ran ``bash .ci/run`` with an empty HOME to
exit 0 in 22 minutes 23 seconds on three cores (THREADS=3, CPUs 0, 1 and 14), beside the top's release sign-off
run on the other cores.

A clean clone of 70d70ac (the tile level's own testbench, the skew check by sink class) ran ``bash .ci/run``
with an empty HOME to exit 0 in 16 minutes 7 seconds on three cores (THREADS=3, CPUs 0-2), beside the release
build's top flow on the other twelve. The tile's function checks took 86 s with its own testbench, against 455 s in the CI
run of 7aedb69, where the top's testbench was the tile's bench.

A clean clone of e395113 (release 1.2's documents) ran ``bash .ci/run`` with an empty HOME to exit 0 in 13 minutes
49 seconds on four cores (THREADS=4, CPUs 0-3), with the machine otherwise idle.
