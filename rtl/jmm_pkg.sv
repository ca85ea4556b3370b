// Shared sizes and constants of Willamette-JMM.
package jmm_pkg;

  // ARRAY SHAPE
  localparam int PE_ROWS = 8;                          // PE rows per tile, 8 planned, 4 allowed
  localparam int PE_COLS = 2;
  localparam int K_SLICES = 4;
  localparam int COL_GROUPS = 4;
  localparam int TILES = K_SLICES * COL_GROUPS;
  localparam int K_PER_TILE = 8;
  localparam int N_COLS = COL_GROUPS * PE_COLS;

  // WIDTHS
  localparam int ELEM_W = 8;
  localparam int ROW_W = 256;
  localparam int ACT_W = K_PER_TILE * ELEM_W;         // 64
  localparam int WT_W = PE_COLS * ELEM_W;              // 16
  localparam int PSUM_W = 48;
  localparam int TILE_PSUM_W = PE_COLS * PSUM_W;       // 96
  localparam int SCALE_W = 8;
  localparam int TAG_W = 14;
  localparam int DESC_W = 46;
  localparam int SLOT_W = 6;
  localparam int SLOTS = 64;

  // MEMORIES
  localparam int OP_DEPTH = 64;
  localparam int OP_AW = 6;
  localparam int WT_DEPTH = 256;
  localparam int WT_AW = 8;
  localparam int DESC_DEPTH = 32;
  localparam int DESC_AW = 5;

  // PIPELINE, in cycles after the issue cycle
  localparam int BEATS_PER_BLOCK = 8;
  localparam int RELOAD_LEAD = (PE_ROWS == 8) ? 1 : 4; // first reload beat to first row of its segment
  localparam int TILE_IN_CYCLE = 3;
  localparam int PSUM_CYCLE = TILE_IN_CYCLE + 3 + PE_ROWS + 1;   // 15
  localparam int REDUCE_CYCLES = 8;
  localparam int RESULT_CYCLE = PSUM_CYCLE + REDUCE_CYCLES;       // 23

  // CREDITS
  localparam int CREDIT_W = 8;
  localparam int CREDIT_MAX = 255;

  // DESCRIPTOR FIELDS
  localparam int D_ROWS_LSB = 0;
  localparam int D_SLOT_LSB = 16;
  localparam int D_SCALE_LSB = 22;
  localparam int D_RELEASE = 30;
  localparam int D_BATCH_END = 31;
  localparam int D_TAG_LSB = 32;

  // FP32 SPECIAL VALUES
  localparam logic [31:0] FP32_QNAN = 32'h7FC0_0000;

endpackage
