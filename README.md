Willamette-JMM
==============

Willamette-JMM is the jagged-dense batched matrix-multiply engine of a recommendation training accelerator. It
multiplies each variable-length segment of a jagged FP8 (E4M3) activation stream by the segment's own 32 x 8
weight block and returns one FP32 row of eight results per activation row, at one row per cycle (256 MACs per
cycle) at 1.0 GHz. The block is hardened in ASAP7 in two levels: `jmm_tile`, an 8 x 2 weight-stationary
systolic sub-array placed sixteen times, and `jmm_top`, which holds the tiles, seven SRAMs, the operand
broadcast, the 8-cycle reduction to FP32, the scheduler and the APB register file.

![jmm_top of release 1.4, top run 26 routed after its seven ECO rounds and drawn by flow/top/image.tcl: sixteen tiles in a 4 x 4 grid, the SRAM columns and the logic of the spine, signal and clock wires on M2 to M7](doc/jmm_top_routed.png)

Release 1.4 is signed off at both levels: tile run 9 (`runs/tile-09-gate-balance.rst`) and top run 26 with its
seven ECO rounds (`runs/top-26-release-1.4-build.rst`).

| level | recording run | release run |
|---|---|---|
| `jmm_tile` | `SIGNOFF PASS jmm_tile`, 25 checks (64fa2ae) | `SIGNOFF PASS jmm_tile`, 27 checks, record 16 of 16 |
| `jmm_top` | `SIGNOFF PASS jmm_top`, 29 checks (d82b2bb) | `SIGNOFF PASS jmm_top`, 30 checks, record 17 of 17 (a58b973) |

It differs from release 1.3 in six ways:

- The register file performs no access while the core is in reset, so the response of an access that was
  acknowledged before a core reset holds until the APB bridge has taken it (the specification's list of changes
  after the freeze).
- The tile is sized at 62% of its cells and taps after the scan swap: 66.312 x 59.130 um, 61.97% from
  `make tile-check`. Release 1.3's tile counted an allowance for hold buffers and started at 59.86% of its real
  cells. The die follows from the tile: 380.248 x 264.520 um.
- The descriptor register file keeps 6 um from the weight banks around it, so that the top's grid can strap the
  channel between them in the smaller spine.
