Willamette-JMM
==============

Willamette-JMM is the jagged-dense batched matrix-multiply engine of a recommendation training accelerator. It
multiplies each variable-length segment of a jagged FP8 (E4M3) activation stream by the segment's own 32 x 8
weight block and returns one FP32 row of eight results per activation row, at one row per cycle (256 MACs per
cycle) at 1.0 GHz. The block is hardened in ASAP7 in two levels: `jmm_tile`, an 8 x 2 weight-stationary
systolic sub-array placed sixteen times, and `jmm_top`, which holds the tiles, seven SRAMs, the operand
broadcast, the 8-cycle reduction to FP32, the scheduler and the APB register file.

![jmm_top routed (top run 14, from a clean checkout): sixteen tiles in a 4 x 4 grid, the SRAM columns and the logic of the spine, signal and clock wires on M2 to M7](doc/jmm_top_routed.png)

The design is **not signed off**. `jmm_tile` passes the whole sign-off run (`SIGNOFF PASS jmm_tile`, tile run
5, repeated bit for bit from a clean checkout in tile run 6). `jmm_top` reaches GDS from a clean checkout with no
router violation (top run 14, `make signoff`), and its sign-off run passes placement, grid, routing, power, LVS,
corners, parasitics, SDC, constraints, exceptions, bench, coverage and mutants. It misses timing, clock skew at
the port registers, clock and data slew, IR drop, DRC (V6 spacing in the power grid's via stacks), equivalence
at the tiles' rewired scan inputs, gate-level simulation of the APB run and the RTL comparison;
each stands in `signoff/pending` with its figure and cause, and `runs/top-14-clean-signoff.rst` gives the
tool's lines. The root cause of most misses is the top's clock tree: balanced to 30.5 ps on placement
estimates, it spreads over 225 ps once its leaf nets are routed through the crowded spine (top run 12). The RTL
is frozen.

Targets
-------

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 1.0 GHz, 30 ps uncertainty, 5% OCV | tile +23.6 ps; top -235.1 ps, 134 endpoints, at the weight skid buffer; both routed and extracted | tile runs 5 and 6; top run 14 |
| hold | at FF, 10 ps uncertainty | tile +6.4 ps; top -10.6 ps func FF, -542.6 ps in shift at SS into the APB bridge | tile runs 5 and 6; top run 14 |
| throughput | at least 250 MACs per cycle | 256.00 | bench `test=workload` |
| reduction latency, psum register to result port | at most 8 cycles | 8 on every path | `make check-latency` |
| SLVT share | at most 32% of cells | tile 0.41%, top 3.41% after the clock tree, whole 0.79% | `make check-vt` on tile run 5 and top run 10 |
| static IR drop per rail | 3% (top 2.5%, tile 0.5%) | tile 0.36%; top VDD 7.97%, VSS 7.57% at the descriptor register file (missed) | tile run 5; top run 14 |
| tile starting utilization | 62% | 61.99% after the scan swap | `make tile-check` |
| channels between tiles | at most 8 um | 7.992 um and 7.902 um | `make top-check-floorplan` |
| outline | about 1.4:1, wide | 384.57 x 268.84 um, 1.430:1 | `make top-check-floorplan` |
| clock skew at SS | 25 ps inside a level, 40 ps across | tile 16.8 ps; top flip-flops 29.9 ps after the tree on placement estimates, tile mean 0.1 ps from the top's, but 225 ps on global routes and port registers up to 124.9 ps from the mean (missed) | tile run 5; top runs 12 and 14 |
| scan | 4 chains per tile, 8 at the top | tile: 4 chains of 572 or 573 flops, shift passes; top: 8 chains through 44,920 flops shift on the netlist after the tree | `make check-scan-tile`; `scripts/scan_shift.py` on top run 10 |
| cells | about 337,000 | 343,783 with the top's clock tree and hold cells (tiles 18,796 each placed) | `make check-vt` on tile run 5 and top run 10 |
| routing layers | tile M1-M5; top M1-M7, M8-M9 power | tile M2-M5; top M2-M7 signal, M8/M9 mesh | `make tile-check`, `make top-check-floorplan` |
| power, sustained workload | not specified | 12.12 mW per tile; 296.4 mW the whole block, SRAMs at the power stated in the limits | tile run 5; top run 14 |

Runs are named as in `runs/index.rst`. Timing through the SRAMs rests on the kit's typical-only SRAM models,
with a 10% derate, so those figures are estimates.

Building and testing
--------------------

The project needs the installed tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts in
`$FLOW_HOME` with its asap7 platform, Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator and Icarus
Verilog. `build/` holds every result and is not committed.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutants checks at both levels, the tile placed with `make tile-check` and `signoff run --early`, and the top placed against views of the placed tile with `make top-check-floorplan` and `signoff run --early` |
| `make tile-views`, `make top-views` | each level to GDS and its views |
| `make signoff` | both levels from the checkout to GDS, the sign-off command at each level, then the project's own checks |
| `make views` | hand-off views of both levels in `build/handoff`: GDS, LEF, Liberty, netlist, SPEF, SDC |
| `make checks check-physical` | the project's own checks: scan shift, four-state reset, reduction latency, flat timing, SLVT share, clock skew, IR sum |
| `make check-faults fault-physical` | each own check run on a damaged input, where it must fail |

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
