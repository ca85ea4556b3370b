// One output column of the reduction tree, from four K-slice partial sums to an FP32 result.
module jmm_reduce_column
  import jmm_pkg::*;
(
  input  logic                             clk,
  input  logic                             scan_en,
  input  logic [RESULT_CYCLE-2:PSUM_CYCLE] row_valid,  // row held in each stage, by cycle
  // Legal partial sums repeat their sign in bits 47:39, so four of them add exactly in 42 bits.
  // Bits 45:42 are therefore not used, and bits 47:46 only carry the NaN code.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [K_SLICES-1:0][PSUM_W-1:0]  psum,       // cycle 15
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [SCALE_W-1:0]               scale,      // cycle 19
  output logic [31:0]                      result      // cycle 22
);

  localparam int SUM_W = 42;
  localparam int LOW_W = SUM_W / 2;
  localparam int SHIFT_W = $clog2(SUM_W);
  localparam int FRACTION_W = 23;
  localparam int EXPONENT_W = 10;
  localparam int FP32_BIAS = 127;
  localparam int PSUM_FRACTION_BITS = 18;                                  // partial-sum LSB is 2^-18
  localparam int EXPONENT_BASE = FP32_BIAS - PSUM_FRACTION_BITS + SUM_W - 1;
  localparam int GUARD = SUM_W - FRACTION_W - 2;
  localparam logic [1:0] NAN_CODE = 2'b10;

  // STAGE CLOCKS
  localparam int CAPTURE = PSUM_CYCLE + 1;
  localparam int COMPRESS = PSUM_CYCLE + 2;
  localparam int ADD = PSUM_CYCLE + 3;
  localparam int MAGNITUDE = PSUM_CYCLE + 4;
  localparam int NORMALIZE = PSUM_CYCLE + 5;
  localparam int ROUND = PSUM_CYCLE + 6;
  localparam int TRANSPORT = PSUM_CYCLE + 7;

  // Every stage is a datapath bank without reset, clocked only when a row enters it.
  logic [TRANSPORT:CAPTURE] stage_clk;

  for (genvar cycle = CAPTURE; cycle <= TRANSPORT; cycle++) begin : g_gate
    jmm_clock_gate u_gate (
      .clk          (clk),
      .enable       (row_valid[cycle-1]),
      .reset_active (1'b0),
      .scan_en      (scan_en),
      .gated_clk    (stage_clk[cycle])
    );
  end

  // CAPTURE AT THE SPINE
  logic [K_SLICES-1:0][1:0]       capture_code_q;
  logic [K_SLICES-1:0][SUM_W-1:0] capture_sum_q;

  for (genvar slice = 0; slice < K_SLICES; slice++) begin : g_capture
    always_ff @(posedge stage_clk[CAPTURE]) begin
      capture_code_q[slice] <= psum[slice][PSUM_W-1 -: 2];
      capture_sum_q[slice] <= psum[slice][SUM_W-1:0];
    end
  end

  // 4:2 COMPRESSION AND LOWER HALF OF THE ADD
  logic             any_nan;
  logic [SUM_W-1:0] first_sum;
  logic [SUM_W-1:0] first_majority;
  logic [SUM_W-1:0] first_carry;
  logic [SUM_W-1:0] second_sum;
  logic [SUM_W-1:0] second_majority;
  logic [SUM_W-1:0] second_carry;

  always_comb begin
    any_nan = 1'b0;
    for (int slice = 0; slice < K_SLICES; slice++) begin
      any_nan = any_nan | (capture_code_q[slice] == NAN_CODE);
    end
  end

  assign first_sum = capture_sum_q[0] ^ capture_sum_q[1] ^ capture_sum_q[2];
  assign first_majority = (capture_sum_q[0] & capture_sum_q[1])
                        | (capture_sum_q[0] & capture_sum_q[2])
                        | (capture_sum_q[1] & capture_sum_q[2]);
  assign first_carry = first_majority << 1;
  assign second_sum = first_sum ^ first_carry ^ capture_sum_q[3];
  assign second_majority = (first_sum & first_carry)
                         | (first_sum & capture_sum_q[3])
                         | (first_carry & capture_sum_q[3]);
  assign second_carry = second_majority << 1;

  // lower half of the add, so that each of the two stages carries about half the adder
  logic [LOW_W:0] low_total;

  assign low_total = {1'b0, second_sum[LOW_W-1:0]} + {1'b0, second_carry[LOW_W-1:0]};

  logic                   compress_nan_q;
  logic [LOW_W-1:0]       compress_low_q;
  logic                   compress_low_carry_q;
  logic [SUM_W-1:LOW_W]   compress_sum_q;
  logic [SUM_W-1:LOW_W]   compress_carry_q;

  always_ff @(posedge stage_clk[COMPRESS]) begin
    compress_nan_q <= any_nan;
    compress_low_q <= low_total[LOW_W-1:0];
    compress_low_carry_q <= low_total[LOW_W];
    compress_sum_q <= second_sum[SUM_W-1:LOW_W];
    compress_carry_q <= second_carry[SUM_W-1:LOW_W];
  end

  // UPPER HALF OF THE ADD
  // The sum fits in 42 bits, so the carry out of bit 41 is dropped.
  logic             add_nan_q;
  logic [SUM_W-1:0] add_total_q;

  always_ff @(posedge stage_clk[ADD]) begin
    add_nan_q <= compress_nan_q;
    add_total_q[LOW_W-1:0] <= compress_low_q;
    add_total_q[SUM_W-1:LOW_W] <= compress_sum_q + compress_carry_q + (SUM_W - LOW_W)'(compress_low_carry_q);
  end

  // MAGNITUDE
  logic             magnitude_nan_q;
  logic             magnitude_sign_q;
  logic [SUM_W-1:0] magnitude_q;

  always_ff @(posedge stage_clk[MAGNITUDE]) begin
    magnitude_nan_q <= add_nan_q;
    magnitude_sign_q <= add_total_q[SUM_W-1];
    magnitude_q <= add_total_q[SUM_W-1] ? -add_total_q : add_total_q;
  end

  // LEADING ZEROS AND NORMALIZING SHIFT
  // The count is a tree over blocks of 2, 4, ... 64 bits, which gives its upper bits first,
  // so the shift runs from the largest step down to meet them in that order. The shift drops
  // the leading one and keeps the bits below it.
  localparam int PADDED_W = 1 << SHIFT_W;

  logic [PADDED_W-1:0]   padded;
  logic [SHIFT_W-1:0]    leading_zeros;
  logic                  zero;
  logic [SUM_W-2:0]      normal;

  assign padded = {magnitude_q, (PADDED_W - SUM_W)'(0)};

  for (genvar level = 1; level <= SHIFT_W; level++) begin : g_count
    localparam int BLOCKS = PADDED_W >> level;

    logic [BLOCKS-1:0]            nonzero;
    logic [BLOCKS-1:0][level-1:0] zeros;

    for (genvar block = 0; block < BLOCKS; block++) begin : g_block
      if (level == 1) begin : g_pair
        assign nonzero[block] = padded[2*block+1] | padded[2*block];
        assign zeros[block] = ~padded[2*block+1];
      end else begin : g_merge
        logic upper_nonzero;

        assign upper_nonzero = g_count[level-1].nonzero[2*block+1];
        assign nonzero[block] = upper_nonzero | g_count[level-1].nonzero[2*block];
        assign zeros[block] = upper_nonzero ? {1'b0, g_count[level-1].zeros[2*block+1]}
                                            : {1'b1, g_count[level-1].zeros[2*block]};
      end
    end
  end

  assign leading_zeros = g_count[SHIFT_W].zeros[0];
  assign zero = ~g_count[SHIFT_W].nonzero[0];

  always_comb begin
    normal = magnitude_q[SUM_W-2:0];
    for (int step = SHIFT_W - 1; step >= 0; step--) begin
      if (leading_zeros[step]) begin
        normal = normal << (1 << step);
      end
    end
  end

  // EXPONENT LIMITS FROM THE SCALE
  // The biased exponent is bias - zeros, with bias = scale + EXPONENT_BASE in 22 to 277. Its
  // limits depend on the scale alone, so they are found here and the rounding stage only
  // compares the 6-bit zero count against them.
  localparam int BIAS_W = EXPONENT_W;
  localparam int LIMIT_W = SHIFT_W + 1;
  localparam int OVER_W = 5;
  localparam int UNDER_CAP = 1 << SHIFT_W;                               // above every zero count
  localparam int OVER_START = 254;                                       // largest normal biased exponent

  logic [BIAS_W-1:0]        bias;
  logic [7:0]               bias_low;
  logic [7:0]               bias_high;
  logic [LIMIT_W-1:0]       under_limit;
  logic                     over_enable;
  logic [OVER_W-1:0]        over_limit;

  assign bias = {{(BIAS_W - SCALE_W){scale[SCALE_W-1]}}, scale} + BIAS_W'(EXPONENT_BASE);
  assign bias_low = bias[7:0];
  assign bias_high = bias[7:0] + 8'd1;
  assign under_limit = (bias < BIAS_W'(UNDER_CAP)) ? LIMIT_W'(bias) : LIMIT_W'(UNDER_CAP);
  assign over_enable = (bias >= BIAS_W'(OVER_START));
  assign over_limit = OVER_W'(bias - BIAS_W'(OVER_START));

  logic                         normal_nan_q;
  logic                         normal_zero_q;
  logic                         normal_sign_q;
  logic [SUM_W-2:0]             normal_q;
  logic [SHIFT_W-1:0]           normal_zeros_q;
  logic [7:0]                   normal_bias_low_q;
  logic [7:0]                   normal_bias_high_q;
  logic [LIMIT_W-1:0]           normal_under_limit_q;
  logic                         normal_over_enable_q;
  logic [OVER_W-1:0]            normal_over_limit_q;

  always_ff @(posedge stage_clk[NORMALIZE]) begin
    normal_nan_q <= magnitude_nan_q;
    normal_zero_q <= zero;
    normal_sign_q <= magnitude_sign_q;
    normal_q <= normal;
    normal_zeros_q <= leading_zeros;
    normal_bias_high_q <= bias_high;
    normal_under_limit_q <= under_limit;
    normal_over_enable_q <= over_enable;
  end

  // kept apart: bit 0 of the low bias, the high bias and the overflow limit are one bit of the bias,
  // and synthesis would share one register between them
  (* keep *) always_ff @(posedge stage_clk[NORMALIZE]) begin
    normal_bias_low_q <= bias_low;
    normal_over_limit_q <= over_limit;
  end

  // ROUNDING AND SPECIAL CASES
  // The rounding carry is looked ahead over groups of four fraction bits. The group flags
  // are kept through synthesis, which would otherwise fold the carry into a ripple chain
  // of half adders through all 23 bits. A carry out of the fraction means the significand
  // rounded up to 2.0, the fraction has wrapped to zero and the exponent grows by one.
  localparam int GROUP_W = 4;
  localparam int GROUPS = (FRACTION_W + GROUP_W - 1) / GROUP_W;

  logic [FRACTION_W-1:0]        fraction;
  logic                         guard_bit;
  logic                         sticky_bit;
  logic                         round_up;
  (* keep *) logic [GROUPS-1:0] group_ones;
  (* keep *) logic [GROUPS-1:0] group_carry;
  logic [FRACTION_W:0]          carry;
  logic [FRACTION_W-1:0]        rounded_fraction;
  logic [LIMIT_W-1:0]           zeros;
  logic [7:0]                   exponent_low;
  logic [7:0]                   exponent_high;
  logic                         underflow_low;
  logic                         underflow_high;
  logic                         overflow_low;
  logic                         overflow_high;
  logic                         underflow;
  logic                         overflow;
  logic [7:0]                   exponent_field;
  logic [31:0]                  rounded_result;

  assign fraction = normal_q[SUM_W-2 -: FRACTION_W];
  assign guard_bit = normal_q[GUARD];
  assign sticky_bit = |normal_q[GUARD-1:0];
  assign round_up = guard_bit & (sticky_bit | fraction[0]);

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    localparam int LOW = group * GROUP_W;
    localparam int HIGH = (LOW + GROUP_W < FRACTION_W) ? LOW + GROUP_W - 1 : FRACTION_W - 1;

    assign group_ones[group] = &fraction[HIGH:LOW];

    if (group == 0) begin : g_first
      assign group_carry[group] = round_up;
    end else begin : g_next
      assign group_carry[group] = round_up & (&group_ones[group-1:0]);
    end

    for (genvar position = LOW; position <= HIGH; position++) begin : g_position
      if (position == LOW) begin : g_low
        assign carry[position] = group_carry[group];
      end else begin : g_inner
        assign carry[position] = group_carry[group] & (&fraction[position-1:LOW]);
      end
    end
  end

  assign carry[FRACTION_W] = round_up & (&group_ones);
  assign rounded_fraction = fraction ^ carry[FRACTION_W-1:0];

  // Biased exponent for both outcomes of the rounding, and its limits as zero counts. The
  // rounding carry picks an outcome by AND-OR, not by a mux, because synthesis would share one
  // subtractor between the two sides of a mux and feed the late carry in at its lowest bit.
  assign zeros = LIMIT_W'(normal_zeros_q);
  assign exponent_low = normal_bias_low_q - 8'(normal_zeros_q);
  assign exponent_high = normal_bias_high_q - 8'(normal_zeros_q);
  assign underflow_low = (zeros >= normal_under_limit_q);
  assign underflow_high = (zeros > normal_under_limit_q);
  assign overflow_low = normal_over_enable_q & (normal_zeros_q < SHIFT_W'(normal_over_limit_q));
  assign overflow_high = normal_over_enable_q & (normal_zeros_q <= SHIFT_W'(normal_over_limit_q));
  assign underflow = (carry[FRACTION_W] & underflow_high) | (~carry[FRACTION_W] & underflow_low);
  assign overflow = (carry[FRACTION_W] & overflow_high) | (~carry[FRACTION_W] & overflow_low);
  assign exponent_field = ({8{carry[FRACTION_W]}} & exponent_high) | ({8{~carry[FRACTION_W]}} & exponent_low);

  always_comb begin
    if (normal_nan_q) begin
      rounded_result = FP32_QNAN;
    end else if (normal_zero_q) begin
      rounded_result = 32'h0000_0000;
    end else if (underflow) begin
      rounded_result = {normal_sign_q, 31'h0000_0000};
    end else if (overflow) begin
      rounded_result = {normal_sign_q, 8'hFF, 23'h00_0000};
    end else begin
      rounded_result = {normal_sign_q, exponent_field, rounded_fraction};
    end
  end

  logic [31:0] round_q;

  always_ff @(posedge stage_clk[ROUND]) begin
    round_q <= rounded_result;
  end

  // TRANSPORT TOWARD THE EAST EDGE
  logic [31:0] transport_q;

  always_ff @(posedge stage_clk[TRANSPORT]) begin
    transport_q <= round_q;
  end

  assign result = transport_q;

endmodule
