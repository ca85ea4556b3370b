Willamette-JMM
==============

Willamette-JMM is the jagged-dense batched matrix-multiply engine of a recommendation training accelerator. It
multiplies each variable-length segment of a jagged FP8 (E4M3) activation stream by the segment's own 32 x 8
weight block and returns one FP32 row of eight results per activation row, at one row per cycle (256 MACs per
cycle) at 1.0 GHz. The block is hardened in ASAP7 in two levels: `jmm_tile`, an 8 x 2 weight-stationary
systolic sub-array placed sixteen times, and `jmm_top`, which holds the tiles, seven SRAMs, the operand
broadcast, the 8-cycle reduction to FP32, the scheduler and the APB register file.

![jmm_top of release 1.2, routed after the four ECO rounds and drawn by flow/top/image.tcl: sixteen tiles in a 4 x 4 grid, the SRAM columns and the logic of the spine, signal and clock wires on M2 to M7](doc/jmm_top_routed.png)

Release 1.2 is signed off: one `make release`, with no argument, from a clean checkout into an empty build
folder gave `SIGNOFF PASS` at both levels, in the recording runs and at the release bars. One target of the
specification is still missed, the top's clock skew, which the project's own check measures and
`signoff/pending` lists (below). The verdicts (`runs/release-1.2.rst`, `doc/release.rst`):

| level | recording run | release run |
|---|---|---|
| `jmm_tile` | `SIGNOFF PASS jmm_tile`, 25 checks | `SIGNOFF PASS jmm_tile`, 26 checks, record 16 of 16 |
| `jmm_top` | `SIGNOFF PASS jmm_top`, 28 checks | `SIGNOFF PASS jmm_top`, 29 checks, record 17 of 17 |

The build began at commit 197ae00 and, stopped once in the fourth ECO round's route, was resumed by the same
command at f006905; the commits between them change no input of a flow stage, and the views, the sign-off runs
and the own checks ran at f006905. It ran for 8 hours 9 minutes of wall time, not counting the stopped route.
Setup is met at every corner (+5.9 ps at SS on the top, +23.6 ps on the tile), hold in both modes (+9.8 ps and +6.4 ps), and no pin is over its slew or
load limit. The `lock` check does not apply in a clone without the locked limits beside it; `signoff lock` in the
project's checkout at f006905 gives `LOCK PASS`.

The tile level is tested by a testbench of its own (`tests/jmm_tile_tb.sv`), which checks `psum_data` in every
cycle and runs a sustained workload for the tile's power, while the top's testbench still tests every tile where
it stands. At the release bars it catches 30 of 30 mutants and 20 of 20 in control logic. Release 1.2's layout
and views are release 1.1's, byte for byte but for dates; the tile's power (12.55 mW from its own workload, was
12.12 mW from the top's) and with it the top's (312.3 mW, was 305.5 mW) moved, and the tile's bench figure is a
tile's 16 MACs a cycle.

The project's own checks pass on release 1.2's netlists and layout (tile and top scan shift, four-state reset,
reduction latency, scan-path proof, flat timing across the tile boundary, SLVT share, IR sum) except clock skew.
`make check-skew` tells flip-flops from lockup latches by their cells, and on the routed layout at SS the top's
flip-flops spread 75.1 ps (target 25 ps) and the flip-flops of both levels 75.1 ps (target 40 ps), while each
tile copy spreads 16.8 ps. The lockup latches are outside both targets, since they sit where the trees are not
balanced for shift. The miss stands in `signoff/pending` with its cause: detailed routing undoes the balance made
on the global routes (45.1 ps there). The RTL is frozen; the changes after the freeze and their reasons are
listed in the specification.

Release 1.3, in progress, replaces the top's clock tree with a designed structure (the specification's Clock tree
section): a root at the `clk` pin, a trunk up the spine's centre line with an H to four row taps, a driver beside
each tile pin, and leaf roots under which the tree builder makes the leaf trees, which a balance and a trim of the
leaf drivers then even out. The main branch now builds that structure, which is not signed off yet; release
1.2's layout is built by commit 26d146c. On top run 23 the new tree spreads the top's flip-flops 27.2 ps and
the flip-flops of both levels 34.3 ps at SS after the tree, on placement estimates (`make check-skew`), and 34.4
ps over the top's flip-flops on the global routes after the balance there, at a mean insertion of 582 ps
(`runs/top-23-clock-structure.rst`). Release 1.3's build from a clean checkout (top run 24,
`runs/top-24-release-1.3-build.rst`) ended its global route stage at 70.7 ps, and on its routed base, before the
ECO rounds, `make check-skew` gives 80.8 ps over the top's flip-flops and 85.4 ps over both levels at SS, and 40.0
and 46.2 ps at TT, and after the second ECO round 69.4 ps and 74.0 ps at SS. The early groups are gated branches
up to 50 ps before the median, beyond the trim's reach, so the third and fourth ECO rounds now trim and then delay
each group still more than 12 ps early; the build stands at the third round's route. The rule on the trunk and branches doubles
the spacing at the minimum width, since the kit allows no wire of twice the minimum width on M6 and M7
(`runs/top-22-clock-rule-trial.rst`), and the clock nets above the leaves route on M6 and M7 alone. The testbench and the tile's bench are locked for this release.