- The tile's tree step balances the branches of its 28 clock gates by the size of each gate's root buffer and,
  where that is not enough, a delay buffer at the gate (the specification's Clock tree section). Its flip-flops
  spread 10.8 ps at SS (release 1.3's tile: 16.8 ps).
- Each Liberty view is corrected against the flat timing of its final layout before it is delivered (Building and
  testing, below).
- Two more ECO rounds at the top, the sixth and the seventh, run `flow/top/eco_port_clock.tcl`. It moves the
  clocks of port registers that lie more than 45 ps after the mean register arrival earlier: it bypasses the tree
  balance's delay buffers inside their clock-gate branches, then moves their clock gates, or a gate-less
  register's own clock pin, up the tree (the specification's Clock tree section). After five rounds, 180 port
  registers of the weight skid lay 60 to 67 ps after the mean at every corner, against the specification's 50 ps.
  The sixth round's layout, `eco6`, still failed sign-off by 3.65 ps at FF, since a moved gate's new clock wire
  took 11.7 ps that placement estimates had not counted. The seventh round, the same script on `eco6`'s routed
  layout and extraction, moved four gates of the weight skid one buffer further up. Its variant, `eco7`, is the
  final layout.

Tile run 9 was built in a clean clone, from the tree stage on tile run 8's databases, and signed off at 64fa2ae.
Top run 26 is `make release` in a clean clone on tile run 9, begun at ab27162 and resumed by the same command at
7ea880b (first to fifth ECO rounds) and f1112f7 (sixth round); the seventh round ran in the same work area at
3d7ea72 (`make top-eco`). At each resumption the stage stamps reran only the stages whose inputs had changed. The
remaining steps of `make release` then ran as separate commands, side by side, at d82b2bb, whose flow inputs are
3d7ea72's: the views, the own checks, the top's recording run, and its release run at a58b973, which commits the
recording run's figures. A build of the final commit from an empty folder has not been run.

The specification's skew targets are still missed, and stay in `signoff/pending`: on release 1.4's layout at SS
the top's 8,271 flip-flops spread 131.1 ps (target 25 ps) and the 44,927 flip-flops of both levels 131.1 ps
(target 40 ps), while each tile copy spreads 10.8 ps (`make check-skew`). The earliest is `tile_rst_n_q[1]` at
491.3 ps and the latest `u_weight_dist.g_tile[12].data_q[14]` at 622.4 ps, and the middle 98% lie within 505.6 to
603.2 ps. Release 1.3 spread 52.1 ps. Each figure from the named run:

| figure | release 1.2 | release 1.3 | release 1.4 | run |
|---|---|---|---|---|
| skew at SS: top's flip-flops / both levels / each tile copy | 75.1 / 75.1 / 16.8 ps | 52.1 / 52.1 / 16.8 ps | 131.1 / 131.1 / 10.8 ps | `make check-skew` on the final layouts |
| skew at TT | 70.8 / 70.8 / 14.8 ps | 50.6 / 50.6 / 14.8 ps | 121.9 / 121.9 / 11.6 ps | the same |
| skew at FF | 69.6 / 71.7 / 14.0 ps | 57.2 / 57.2 / 14.0 ps | 115.6 / 115.6 / 12.4 ps | the same |
| top's flip-flops at SS | 713.8 to 788.9 ps | 584.7 to 636.8 ps | 491.3 to 622.4 ps | the same |
| 24 lockup latches on `clk` at SS | 749.8 to 873.5 ps | 381.6 to 728.9 ps | 434.1 to 604.6 ps | the same |
| tile pins at SS | 554.0 to 596.2 ps (42.2) | 414.4 to 440.5 ps (26.1) | 326.3 to 368.7 ps (42.4) | the same |
| mean insertion at SS, from the pin / through the BUFx4 driver | 709.4 / 747.9 ps | 589.4 / 598.5 ps | 508.7 / 518.7 ps | hand-off clock files; sign-off |
| port registers against the mean, SS / TT / FF (limit 50 ps) | 40.9 / 37.0 / 33.6 ps | 38.4 / 37.2 / 39.2 ps | 33.1 / 43.7 / 49.6 ps | sign-off, recording runs |
| clock slew at TT (limit 60 ps) | 46.7 ps | 51.4 ps | 54.9 ps | sign-off, recording runs |
| clock tree and gates power, TT, workload | 28.17 mW | 21.24 mW | 17.51 mW | sign-off, recording runs |
| total power, TT, workload | 312.32 mW | 304.99 mW | 300.56 mW | sign-off, recording runs |
| setup, func, SS / TT / FF | +5.9 / +127.6 / +198.7 ps | +7.5 / +126.3 / +197.3 ps | +16.5 / +175.8 / +248.2 ps | sign-off, recording runs |
| hold, func, SS / TT / FF | +28.4 / +24.5 / +9.8 ps | +30.5 / +23.8 / +12.8 ps | +16.4 / +23.8 / +9.0 ps | sign-off, recording runs |
| hold, shift, SS / TT / FF | +26.7 / +23.3 / +9.8 ps | +29.3 / +23.8 / +12.8 ps | +16.9 / +22.5 / +9.6 ps | sign-off, recording runs |
| hold buffers: after the tree; global route stage; each ECO round | 350; 1,623; 149, 34, 32, 27 (2,215 in all) | 382; 891; 163, 8, 115, 45, 29 (1,633 in all) | 3,599; 923; 82, 5, 25, 41, 27, 19, 28 (4,749 in all) | `RSZ-0032` lines of the flow logs of the builds |
| placed cells of the top / cell area | 48,454 / 7,793.8 um2 | 46,771 / 7,448.1 um2 | 45,695 / 7,131.9 um2 | sign-off, recording runs |
| wire length of the top | 870,505 um | 861,196 um | 822,190 um | sign-off, recording runs |
| DRC violations / router violations | 0 / 0 | 0 / 0 | 0 / 0 | sign-off, recording runs |

The top's flip-flops spread 66.6 ps at SS on top run 26's routed base; the clock edits of the ECO rounds (the
trim and delay chains of the third and fourth, the port clock moves of the sixth and seventh) left 131.1 ps.
An sta session on the final layout with the flow's extraction (SS) reads the two ends' clock paths. The latest
register hangs on the west channel's branch (`clk_row2` to `clk_channel8`, 119.1 ps of wire), below the first
round's slew buffers and a copy of the weight distribution's gate for tile 12; the sixth and seventh rounds moved
only the gates of port registers on that branch, above those buffers, so the registers that are not port
registers below them stayed late. The earliest is an ungated register on the spine's own branch, behind the
tree balance's delay buffers.

The project's own checks pass on release 1.4's netlists and layout (tile and top scan shift, four-state reset,
reduction latency, the five scan-path proofs, flat timing across the tile boundary, SLVT share, IR sum) except
clock skew, which `make check-skew` gives as above.

Top run 25 (`runs/top-25-release-1.4-build.rst`), built on tile run 8, reached a routed layout with no router
violation, on which the top's own flip-flops spread 43.6 ps at SS; it is not a release, since any change to the
tile's tree changes its views and takes the top back to synthesis.

Release 1.3 (5a4a4d5 builds it) replaced the top's clock tree with a designed structure (the specification's
Clock tree section): a root at the `clk` pin, a trunk up the spine's centre line with an H to four row taps, a
driver beside each tile pin, and leaf roots under which the tree builder makes the leaf trees, which delay
buffers, a trim of the leaf drivers and delay chains then even out. It is signed off at both levels from one
`make release`, with no argument, from a clean checkout into an empty build folder (top run 24,
`runs/top-24-release-1.3-build.rst`): `SIGNOFF PASS` in the recording runs (tile 25 checks, top 28) and at the
release bars (tile 26, top 29). The build began at commit 279c90c and was resumed by the same command at eight
later commits as its ECO stage gained the trim, the delay chains and a fifth round; the fifth round, the views,
the sign-off runs and the own checks ran at fd61fcd. The tile was tile run 7, the same bytes as release 1.2's.
Its skew miss, the third well-founded attempt: the delay chains of the third ECO round, sized on placement
estimates, arrived up to 42 ps late once routed, and the trim moved a group by 11 ps at most.

