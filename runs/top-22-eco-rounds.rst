Top run 22, ECO rounds on the release's routed base
==================================================

The release's ECO stage estimated -8.4 ps at SS and the routed result missed by -638.2 ps in sign-off. Withdrawing
the register move left -316.1 ps in a probe with the flow's parasitics. We read the worst paths of that layout
against the same paths in top run 22's routed database before the stage (``base/6_final.odb``), both in probe
sessions at SS with the flow's own extraction of each layout and the functional SDC.

Cause
-----

Before the stage, the base met ``op_tdata[81]`` with 137.5 ps to spare and missed setup at 31 endpoints by
at most 31.6 ps (TNS -0.32 ns), hold at FF at 14 endpoints by at most 16.9 ps (tile ``rst_n`` and ``wt_valid``
pins, the descriptor skid register), with 27 pins over the slew limit.

The stage's stream port pass buffered 448 port wires whatever their slack, which made those paths faster, so hold
repair then found 573 endpoints short and put HB4xp67 cells ahead of them. Those cells' new nets run through the
channels between the tile rows, which the port wires already fill, and the incremental global route sent them over
the tiles on M7 and back. The session estimated these nets from placement and never saw the detour:

::

   base:  op_tdata[81] (in) 9.3 fF -> hold13496 HB4xp67 11.4 fF 206.2 ps -> input338 ... slack +137.5
   stage: op_tdata[81] (in) 5.7 fF -> hold24300 HB4xp67 23.6 fF 553.2 ps (308.7 ps)
          -> hold13496 -> eco_buffer_12923705 BUFx6f 31.3 fF -> input338 ...            slack -316.1

``hold24300`` sits at (24.7, 136.6) and ``hold13496`` at (49.4, 136.6), 25 um apart on the same row, and the
net's guides climb on M7 from y = 138 to y = 200 and return. The skid gate enables show the same pattern on a
second-pass slew buffer (``wire24075``, 52.5 fF, 471.4 ps at ``u_icg_group19/ENA``).

Fix
---

- The stream port pass works only on ports whose setup is short (under 60 ps); on top run 22's base no port path
  is among the violators, so it adds almost nothing.
- The stage lists each changed net whose global route runs over twice its pins' extent plus 30 um, so that a
  detour the estimate misses is seen in the session's log.
- The stage runs in two rounds. The first patches the routed top (variant ``eco1``), the second patches the
  first round's routed layout from that layout's own extraction (variant ``eco``, the final layout), so that
  only the second round's few new nets rest on estimates.

Global-route estimates in the session (``est::set_parasitics_src global_routing``) were tried first: each new
buffer is then legalized at insertion, which needs the legalizer's grid (a floating point exception in
``insert_buffer`` without a first ``detailed_placement``), and repair_design then builds every net's tree from the
router, which holds no route of a net routed before the session (RSZ-0074). They are withdrawn.

Round 1
-------

The edit step took 12 minutes at twelve threads, the whole new route 40 minutes (0 violations, 24.1 GB), the
final report 5 minutes. The stream port pass added 4 channel and 43 wire buffers before the edits (448 in the
release's stage). Hold repair still found 558 endpoints under the 15 ps margin and added 128 hold buffers, and the
second slew repair at twice the flow's margin added 524 buffers. Of 2,793 rerouted nets, 206 were listed as
detoured (526 of 4,368 in the release's stage; 59 in a tenth of the base's nets by the same measure).

::

   ECO stream ports (before the edits): 4 channel buffers, 43 wire buffers
   ECO detoured nets: 206 of 2793
   ECO detour net23780 (BUFx6f_ASAP7_75t_R): pins 70.1 um apart, global route 484.5 um
   ECO after slack slow: setup 0.0 ps, hold 16.4 ps
   ECO after slack fast: setup 66.6 ps, hold 15.0 ps

The routed round, timed in a probe at SS and FF with the flow's extraction of the layout and the functional SDC,
missed setup by 37.8 ps at 21 endpoints, against 316.1 ps for the release's stage without the move:

::

   u_wt_skid.u_skid_gate.u_icg_group19/ENA (ICGx1_ASAP7_75t_L) 1546.14 1583.95  -37.81 (VIOLATED)
   u_weight_stage.write_beat_q[2]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L) 1624.83 1646.02  -21.19 (VIOLATED)
   tns max -195.67
   worst slack min 4.36    (FF)

Round 2
-------

The second round read round 1's layout and its extraction (-38.8 ps at SS, hold +4.4 ps at FF, 8 slew pins). Setup
repair reached 0 ps with 17 resized cells; hold repair (122 endpoints under the margin, 31 buffers) and the second
slew repair (108 buffers) took the estimate back to -9.9 ps. It rerouted 631 nets, 19 of them listed as detoured.
The edit step took 11 minutes, the route 37 minutes (0 violations), the report and GDS 6 minutes.

::

   ECO before slack slow: setup -38.8 ps, hold 11.4 ps
   ECO detoured nets: 19 of 631
   ECO after slack slow: setup -9.9 ps, hold 15.7 ps

