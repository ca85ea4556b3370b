Willamette-JMM
==============

Willamette-JMM is the jagged-dense batched matrix-multiply engine of a recommendation training accelerator. It
multiplies each variable-length segment of a jagged FP8 (E4M3) activation stream by the segment's own 32 x 8
weight block and returns one FP32 row of eight results per activation row, at one row per cycle (256 MACs per
cycle) at 1.0 GHz. The block is hardened in ASAP7 in two levels: `jmm_tile`, an 8 x 2 weight-stationary
systolic sub-array placed sixteen times, and `jmm_top`, which holds the tiles, seven SRAMs, the operand
broadcast, the 8-cycle reduction to FP32, the scheduler and the APB register file.

![jmm_top routed (top run 21 after the ECO, drawn by flow/top/image.tcl): sixteen tiles in a 4 x 4 grid, the SRAM columns and the logic of the spine, signal and clock wires on M2 to M7](doc/jmm_top_routed.png)

The design is **not signed off**. `jmm_tile` passes the whole sign-off run (`SIGNOFF PASS jmm_tile`, tile runs 5
and 6, and tile run 6's layout again on this RTL). `jmm_top` reaches GDS through the scripted ECO stage (`make top-eco`, a whole new route of the patched top)
with no router violation (top run 21, the picture). Its sign-off run passes lock, placement, size, structure, design,
grid, lvs, drc, equiv, rtl, crossings, power, coverage, mutants, routing, ir, bench, macros, parasitics, corners,
gatesim, exceptions, constrained, sdc, clocks (clock slew and port-register skew at every corner) and, with the
tile's run on this RTL (`SIGNOFF PASS jmm_tile`), levels. The project's own checks pass on its final netlist: scan
shift through 8 chains, four-state reset, reduction latency of 8 cycles, the scan-path proof behind the functional
SDC's exceptions, and the SLVT share. Open in top run 21:

- setup at SS: -43.5 ps (37 endpoints, 391.6 ps in all) with the ECO stage of ab605fc, -81.9 ps (31 endpoints)
  with this checkout's stage, at a skid buffer clock gate whose enable waits for `wt_ready`, which `wt_tdest`
  selects from the weight slot flags, and from `wt_tdata` and `op_tdata` into the skid registers, whose 0.4 ns
  budget hold repair also needs at FF; hold is met with this checkout's stage and -1.7 ps at FF with ab605fc's;
- data slew over 320 ps on 12 pins at SS, worst 557.6 ps at port buffers placed away from their pins;
- `runs/signoff.csv` is not recorded from a run of this flow, and `make check-flat-timing` and the top's sessions of
  `make check-skew` timed out after an hour each.

Each stands in `signoff/pending` with its figure and cause, and `runs/` holds the records
(`runs/top-21-skid-enables.rst`, `runs/top-eco.rst`). The RTL is frozen; the changes after the freeze and their
reasons are listed in the specification.

Targets
-------

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 1.0 GHz, 30 ps uncertainty, 5% OCV | tile +23.6 ps; top -43.5 ps, 37 endpoints 391.6 ps in all; routed and extracted | tile runs 5 and 6; top run 21 with the ECO |
| hold | at FF, 10 ps uncertainty | tile +6.4 ps; top -1.7 ps at FF in both modes (3 endpoints), met at SS and TT | tile runs 5 and 6; top run 21 with the ECO |
| throughput | at least 250 MACs per cycle | 256.00 | bench `test=workload` |
| reduction latency, psum register to result port | at most 8 cycles | 8 on every path | `make check-latency` |
| SLVT share | at most 32% of cells | tile 0.41%, top 3.56%, whole 0.85% of 348,524 cells | `make check-vt`, top run 21 with the ECO |
| static IR drop per rail | 3% (top 2.5%, tile 0.5%) | tile 0.36%; top VDD 1.89%, VSS 1.97% with the bump map of the integration notes; sum 2.33% (`make check-ir-total`) | tile run 6's layout on this RTL; top run 21 with the ECO of this checkout |
| tile starting utilization | 62% | 61.99% after the scan swap | `make tile-check` |
| channels between tiles | at most 8 um | 7.992 um and 7.902 um | `make top-check-floorplan` |
| outline | about 1.4:1, wide | 384.57 x 268.84 um, 1.430:1 | `make top-check-floorplan` |
| clock skew at SS | 25 ps inside a level, 40 ps across | tile 16.8 ps; top 45.1 ps on global routes after the balance (top run 21, missed); port registers within 50 ps of the mean at SS, TT and FF and clock slew within 60 ps at TT (sign-off, top run 21 with the ECO) | tile run 5; top run 21 |
| scan | 4 chains per tile, 8 at the top | tile: 4 chains of 572 or 573 flops; top: 8 chains through 44,976 flops and 25 lockup latches (16 in the RTL); shift passes on the final netlists | `make check-scan-tile`, `make check-scan-top`, top run 21 with the ECO |
| cells | about 337,000 | 348,524 routed (tiles 18,796 each) | `make check-vt`, top run 21 with the ECO |
| routing layers | tile M1-M5; top M1-M7, M8-M9 power | tile M2-M5; top M2-M7 signal, M8/M9 mesh | `make tile-check`, `make top-check-floorplan` |
| power, sustained workload | not specified | 12.12 mW per tile; 305.1 mW the whole block, SRAMs at the power stated in the limits | tile run 5; top run 21 with the ECO |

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
pin (`make handoff-fault-sdc` shows that check failing). The SDC views were last written from top
run 18 and tile run 6. `make views` first brings both levels up to date. `make handoff` writes the views from work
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
