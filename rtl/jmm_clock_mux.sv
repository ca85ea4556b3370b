// Static clock select that gives the test clock in test mode.
module jmm_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  logic func_select;

  // The kit has no clock mux. The select is static, so an AND-OR cell
  // serves, and an instance keeps synthesis from restructuring the clock path.
  INVx1_ASAP7_75t_L u_select_inverter (
    .A(test_mode),
    .Y(func_select)
  );

  AO22x1_ASAP7_75t_L u_select (
    .A1(clk_func),
    .A2(func_select),
    .B1(clk_test),
    .B2(test_mode),
    .Y (clk_out)
  );

endmodule
