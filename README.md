Willamette-JMM
==============

Willamette-JMM is the jagged-dense batched matrix-multiply engine of a recommendation training accelerator. It
multiplies each variable-length segment of a jagged FP8 (E4M3) activation stream by the segment's own 32 x 8
weight block and returns one FP32 row of eight results per activation row, at one row per cycle (256 MACs per
cycle) at 1.0 GHz. The block is hardened in ASAP7 in two levels: `jmm_tile`, an 8 x 2 weight-stationary
systolic sub-array placed sixteen times, and `jmm_top`, which holds the tiles, seven SRAMs, the operand
broadcast, the 8-cycle reduction to FP32, the scheduler and the APB register file.

![jmm_top after placement: sixteen tiles in a 4 x 4 grid, SRAM columns and logic in the spine](doc/jmm_top_layout.png)

The design is **not signed off**. The tile passes every sign-off check but its control-mutant bar at a release;
the top is placed and is being taken through its clock tree and routing. What is open is listed below and in
`signoff/pending`.

Targets
-------

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 1.0 GHz, 30 ps uncertainty, 5% OCV | tile +17.0 ps (routed, extracted); top placed: -10.6 ps on functional paths, -264.7 ps on a tile scan input (-79.2 ps before the RTL fix) | signoff run jmm_tile; top runs 7 and 8 |
| hold at FF | 10 ps uncertainty | tile +6.8 ps; top not yet | signoff run jmm_tile |
| throughput | at least 250 MACs per cycle | 256.00 | bench `test=workload` |
| reduction latency, psum register to result port | at most 8 cycles | 8 on every path | `make check-latency` |
| SLVT share | at most 32% of cells | tile 0.4%, top 4.0% (placed), whole 0.75% | `make check-vt` |
| static IR drop per rail | 3% (top 2.5%, tile 0.5%) | tile 0.36%; top not yet | signoff run jmm_tile |
| tile starting utilization | 62% | 61.99% after the scan swap | `make tile-check` |
| channels between tiles | at most 8 um | 7.992 um and 7.902 um | `make top-check-floorplan` |
| outline | about 1.4:1, wide | 384.57 x 268.84 um, 1.430:1 | `make top-check-floorplan` |
| clock skew inside a level at SS | 25 ps | tile 30.6 ps | `make check-skew`, signoff run jmm_tile |
| scan | 4 chains per tile, 8 at the top | tile: 4 chains, 2,291 flops, shift passes | `make check-scan-tile` |
| cells | about 337,000 | tile 18,798 placed x 16 + top 30,692 = 331,460 | signoff run jmm_tile; top run 7 |
| routing layers | tile M1-M5; top M1-M7, M8-M9 power | tile M2-M5; top M2-M7 signal, M8/M9 mesh | `make tile-check`, `make top-check-floorplan` |

Figures from a run name it as in `runs/index.rst`; "signoff run jmm_tile" is the full sign-off run of the
routed tile (tile run 3). Timing through the SRAMs rests on the kit's typical-only SRAM models, with a 10%
derate, so those paths are estimates.

Status
------

- `jmm_tile`: routed, GDS, views at SS, typical and FF. `signoff run signoff/jmm_tile.toml` passes every check
  but `mutants` (control mutants 15 of 20 with the tile's extra bench, 12 of 20 by the top's bench alone, which
  is what binds at a release), `structure` (the unread `test_mode` pin, now allowed with its reason) and
  `record`.
- `jmm_top`: synthesized (27,597 cells), floorplanned, power grid, placed, first global route without
  overflow. Clock tree, routing and the full sign-off run are open.
- RTL: bench, coverage (100% of lines and branches at both levels) and mutants (top 28/30 and 18/20) pass.

Building and testing
--------------------

The project needs the installed tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts in
`$FLOW_HOME` with its asap7 platform, Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator and Icarus
Verilog. `build/` holds every result and is not committed.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench and mutants checks at both levels, the tile placed with `make tile-check` and `signoff run --early`, and the top placed against views of the placed tile with `make top-check-floorplan` and `signoff run --early` |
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
