// Spine register that sends each quarter of an operand row to the four tiles of its K-slice.
module jmm_operand_bcast
  import jmm_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [ROW_W-1:0]            row_data,
  input  logic                        row_valid,
  input  logic                        row_bsel,
  output logic [TILES-1:0][ACT_W-1:0] tile_act_data,
  output logic [TILES-1:0]            tile_act_valid,
  output logic [TILES-1:0]            tile_act_bsel
);

  // ONE REGISTER COPY PER TILE
  // Each copy is placed beside its own tile, so the four copies of a quarter-row must stay separate.
  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    localparam int SLICE = tile % K_SLICES;

    logic             data_clk;
    logic [ACT_W-1:0] data_q;
    logic             bsel_q;
    logic             valid_q;

    // datapath bank, no reset
    jmm_clock_gate u_gate (
      .clk          (clk),
      .enable       (row_valid),
      .reset_active (1'b0),
      .scan_en      (scan_en),
      .gated_clk    (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q <= row_data[SLICE*ACT_W +: ACT_W];
      bsel_q <= row_bsel;
    end

    // kept, or synthesis merges the sixteen copies
    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= row_valid;
      end
    end

    assign tile_act_data[tile] = data_q;
    assign tile_act_bsel[tile] = bsel_q;
    assign tile_act_valid[tile] = valid_q;
  end

endmodule
