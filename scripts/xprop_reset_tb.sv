`timescale 1ns/1ps
module xprop_reset_tb;

  localparam int OUTPUTS = 8;

  // RESET AND CLOCK SETTINGS
  real rst_start_ns = 0.0;
  real rst_length_ns = 50.0;
  real presetn_start_ns = 0.0;
  real presetn_length_ns = 40.0;
  real pclk_phase_ns = 3.3;
  int  check_cycles = 500;

  // PORTS
  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         presetn = 1'b1;
  logic         op_tready;
  logic         wt_tready;
  logic         desc_tready;
  logic         res_valid;
  logic [255:0] res_data;
  logic [13:0]  res_tag;
  logic         res_eos;
  logic         res_last;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [7:0]   scan_out;

  jmm_top u_dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .op_tvalid  (1'b0),
    .op_tready  (op_tready),
    .op_tdata   (256'd0),
    .wt_tvalid  (1'b0),
    .wt_tready  (wt_tready),
    .wt_tdata   (256'd0),
    .wt_tdest   (6'd0),
    .desc_tvalid(1'b0),
    .desc_tready(desc_tready),
    .desc_tdata (32'd0),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_tag    (res_tag),
    .res_eos    (res_eos),
    .res_last   (res_last),
    .res_credit (1'b0),
    .pclk       (pclk),
    .presetn    (presetn),
    .apb_psel   (1'b0),
    .apb_penable(1'b0),
    .apb_pwrite (1'b0),
    .apb_paddr  (12'd0),
    .apb_pwdata (32'd0),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  // CONTROL OUTPUTS
  wire [OUTPUTS-1:0] control = {op_tready, wt_tready, desc_tready, res_valid, res_eos, res_last, apb_pready, apb_pslverr};
  string names [OUTPUTS] = '{"op_tready", "wt_tready", "desc_tready", "res_valid", "res_eos", "res_last", "apb_pready", "apb_pslverr"};

  // CLOCKS
  always #0.5 clk = ~clk;

  initial begin
    #(pclk_phase_ns);
    forever #5 pclk = ~pclk;
  end

  // RESETS
  // Both pins are asserted without regard to the clocks and held exactly the given time
  initial begin
    void'($value$plusargs("rst_start_ns=%f", rst_start_ns));
    void'($value$plusargs("rst_length_ns=%f", rst_length_ns));
    void'($value$plusargs("presetn_start_ns=%f", presetn_start_ns));
    void'($value$plusargs("presetn_length_ns=%f", presetn_length_ns));
    void'($value$plusargs("pclk_phase_ns=%f", pclk_phase_ns));
    void'($value$plusargs("check_cycles=%d", check_cycles));
  end

  initial begin
    #0.001;
    #(rst_start_ns);
    rst_n = 1'b0;
    #(rst_length_ns);
    rst_n = 1'b1;
  end

  initial begin
    #0.001;
    #(presetn_start_ns);
    presetn = 1'b0;
    #(presetn_length_ns);
    presetn = 1'b1;
  end

  // CHECK
  // Every clk cycle from the end of the later reset, read at the falling edge
  int   unknown_count [OUTPUTS];
  real  first_unknown_ns [OUTPUTS];
  real  release_ns;
  int   failures;
  logic value;

  initial begin
    #0.002;
    release_ns = rst_start_ns + rst_length_ns;
    if (presetn_start_ns + presetn_length_ns > release_ns) begin
      release_ns = presetn_start_ns + presetn_length_ns;
    end
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown_count[index] = 0;
      first_unknown_ns[index] = -1.0;
    end
    #(release_ns);
    @(negedge clk);
    for (int cycle = 0; cycle < check_cycles; cycle++) begin
      for (int index = 0; index < OUTPUTS; index++) begin
        value = control[OUTPUTS-1-index];
        if (value !== 1'b0 && value !== 1'b1) begin
          if (unknown_count[index] == 0) begin
            first_unknown_ns[index] = $realtime;
          end
          unknown_count[index]++;
        end
      end
      @(negedge clk);
    end
    failures = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("OUTPUT %s unknown %0d first_ns %0.3f", names[index], unknown_count[index], first_unknown_ns[index]);
      if (unknown_count[index] != 0) begin
        failures++;
      end
    end
    $display("XPROP release_ns %0.3f cycles %0d outputs %0d failing %0d", release_ns, check_cycles, OUTPUTS, failures);
    $finish;
  end

endmodule
