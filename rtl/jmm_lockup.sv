// Scan lockup latch, transparent while the clock is low.
module jmm_lockup (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic held;

  // kept, so that synthesis neither merges nor removes a latch on a chain
  (* keep *) always_latch begin
    if (!clk) begin
      held = d;
    end
  end

  assign q = held;

endmodule