Release 1.1 (7aedb69) had the same layout, built in one work area on release 1.0's databases, and failed the
tile's mutants at the release bars when the top's bench was the tile's. Release 1.0 (3195d86) missed setup at SS
by 638.2 ps and had 34 slew pins over the limit, since its ECO stage moved a port register and kept the net's old
parasitics.

Targets
-------

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 1.0 GHz, 30 ps uncertainty, 5% OCV | tile +23.6 ps; top +5.9 ps (+127.6 ps at TT, +198.7 ps at FF) | release 1.2 sign-off runs |
| hold | at FF, 10 ps uncertainty | tile +6.4 ps; top +9.8 ps, the worst of both modes at every corner; +14.5 ps at SS and +7.0 ps at FF timed flat across the tile boundary (`make check-flat-timing`) | release 1.2 sign-off runs and own checks |
| throughput | at least 250 MACs per cycle | 256.00 | bench `test=workload` |
| reduction latency, psum register to result port | at most 8 cycles | 8 on every path | `make check-latency`, release 1.2 |
| SLVT share | at most 32% of cells | tile 0.41%, top 3.65%, whole 0.86% of 349,190 cells | `make check-vt`, release 1.2 |
| static IR drop per rail | 3% (top 2.5%, tile 0.5%) | tile VDD 0.37%, VSS 0.37%; top VDD 1.95%, VSS 2.04% with the bump map of the integration notes; sum 2.41% on VSS (`make check-ir-total`) | release 1.2 |
| tile starting utilization | 62% | 61.99% after the scan swap | `make tile-check` |
| channels between tiles | at most 8 um | 7.992 um and 7.902 um | `make top-check-floorplan` |
| outline | about 1.4:1, wide, at most 103,400 um2 | 384.57 x 268.84 um, 1.430:1, 103,387 um2 | `make top-check-floorplan` |
| clock skew at SS | 25 ps inside a level, 40 ps across, over flip-flops | tile 16.8 ps alone and in each copy; top's flip-flops 75.1 ps and both levels' 75.1 ps on the routed layout (missed), lockup latches reported apart; port registers within 50 ps of the mean at SS, TT and FF and clock slew within 60 ps at TT (sign-off) | `make check-skew`, release 1.2 |
| scan | 4 chains per tile, 8 at the top | tile: 4 chains of 572 or 573 flops; top: 8 chains through 44,976 flops and 25 lockup latches | `make check-scan-tile`, `make check-scan-top`, release 1.2 |
| cells | about 337,000 | 349,190 routed (tiles 18,796 each) | `make check-vt`, release 1.2 |
| routing layers | tile M1-M5; top M1-M7, M8-M9 power | tile M2-M5; top M2-M7 signal, M8/M9 mesh | `make tile-check`, `make top-check-floorplan` |
| power, sustained workload | not specified | 12.55 mW per tile from the tile's own workload; 312.3 mW the whole block, each tile copy at the tile's figure and the SRAMs at the power stated in the limits | release 1.2 |

