// Two-flop synchronizer for independent bits.
module jmm_sync #(
  parameter int WIDTH = 1,
  parameter bit RESET_ENABLE = 1'b0 // synchronous clear of both stages
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] sync_stage1;
  logic [WIDTH-1:0] sync_stage2;

  always_ff @(posedge clk) begin
    if (RESET_ENABLE && !rst_n) begin
      sync_stage1 <= '0;
      sync_stage2 <= '0;
    end else begin
      sync_stage1 <= data_in;
      sync_stage2 <= sync_stage1;
    end
  end

  assign data_out = sync_stage2;

endmodule
