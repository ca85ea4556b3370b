// Spine register that hands each tile its 16 weight bits of a reload beat.
module jmm_weight_dist
  import jmm_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          scan_en,
  input  logic [ROW_W-1:0]                              wt_beat_data,
  input  logic                                          wt_beat_valid,
  input  logic [$clog2(BEATS_PER_BLOCK)-1:0]            wt_beat_row,
  input  logic                                          wt_beat_bsel,
  output logic [TILES-1:0][WT_W-1:0]                    tile_wt_data,
  output logic [TILES-1:0]                              tile_wt_valid,
  output logic [TILES-1:0][$clog2(BEATS_PER_BLOCK)-1:0] tile_wt_row,
  output logic [TILES-1:0]                              tile_wt_bsel
);

  localparam int ROW_INDEX_W = $clog2(BEATS_PER_BLOCK);

  // ONE REGISTER PER TILE
  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    localparam int SLICE = tile % K_SLICES;
    localparam int GROUP = tile / K_SLICES;

    logic                   data_clk;
    logic [WT_W-1:0]        data_q;
    logic [ROW_INDEX_W-1:0] row_q;
    logic                   bsel_q;
    logic                   valid_q;

    // datapath bank, idle between reloads
    jmm_clock_gate u_gate (
      .clk          (clk),
      .enable       (wt_beat_valid),
      .reset_active (1'b0),
      .scan_en      (scan_en),
      .gated_clk    (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q <= wt_beat_data[SLICE*ACT_W + GROUP*WT_W +: WT_W];
      row_q <= wt_beat_row;
      bsel_q <= wt_beat_bsel;
    end

    // kept, or synthesis merges the sixteen copies
    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= wt_beat_valid;
      end
    end

    assign tile_wt_data[tile] = data_q;
    assign tile_wt_row[tile] = row_q;
    assign tile_wt_bsel[tile] = bsel_q;
    assign tile_wt_valid[tile] = valid_q;
  end

endmodule