Release 1.2 (26d146c builds it) had the same tile and release 1.1's top layout, and is signed off at both levels
from a clean checkout (`runs/release-1.2.rst`, `doc/release.rst`); its top's flip-flops spread 75.1 ps at SS, since
detailed routing undid the balance made on the global routes. The rule on the trunk and branches of release 1.3
doubles the spacing at the minimum width, since the kit allows no wire of twice the minimum width on M6 and M7
(`runs/top-22-clock-rule-trial.rst`), and the clock nets above the leaves route on M6 and M7 alone. The
testbench and the tile's bench are locked for this release. The RTL is frozen; the changes after the freeze and
their reasons are listed in the specification.

Release 1.1 (7aedb69) had release 1.2's layout, built in one work area on release 1.0's databases, and failed the
tile's mutants at the release bars when the top's bench was the tile's. Release 1.0 (3195d86) missed setup at SS
by 638.2 ps and had 34 slew pins over the limit, since its ECO stage moved a port register and kept the net's old
parasitics.

Targets
-------

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 1.0 GHz, 30 ps uncertainty, 5% OCV | tile +7.9 ps; top +16.5 ps (+175.8 ps at TT, +248.2 ps at FF) | release 1.4 sign-off runs |
| hold | at FF, 10 ps uncertainty | tile +6.5 ps; top +9.0 ps, the worst of both modes at every corner; +22.1 ps at SS and +6.5 ps at FF timed flat, +15.8 ps at FF across the tile boundary (`make check-flat-timing`) | release 1.4 sign-off runs and own checks |
| throughput | at least 250 MACs per cycle | 256.00 | bench `test=workload` |
| reduction latency, psum register to result port | at most 8 cycles | 8 on every path | `make check-latency`, release 1.4 |
| SLVT share | at most 32% of cells | tile 0.46%, top 3.70%, whole 0.88% of 346,335 cells | `make check-vt`, release 1.4 |
| static IR drop per rail | 3% (top 2.5%, tile 0.5%) | tile VDD 0.35%, VSS 0.34%; top VDD 1.99%, VSS 2.01% with the bump map of the integration notes; sum 2.35% on VSS (`make check-ir-total`) | release 1.4 |
| tile starting utilization | 62% | 61.97% of the cells and taps after the scan swap (release 1.3: 59.86% of them, 61.99% with a hold allowance) | `make tile-check`, tile run 8, whose outline tile run 9 keeps |
| channels between tiles | at most 8 um | 7.992 um and 7.878 um (release 1.3: 7.992 and 7.902 um) | `make top-check-floorplan`, CI's floorplan of this checkout |
| outline | about 1.4:1, wide, at most 103,400 um2 | 380.25 x 264.52 um, 1.438:1, 100,583 um2 (release 1.3: 384.57 x 268.84 um, 103,387 um2) | `make top-check-floorplan`, CI's floorplan of this checkout |
| clock skew at SS | 25 ps inside a level, 40 ps across, over flip-flops | tile 10.8 ps alone and in each copy; top's flip-flops 131.1 ps and both levels' 131.1 ps on the routed layout (missed; release 1.3: 52.1 ps), lockup latches reported apart; port registers within 49.6 ps of the mean at SS, TT and FF and clock slew 54.9 ps at TT (sign-off) | `make check-skew`, release 1.4 |
| scan | 4 chains per tile, 8 at the top | tile: 4 chains of 572 or 573 flops; top: 8 chains through 44,976 flops and 25 lockup latches | `make check-scan-tile`, `make check-scan-top`, release 1.4 |
| cells | about 337,000 | 346,335 routed (tiles 18,790 each) | `make check-vt`, release 1.4 |
| routing layers | tile M1-M5; top M1-M7, M8-M9 power | tile M2-M5; top M2-M7 signal, M8/M9 mesh | `make tile-check`, `make top-check-floorplan` |
| power, sustained workload | not specified | 12.57 mW per tile from the tile's own workload; 300.6 mW the whole block, each tile copy at the tile's figure and the SRAMs at the power stated in the limits; the top's clock tree and gates 17.5 mW | release 1.4 |

Runs are named as in `runs/index.rst`; release 1.4 is tile run 9 and top run 26 with the ECO stage's seven rounds, built in clean clones. Timing through the SRAMs rests on the kit's typical-only SRAM models,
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
pin (`make handoff-fault-sdc` shows that check failing). Each Liberty view is timed at its ports against the final
layout read flat, and each arc of the raw view from `write_timing_model` that reads easier than the layout is
corrected by the difference (`flow/handoff_correct.tcl`; `make handoff-fault-correct` shows it stopping on a view
without the arcs to move). The corrected view is timed again and kept only if it reads at most 1 ps easier (`make
handoff-fault-compare` shows that check failing); the integration notes give the figures. Raw views read up to
28.72 ps easier at the tile (tile run 9) and 199.33 ps at the top (release 1.4's layout), mostly on the minimum
clock to output, and the corrected ones 0.01 ps at most. Release 1.4's views come from the seventh ECO round's
layout of top run 26 and from tile run 9; release 1.3's, written before the correction, from top run 24 and tile
run 7. `make views` first brings both levels up to date. `make handoff` writes the views from work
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
