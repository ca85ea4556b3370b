Tile run 8: outline at 62% of the real cells
=============================================

Tile runs 2 to 7 sized the outline for 62% of the cells and taps after the scan swap plus an allowance of one
BUFx2 for every two scan flops, which stood for the hold buffers of the shift paths. Without the allowance those
outlines started at 59.86%, so each tile was about 3.5% larger than the requirement asks. Run 8 sizes the outline
from the cells and taps alone (``make tile-outline``) and judges ``make tile-check`` on the same figure. The tile's
RTL, constraints and flow settings are those of run 7.

It ran as the first part of ``make release`` in a clean clone at aa3fe4d, on cores 3 to 14 at six threads.

::

   Cells and taps 2347.0 um2
   Core 65.232 x 58.050 um (215 rows, 1208 sites), utilization 61.98%
   PASS starting utilization 61.97% (cells and taps 2346.7 um2, core 3786.7 um2)

.. list-table::
   :header-rows: 1

   * - figure
     - run 7
     - run 8
   * - outline (um)
     - 67.392 x 60.210
     - 66.312 x 59.130
   * - core rows / core area
     - 219 / 3,921.0 um2
     - 215 / 3,786.7 um2
   * - starting utilization, cells and taps
     - 59.86%
     - 61.97%
   * - setup at SS (sign-off)
     - +23.6 ps
     - +10.4 ps
   * - hold (sign-off)
     - +6.4 ps
     - +6.1 ps
   * - cell area (sign-off)
     - 2,525.3 um2
     - 2,530.4 um2
   * - wire (sign-off)
     - 63,716 um
     - 64,483 um
   * - power at TT, tile workload (sign-off)
     - 12.55 mW
     - 12.57 mW
   * - detailed routing
     - 19 min
     - 37.6 min, 0 violations

The flow added 1,017 hold buffers after the tree, which took the tile from 62% to 65%, and 37 on the global
routes; the routed tile holds 19,489 cells (fill excluded) at 67.3%. Its final report gave setup +15.4 ps at SS
with TNS 0 and hold +3.6 ps. Run 7's figures are from its recording run in ``runs/signoff.csv`` before this
build.

A sign-off run of the tile in the clone (``signoff run signoff/jmm_tile.toml --out build/signoff/early.jmm_tile``,
before the build's own runs) passed every check but ``record``, which compares with run 7's figures and failed on
the core and die areas (3,786.7 against 3,921 um2, 3,921 against 4,057.7 um2). The build's recording run writes
the new figures. The setup margin fell by 13.2 ps in the smaller core. The worst path is again the ``rst_n`` pin into a
row clock gate's enable (``g_row[0].u_row_gate/u_icg``), whose 0.6 ns input budget counts from a register's
clock that arrives 217 ps after the pin; the register-to-register paths were not read further.

``make check-scan-tile`` on the tile's final netlist, run from the main checkout against this build:

::

   CHECK scan_shift jmm_tile PASS chains 4 flops 2291 lockups 0 test_mode_only 656 shift_period 656

Clock skew
----------

``make check-skew`` on this tile, alone and as read in top run 25, misses the 25 ps target at SS:

::

   CHECK clock_skew jmm_tile slow FAIL tile_skew_ps 31.0 insertion_min_ps 181.7 insertion_max_ps 212.7
   CHECK clock_skew jmm_tile typical REPORT tile_skew_ps 25.0
   CHECK clock_skew jmm_tile fast REPORT tile_skew_ps 21.6
   TILE jmm_tile flip_flops 2291 arrival_ps 181.7..212.7 skew_ps 31.0 middle_98_percent_ps 183.3..211.9
     earliest g_row[1].u_pe1/g_buffer[1].stored_q[3]$_DFF_P_/CLK latest g_skew[5].skew_q[39]$_DFF_P_/CLK

Tile run 7 spread 16.8 ps with the same scripts. A probe session on the routed tile (extracted, SS, without
derates) grouped the registers by the clock gate above them. Inside one leaf net they spread 4.1 ps at most, but
the gates' branches lie apart: the weight gates of rows 1 and 3 at 199.0 to 200.6 ps, the row gates at 207.9 to
223.6 ps and the input skew registers' gate at 229.5 ps. The tile's balance step compares only the gated
registers' mean with the free ones' and leaves each gate's branch as the tree builder made it, since a delay
buffer at a gate moves it by 25 ps or more. In the smaller core the builder's branches came out further apart.
Every clock gate drives its branch through one BUFx16f. Two probe sessions on this tile's ``4_cts.odb``, on
placement estimates, resized those 28 root buffers and wrote nothing back:

- One size a round along the top's leaf ladder (fastest to slowest for leaf nets of 5 to 40 registers) widened
  the branch means from 180.9 to 214.2 ps to 177.5 to 223.0 ps, since a root buffer drives a subtree and the
  ladder's order does not hold for it.
- Each root buffer tried at every size of that ladder, keeping the size whose branch mean came nearest the median
  branch, gave branch means of 183.9 to 206.5 ps and registers of 183.2 to 208.9 ps (25.7 ps). 25 of the 28
  branches then lie within 3 ps of the median. The weight gates of row 1 and the second of row 3 stay about 16 ps
  early at every size, so they need a delay that no size of the root buffer gives.

Neither step is in the flow. The routed spread of such a tree was not measured.