The routed round misses setup by 25.1 ps at 14 endpoints at SS (TNS -158.0 ps) in the same probe, with hold met at
FF (+1.5 ps) and 4 pins over the slew limit (input167/A 458.4 ps):

::

   u_operand_bcast.g_tile[0].data_q[8]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1628.55 1653.59  -25.05 (VIOLATED)
   u_wt_skid.skid_data_q[165]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1622.42 1647.42  -25.01 (VIOLATED)
   u_desc_skid.m_tdata[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1646.24 1670.45  -24.21 (VIOLATED)

What is left has three causes. The operand SRAM's read data reaches tile 0's broadcast register through a chain of
weak placement buffers (``place8677`` BUFx3, 90.8 ps slew), as in the base (-26.5 ps there). Hold cells that the
rounds added drive long wires: ``hold25044`` (HB4xp67, round 2) drives 13.0 fF into ``u_wt_skid.skid_data_q[165]``
with 307.2 ps of slew and 251.0 ps of delay, ``hold24938`` (round 1) 14.2 fF with 335.4 ps. One port wire of round
1 (``wire23788``, BUFx6f) drives 48.6 fF over a detour to ``input167``, whose input sees 458.4 ps.

.. list-table:: Probes at SS (setup) and FF (hold) with the flow's extraction
   :header-rows: 1

   * - layout
     - setup SS
     - endpoints
     - hold FF
     - slew pins
   * - top run 22 before the stage
     - -31.6 ps
     - 31
     - -16.9 ps
     - 27
   * - release's stage without the move
     - -316.1 ps
     - over 60
     - n/a
     - n/a
   * - round 1
     - -37.8 ps
     - 21
     - +4.4 ps
     - 8
   * - round 2 (final)
     - -25.1 ps
     - 14
     - +1.5 ps
     - 4

Sign-off
--------

The first ``signoff run signoff/jmm_top.toml --record`` on the second round's layout (ten jobs, 40 minutes) ran
before the work area held any sign-off run of the tile, so ``levels`` failed ("no run of its own has judged this
GDS") and the recorded power (111.4 mW) left out the sixteen tiles. That record was discarded. The tile, unchanged
since tile run 7, was then signed off in the same work area (``SIGNOFF PASS jmm_tile``, 27 checks, its recorded
figures matched), and the top's recording run was repeated (twelve jobs, 45 minutes). It passes 27 checks, levels
and power (305.35 mW) among them, and leaves slack and electrical open, with setup missed only at SS.
``runs/signoff.csv`` now holds its figures for ``jmm_top`` and tile run 7's for ``jmm_tile``.

::

   fail setup/func/SS: -0.04231 ns (at least 0), wt_tdata[165] to u_wt_skid.skid_data_q[165]$_DFF_P_/D;
     16 of 11131 endpoints miss, by 0.23 ns in all
   fail slew/func/SS: 4 pins over; worst input167/A 0.4584 ns (at most 0.32), _42502_/B 0.425 ns (at most 0.32)
   SIGNOFF OPEN jmm_top (not signed off): 27 passed; open: slack, electrical

.. list-table:: Sign-off of the top
   :header-rows: 1

   * - figure
     - release 1.0 (top run 22)
     - ECO rounds of 3ebbfc0
   * - setup func SS
     - -638.2 ps, 186 endpoints, 30.87 ns
     - -42.3 ps, 16 endpoints, 0.23 ns
   * - setup func TT, FF
     - -295.2 ps, -108.2 ps
     - met
   * - hold
     - +2.9 ps
     - +1.5 ps
   * - slew pins over 320 ps at SS
     - 34, worst 711.0 ps
     - 4, worst 458.4 ps
   * - capacitance
     - 2 pins
     - none

Own checks on the same layout: ``make check-vt`` passes (0.85% of 348,876 cells), ``make check-skew`` fails at the
top (158.8 ps at SS with the chain-head lockup latches; tile 16.8 ps), ``make check-flat-timing`` fails at func SS
(setup -53.0 ps, hold -10.0 ps across the tile boundary into ``u_reduce.g_column[4].u_column.capture_sum_q``) and at
shift SS (hold -10.0 ps) and passes at FF in both modes, ``make check-xprop``, ``make check-latency`` (8 cycles) and
``make check-scan-paths`` pass, ``make check-ir-total`` passes (1.675% on VDD, 0.359% tile and 1.316% top), and the
top's scan shift simulation passes (8 chains, 44,976 flops, 25 lockup latches, in about 60 minutes).

.. figure:: ../doc/jmm_top_eco_rounds.png

   The second round's routed layout (flow/top/image.tcl on ``eco/6_final.odb``, 1,000 pixels wide). The tiles
   hold M1 to M5, so the dense bundles across the western tiles run on M6 and M7.

Not done: a third round, whose fix would move each hold cell that drives a long wire next to its load, so that the
stronger cell ahead of it drives the wire (moved cells need their nets' parasitics estimated again, DR29); and
the release runs (``--release``) on this layout.
