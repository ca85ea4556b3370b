// Clock gate of the kit, held open while its domain is in reset.
module jmm_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset_active,
  input  logic scan_en,
  output logic gated_clk
);

  logic gate_enable;

  // A synchronous reset only acts on clock edges, so the gate opens for it
  assign gate_enable = enable | reset_active;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK (clk),
    .ENA (gate_enable),
    .SE  (scan_en),
    .GCLK(gated_clk)
  );

endmodule
