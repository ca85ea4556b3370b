// Reduction tree of the eight output columns, with the row sideband delayed to meet its results.
module jmm_reduce
  import jmm_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic [TILES-1:0][TILE_PSUM_W-1:0] tile_psum,     // cycle 15
  input  logic                              iss_valid,     // cycle 0
  input  logic [SCALE_W-1:0]                iss_scale,
  input  logic [TAG_W-1:0]                  iss_tag,
  input  logic                              iss_eos,
  input  logic                              iss_last,
  output logic                              result_valid,  // cycle 22
  output logic [N_COLS-1:0][31:0]           result_data,
  output logic [TAG_W-1:0]                  result_tag,
  output logic                              result_eos,
  output logic                              result_last
);

  localparam int LAST_CYCLE = RESULT_CYCLE - 1;
  localparam int SCALE_CYCLE = PSUM_CYCLE + 4;   // last shared stage of the scale

  typedef struct packed {
    logic [TAG_W-1:0] tag;
    logic             eos;
    logic             last;
  } sideband_t;

  // VALID DELAY LINE
  logic [LAST_CYCLE:1] valid_q;
  logic [LAST_CYCLE:0] row_valid;                // row held at each cycle after issue

  // kept, or synthesis merges it with the operand buffer's row valid
  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[LAST_CYCLE-1:1], iss_valid};
    end
  end

  assign row_valid = {valid_q, iss_valid};

  // SIDEBAND DELAY LINE
  sideband_t [LAST_CYCLE:0]             sideband;
  logic [SCALE_CYCLE:0][SCALE_W-1:0]    scale;

  assign sideband[0] = {iss_tag, iss_eos, iss_last};
  assign scale[0] = iss_scale;

  for (genvar cycle = 1; cycle <= LAST_CYCLE; cycle++) begin : g_delay
    logic      stage_clk;
    sideband_t sideband_q;

    // datapath bank, clocked only when a row enters it
    jmm_clock_gate u_gate (
      .clk          (clk),
      .enable       (row_valid[cycle-1]),
      .reset_active (1'b0),
      .scan_en      (scan_en),
      .gated_clk    (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      sideband_q <= sideband[cycle-1];
    end

    assign sideband[cycle] = sideband_q;

    if (cycle <= SCALE_CYCLE) begin : g_scale
      logic [SCALE_W-1:0] scale_q;

      always_ff @(posedge stage_clk) begin
        scale_q <= scale[cycle-1];
      end

      assign scale[cycle] = scale_q;
    end
  end

  // COLUMNS
  // Column 2g+c sums PE column c of the four tiles in column group g. Each
  // column registers its own copy of the scale in its normalizing stage, so
  // that no single register drives the rounding logic of all eight columns
  // across the spine.
  for (genvar column = 0; column < N_COLS; column++) begin : g_column
    localparam int GROUP = column / PE_COLS;
    localparam int PE_COLUMN = column % PE_COLS;

    logic [K_SLICES-1:0][PSUM_W-1:0] psum;

    for (genvar slice = 0; slice < K_SLICES; slice++) begin : g_slice
      assign psum[slice] = tile_psum[GROUP*K_SLICES + slice][PE_COLUMN*PSUM_W +: PSUM_W];
    end

    jmm_reduce_column u_column (
      .clk       (clk),
      .scan_en   (scan_en),
      .row_valid (row_valid[LAST_CYCLE-1:PSUM_CYCLE]),
      .psum      (psum),
      .scale     (scale[SCALE_CYCLE]),
      .result    (result_data[column])
    );
  end

  // TO THE OUTPUT REGISTER
  assign result_valid = row_valid[LAST_CYCLE];
  assign result_tag = sideband[LAST_CYCLE].tag;
  assign result_eos = sideband[LAST_CYCLE].eos;
  assign result_last = sideband[LAST_CYCLE].last;

endmodule
