Willamette-JMM
==============

Willamette-JMM is the jagged-dense batched matrix-multiply engine of a recommendation training accelerator. It
multiplies each variable-length segment of a jagged FP8 (E4M3) activation stream by the segment's own 32 x 8
weight block and returns one FP32 row of eight results per activation row, at one row per cycle (256 MACs per
cycle) at 1.0 GHz. The block is hardened in ASAP7 in two levels: `jmm_tile`, an 8 x 2 weight-stationary
systolic sub-array placed sixteen times, and `jmm_top`, which holds the tiles, seven SRAMs, the operand
broadcast, the 8-cycle reduction to FP32, the scheduler and the APB register file.

![jmm_top of release 1.0 (top run 22), routed after the ECO stage and drawn by flow/top/image.tcl: sixteen tiles in a 4 x 4 grid, the SRAM columns and the logic of the spine, signal and clock wires on M2 to M7](doc/jmm_top_routed.png)

The design is **not signed off**. Release 1.0 is commit 3195d86, built from a clean checkout by the steps of
`make release` (tile run 7 and top run 22, `doc/release.rst`). `jmm_tile` gives `SIGNOFF PASS jmm_tile` in the
recording run, and fails the release bars only at mutants: the top's testbench, which alone counts at a release,
catches 12 of the tile's 20 control mutants against a bar of 14, since the survivors change the tile's partial
sums only in cycles that no top port shows. `jmm_top` passes 27 checks in the recording run, `levels` among them,
and stays open on slack and electrical. The project's own checks pass on the final netlists (tile scan shift,
four-state reset, reduction latency, scan-path proof, SLVT share, IR sum, and the top's scan shift of 44,976
flops in about 80 minutes) except clock skew and flat timing.

Release 1.0's top misses setup by 638.2 ps at SS, since its ECO stage moved a port register and kept the net's old
parasitics. After the release, the ECO stage was rebuilt (3ebbfc0) and run in two rounds on top run 22's routed
base, the second round from the first one's extraction. That layout is the best the project has. Its recording
run (`runs/signoff.csv`, beside the tile's `SIGNOFF PASS jmm_tile` in the same work area) passes 27 checks,
`levels` and power (305.35 mW) among them, and leaves it open on:

- setup at SS: -42.3 ps on 16 endpoints (0.23 ns in all), worst from `wt_tdata[165]` into the weight skid
  register, where a hold cell that the rounds added drives a long wire. TT and FF meet setup, and hold is met
  (+1.5 ps). Top run 21's stage of ab605fc had reached -43.5 ps;
- data slew over 320 ps on 4 pins at SS, worst 458.4 ps behind a port wire that the first round's route detoured.

The project's own checks on that layout fail at clock skew (158.8 ps at SS with the chain-head lockup latches,
45.1 ps among the flip-flops on global routes) and at flat timing (setup -53.0 ps and hold -10.0 ps at SS across
the tile boundary), and pass scan shift, four-state reset, reduction latency, scan-path proof, SLVT share (0.85%)
and IR sum (1.675%). The release runs were not repeated on it.

Each stands in `signoff/pending` with its figure and cause, and `runs/` holds the records
(`runs/top-22-release.rst`, `runs/top-22-eco-rounds.rst`). The RTL is frozen; the changes after the freeze and their reasons are listed in the
specification.

Targets
-------

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 1.0 GHz, 30 ps uncertainty, 5% OCV | tile +23.6 ps; top -638.2 ps, 186 endpoints 30.87 ns in all (release 1.0); -42.3 ps, 16 endpoints 0.23 ns after the ECO rounds of 3ebbfc0 | tile run 7; top run 22 |
| hold | at FF, 10 ps uncertainty | tile +6.4 ps; top +2.9 ps in both modes at every corner (release 1.0); +1.5 ps after the ECO rounds | tile run 7; top run 22 |
| throughput | at least 250 MACs per cycle | 256.00 | bench `test=workload` |
| reduction latency, psum register to result port | at most 8 cycles | 8 on every path | `make check-latency`, top run 22 |
| SLVT share | at most 32% of cells | tile 0.41%, top 3.52%, whole 0.84% of 349,026 cells | `make check-vt`, top run 22 |
| static IR drop per rail | 3% (top 2.5%, tile 0.5%) | tile 0.37%; top VDD 1.89%, VSS 1.97% with the bump map of the integration notes; sum 2.33% (`make check-ir-total`) | tile run 7; top run 22 |
| tile starting utilization | 62% | 61.99% after the scan swap | `make tile-check` |
| channels between tiles | at most 8 um | 7.992 um and 7.902 um | `make top-check-floorplan` |
| outline | about 1.4:1, wide, at most 103,400 um2 | 384.57 x 268.84 um, 1.430:1, 103,387 um2 | `make top-check-floorplan` |
| clock skew at SS | 25 ps inside a level, 40 ps across | tile 16.8 ps; top 164.5 ps with the lockup latches, 45.1 ps among the flip-flops on global routes (missed); port registers within 50 ps of the mean at SS, TT and FF and clock slew within 60 ps at TT (sign-off) | `make check-skew`, tile run 7, top run 22 |
| scan | 4 chains per tile, 8 at the top | tile: 4 chains of 572 or 573 flops; top: 8 chains through 44,976 flops and 25 lockup latches | `make check-scan-tile`, `make check-scan-top`, top run 22 |
| cells | about 337,000 | 349,026 routed (tiles 18,796 each) | `make check-vt`, top run 22 |
| routing layers | tile M1-M5; top M1-M7, M8-M9 power | tile M2-M5; top M2-M7 signal, M8/M9 mesh | `make tile-check`, `make top-check-floorplan` |
| power, sustained workload | not specified | 12.12 mW per tile; 305.9 mW the whole block, SRAMs at the power stated in the limits | tile run 7; top run 22 |

Runs are named as in `runs/index.rst`. Timing through the SRAMs rests on the kit's typical-only SRAM models,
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
| `make signoff` | both levels from the checkout to GDS, the top through its ECO stage, the sign-off command at each level, then the project's own checks |
| `make release` | as `make signoff`, with each level's sign-off run twice: with `--record` into `runs/signoff.csv`, then with `--release` into `build/signoff/release.NAME` |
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
pin (`make handoff-fault-sdc` shows that check failing). Release 1.0's views come from top run 22 and tile run 7. `make views` first brings both levels up to date. `make handoff` writes the views from work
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
