// Output register of the result link.
module jmm_result_out
  import jmm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    result_valid,  // cycle 22
  input  logic [N_COLS-1:0][31:0] result_data,
  input  logic [TAG_W-1:0]        result_tag,
  input  logic                    result_eos,
  input  logic                    result_last,
  output logic                    res_valid,     // cycle 23
  output logic [ROW_W-1:0]        res_data,
  output logic [TAG_W-1:0]        res_tag,
  output logic                    res_eos,
  output logic                    res_last
);

  // PAYLOAD
  // Held between rows, so the link does not toggle while idle.
  logic data_clk;

  jmm_clock_gate u_gate (
    .clk          (clk),
    .enable       (result_valid),
    .reset_active (1'b0),
    .scan_en      (scan_en),
    .gated_clk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    res_data <= result_data;
    res_tag <= result_tag;
  end

  // FLAGS
  // End-of-segment and end-of-batch are high only with a valid row.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_eos <= 1'b0;
      res_last <= 1'b0;
    end else begin
      res_valid <= result_valid;
      res_eos <= result_valid & result_eos;
      res_last <= result_valid & result_last;
    end
  end

endmodule
