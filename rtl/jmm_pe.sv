// Processing element: FP8 E4M3 product added exactly to the partial sum from the row above.
module jmm_pe
  import jmm_pkg::*;
(
  input  logic              clk,           // gated while no row is in the array
  input  logic [1:0]        weight_clk,    // one gated clock per weight buffer
  input  logic [ELEM_W-1:0] weight_data,
  input  logic [ELEM_W-1:0] act_data,
  input  logic              act_bsel,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [PSUM_W-1:0] psum_in,       // bits 45:40 repeat the sign
  // verilator lint_on UNUSEDSIGNAL
  output logic [PSUM_W-1:0] psum_out
);

  localparam int MANTISSA_W = 4;
  localparam int PRODUCT_W = 2 * MANTISSA_W;
  localparam int SHIFT_W = 5;                // exponent sum minus 2, at most 28
  localparam int ALIGNED_W = 37;             // product below 2^36 units, with sign
  localparam int SUM_W = 40;                 // eight products stay below 2^39 units
  localparam logic [PSUM_W-1:0] PSUM_NAN = {2'b10, {(PSUM_W - 2){1'b0}}};

  // WEIGHT BUFFERS
  logic [1:0][ELEM_W-1:0] weight_buffer;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    logic [ELEM_W-1:0] stored_q;

    always_ff @(posedge weight_clk[buffer]) begin
      stored_q <= weight_data;
    end

    assign weight_buffer[buffer] = stored_q;
  end

  // STAGE 1: DECODE AND MANTISSA PRODUCT
  logic [ELEM_W-1:0] weight;
  logic              act_normal;
  logic              weight_normal;
  logic [MANTISSA_W-1:0] act_mantissa;
  logic [MANTISSA_W-1:0] weight_mantissa;
  logic [3:0]        act_exponent;
  logic [3:0]        weight_exponent;
  logic              act_nan;
  logic              weight_nan;

  assign weight = weight_buffer[act_bsel];

  // subnormals take exponent 1 with no hidden bit
  assign act_normal = |act_data[6:3];
  assign weight_normal = |weight[6:3];
  assign act_mantissa = {act_normal, act_data[2:0]};
  assign weight_mantissa = {weight_normal, weight[2:0]};
  assign act_exponent = {act_data[6:4], act_data[3] | ~act_normal};
  assign weight_exponent = {weight[6:4], weight[3] | ~weight_normal};
  assign act_nan = &act_data[6:0];
  assign weight_nan = &weight[6:0];

  logic [PRODUCT_W-1:0] product_q;
  logic [SHIFT_W-1:0]   shift_q;
  logic                 negative_q;
  logic                 product_nan_q;

  always_ff @(posedge clk) begin
    product_q <= act_mantissa * weight_mantissa;
    shift_q <= SHIFT_W'(act_exponent) + SHIFT_W'(weight_exponent) - SHIFT_W'(2);
    negative_q <= act_data[7] ^ weight[7];
    product_nan_q <= act_nan | weight_nan;
  end

  // STAGE 2: ALIGNMENT
  logic [PRODUCT_W:0]   signed_product;
  logic [ALIGNED_W-1:0] aligned;

  assign signed_product = negative_q ? -{1'b0, product_q} : {1'b0, product_q};
  assign aligned = {{(ALIGNED_W - PRODUCT_W - 1){signed_product[PRODUCT_W]}}, signed_product} << shift_q;

  logic [ALIGNED_W-1:0] aligned_q;
  logic                 aligned_nan_q;

  always_ff @(posedge clk) begin
    aligned_q <= aligned;
    aligned_nan_q <= product_nan_q;
  end

  // STAGE 3: ACCUMULATION
  logic             incoming_nan;
  logic [SUM_W-1:0] sum;

  assign incoming_nan = psum_in[PSUM_W-1] & ~psum_in[PSUM_W-2];
  assign sum = psum_in[SUM_W-1:0] + {{(SUM_W - ALIGNED_W){aligned_q[ALIGNED_W-1]}}, aligned_q};

  logic [PSUM_W-1:0] psum_q;

  always_ff @(posedge clk) begin
    if (aligned_nan_q || incoming_nan) begin
      psum_q <= PSUM_NAN;
    end else begin
      psum_q <= {{(PSUM_W - SUM_W){sum[SUM_W-1]}}, sum};
    end
  end

  assign psum_out = psum_q;

endmodule