Runs are named as in `runs/index.rst`; release 1.2 is tile run 7 and top run 22 with the ECO stage's four rounds, rebuilt from a clean checkout. Timing through the SRAMs rests on the kit's typical-only SRAM models,
with a 10% derate, so those figures are estimates.

Building and testing
--------------------

The project needs the installed tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts in
`$FLOW_HOME` with its asap7 platform, Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator and Icarus
Verilog. `build/` holds every result and is not committed.

| command | what it does |
|---|---|
| `make ci` | the test command, about 13 minutes on four cores: sign-off's lock, design, bench, coverage and mutants checks at both levels, and beside them the tile through global placement with `make tile-check` and `signoff run --early` on that database, then the top to its floorplan against views of the globally placed tile, with `make top-check-floorplan` and `signoff run --early` on the floorplan |
| `make tile-views`, `make top-views` | each level to GDS and its views |
| `make signoff` | both levels from the checkout to GDS, the top through its ECO stage, then the sign-off command at each level beside the project's own checks, on the thread counts of release 1.1 (tile 6, top 12, 10 jobs a sign-off run) and the cores that make was given |
| `make release` | as `make signoff`, with each level's sign-off run twice, tile first: with `--record` into `runs/signoff.csv`, then with `--release` into `build/signoff/release.NAME`; with `-k` inside, it runs every step and exits with status 2 while `make check-skew` fails (the miss in `signoff/pending`), as release 1.2's build did |
| `make views` | both levels to GDS, then their hand-off views in `build/handoff` (below) |
| `make checks check-physical` | the project's own checks: scan shift, four-state reset, reduction latency, flat timing, SLVT share, clock skew, IR sum |
| `make check-faults fault-physical` | each own check run on a damaged input, where it must fail |

The hand-off views of each level go to `build/handoff/jmm_top` and `build/handoff/jmm_tile`: the GDS, the abstract
LEF, the final netlist, SPEF at SS, TT and FF, and an SDC and a Liberty view for each mode at SS and FF. Each
Liberty view is written in an OpenROAD session with its corner alone, and without a driving cell on the clock ports.
Each SDC view is the mode's sign-off SDC, read in such a session on the final layout and written back by OpenSTA, so
its port budgets are resolved to the register nearest the mean clock arrival at that corner and the view reads
without the sign-off command. The abstract blocks every signal layer over the whole outline and is checked against
the pin map of the specification before it is kept (`make handoff-fault-lef` shows that check failing on a damaged
abstract). An SDC view is kept only if it sources no file, creates its clocks and gives every port delay a reference
pin (`make handoff-fault-sdc` shows that check failing). Release 1.2's views come from the fourth ECO round's layout of top run 22 and from tile run 7, and are release 1.1's but for the dates in the GDS and SPEF files. `make views` first brings both levels up to date. `make handoff` writes the views from work
areas that are already built and only reads them, for example
`make handoff TILE_WORK=... TOP_WORK=... TILE_VIEWS=... HANDOFF=...`.

Repository
----------

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; SRAMs, clock gates, the test clock mux and synchronizers behind wrappers |
| `tb/` | reference model, top bench, behavioural SRAM models and kit-cell models for simulation |
| `tests/` | arithmetic cases, the tile bench, fault inputs of the own checks |
| `constraints/` | SDC by level and mode (`func`, `shift`) and the flow SDCs |
| `flow/` | ORFS configurations and Tcl hooks of both levels, make fragments |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the specification's locked limits, pending items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and run records |
