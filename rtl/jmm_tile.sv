// Weight-stationary systolic tile of PE_ROWS x 2 FP8 processing elements.
module jmm_tile
  import jmm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [ACT_W-1:0]       act_data,
  input  logic                   act_valid,
  input  logic                   act_bsel,
  input  logic [WT_W-1:0]        wt_data,
  input  logic                   wt_valid,
  input  logic [2:0]             wt_row,
  input  logic                   wt_bsel,
  output logic [TILE_PSUM_W-1:0] psum_data,
  input  logic                   scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                   test_mode,   // reset and gates need no test override here
  input  logic [3:0]             scan_in,     // stitched by the flow
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]             scan_out
);

  // edges from the input register to the psum register
  localparam int ACTIVE_CYCLES = PSUM_CYCLE - TILE_IN_CYCLE;
  localparam int COUNT_W = 4;                  // holds ACTIVE_CYCLES - 1

  logic reset_active;

  assign reset_active = ~rst_n;
  assign scan_out = '0;

  // INPUT REGISTERS
  logic act_valid_q;
  logic wt_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_valid_q <= 1'b0;
      wt_valid_q <= 1'b0;
    end else begin
      act_valid_q <= act_valid;
      wt_valid_q <= wt_valid;
    end
  end

  logic act_input_clk;
  logic wt_input_clk;

  jmm_clock_gate u_act_input_gate (
    .clk          (clk),
    .enable       (act_valid),
    .reset_active (reset_active),
    .scan_en      (scan_en),
    .gated_clk    (act_input_clk)
  );

  jmm_clock_gate u_wt_input_gate (
    .clk          (clk),
    .enable       (wt_valid),
    .reset_active (reset_active),
    .scan_en      (scan_en),
    .gated_clk    (wt_input_clk)
  );

  logic [ACT_W-1:0] act_data_q;
  logic             act_bsel_q;
  logic [WT_W-1:0]  wt_data_q;
  logic [2:0]       wt_row_q;
  logic             wt_bsel_q;

  always_ff @(posedge act_input_clk) begin
    act_data_q <= act_data;
    act_bsel_q <= act_bsel;
  end

  always_ff @(posedge wt_input_clk) begin
    wt_data_q <= wt_data;
    wt_row_q <= wt_row;
    wt_bsel_q <= wt_bsel;
  end

  // ARRAY CLOCK ENABLE
  // A row in the input register needs the next ACTIVE_CYCLES edges to reach the psum register.
  logic [COUNT_W-1:0] active_count_q;
  logic               array_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_count_q <= '0;
    end else if (act_valid_q) begin
      active_count_q <= COUNT_W'(ACTIVE_CYCLES - 1);
    end else if (active_count_q != '0) begin
      active_count_q <= active_count_q - 1'b1;
    end
  end

  assign array_enable = act_valid_q | (active_count_q != '0);

  // SKEW
  logic skew_clk;

  jmm_clock_gate u_skew_gate (
    .clk          (clk),
    .enable       (array_enable),
    .reset_active (reset_active),
    .scan_en      (scan_en),
    .gated_clk    (skew_clk)
  );

  // buffer select of the row, delayed by k cycles in bit k
  logic [PE_ROWS:1] bsel_delay_q;
  logic [PE_ROWS:0] bsel_line;

  always_ff @(posedge skew_clk) begin
    bsel_delay_q <= {bsel_delay_q[PE_ROWS-1:1], act_bsel_q};
  end

  assign bsel_line = {bsel_delay_q, act_bsel_q};

  logic [PE_ROWS-1:0][ELEM_W-1:0] row_act;

  assign row_act[0] = act_data_q[ELEM_W-1:0];

  for (genvar row = 1; row < PE_ROWS; row++) begin : g_skew
    logic [row-1:0][ELEM_W-1:0] skew_q;

    always_ff @(posedge skew_clk) begin
      skew_q[0] <= act_data_q[row*ELEM_W +: ELEM_W];
      for (int stage = 1; stage < row; stage++) begin
        skew_q[stage] <= skew_q[stage-1];
      end
    end

    assign row_act[row] = skew_q[row-1];
  end

  // PE ARRAY
  // Weight row r is written from the input register into both columns, so a reload beat is
  // visible to the PEs one cycle after it reaches that register.
  logic [PE_ROWS:0][PSUM_W-1:0] column0_psum;
  logic [PE_ROWS:0][PSUM_W-1:0] column1_psum;

  assign column0_psum[0] = '0;
  assign column1_psum[0] = '0;

  for (genvar row = 0; row < PE_ROWS; row++) begin : g_row
    logic       row_clk;
    logic [1:0] weight_clk;

    jmm_clock_gate u_row_gate (
      .clk          (clk),
      .enable       (array_enable),
      .reset_active (reset_active),
      .scan_en      (scan_en),
      .gated_clk    (row_clk)
    );

    for (genvar buffer = 0; buffer < 2; buffer++) begin : g_weight_gate
      logic write;

      assign write = wt_valid_q && (wt_row_q == 3'(row)) && (wt_bsel_q == 1'(buffer));

      jmm_clock_gate u_weight_gate (
        .clk          (clk),
        .enable       (write),
        .reset_active (reset_active),
        .scan_en      (scan_en),
        .gated_clk    (weight_clk[buffer])
      );
    end

    // column 1 sees the activation one cycle after column 0
    logic [ELEM_W-1:0] act_east_q;

    always_ff @(posedge row_clk) begin
      act_east_q <= row_act[row];
    end

    jmm_pe u_pe0 (
      .clk         (row_clk),
      .weight_clk  (weight_clk),
      .weight_data (wt_data_q[ELEM_W-1:0]),
      .act_data    (row_act[row]),
      .act_bsel    (bsel_line[row]),
      .psum_in     (column0_psum[row]),
      .psum_out    (column0_psum[row+1])
    );

    jmm_pe u_pe1 (
      .clk         (row_clk),
      .weight_clk  (weight_clk),
      .weight_data (wt_data_q[WT_W-1:ELEM_W]),
      .act_data    (act_east_q),
      .act_bsel    (bsel_line[row+1]),
      .psum_in     (column1_psum[row]),
      .psum_out    (column1_psum[row+1])
    );
  end

  // OUTPUT
  logic output_clk;

  jmm_clock_gate u_output_gate (
    .clk          (clk),
    .enable       (array_enable),
    .reset_active (reset_active),
    .scan_en      (scan_en),
    .gated_clk    (output_clk)
  );

  logic [PSUM_W-1:0]      deskew_q;
  logic [TILE_PSUM_W-1:0] psum_q;

  always_ff @(posedge output_clk) begin
    deskew_q <= column0_psum[PE_ROWS];
    psum_q <= {column1_psum[PE_ROWS], deskew_q};
  end

  assign psum_data = psum_q;

endmodule
