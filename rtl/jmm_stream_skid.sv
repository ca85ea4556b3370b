// Two-entry skid buffer for an AXI4-Stream input with a registered ready.
module jmm_stream_skid #(
  parameter int WIDTH = 256
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             s_tvalid,
  output logic             s_tready,
  input  logic [WIDTH-1:0] s_tdata,
  output logic             m_tvalid,
  input  logic             m_tready,
  output logic [WIDTH-1:0] m_tdata
);

  logic             ready_q;
  logic             main_valid_q;
  logic [WIDTH-1:0] main_data_q;
  logic             skid_valid_q;
  logic [WIDTH-1:0] skid_data_q;
  logic             accept;
  logic             consume;
  logic             main_load;
  logic             main_from_skid;
  logic             skid_load;
  logic             main_valid_next;
  logic             skid_valid_next;
  logic             main_open;
  logic             skid_open;
  logic             main_clk;
  logic             skid_clk;

  // HANDSHAKES
  assign accept = s_tvalid & ready_q;
  assign consume = main_valid_q & m_tready;

  // ENTRY MOVES
  assign main_from_skid = skid_valid_q & consume;
  assign main_load = accept & (~main_valid_q | consume);
  assign skid_load = accept & main_valid_q & ~consume;

  always_comb begin
    main_valid_next = main_valid_q;
    if (main_from_skid | main_load) begin
      main_valid_next = 1'b1;
    end else if (consume) begin
      main_valid_next = 1'b0;
    end
    skid_valid_next = skid_valid_q;
    if (skid_load) begin
      skid_valid_next = 1'b1;
    end else if (main_from_skid) begin
      skid_valid_next = 1'b0;
    end
  end

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      main_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      ready_q <= ~skid_valid_next;
      main_valid_q <= main_valid_next;
      skid_valid_q <= skid_valid_next;
    end
  end

  // DATA REGISTERS, no reset
  // An entry's register loads whenever the entry could take a beat; its valid flag says whether it holds one.
  // The gate enables thus come from registers alone, not from s_tvalid at the port.
  assign main_open = main_from_skid | (ready_q & (~main_valid_q | consume));
  assign skid_open = ready_q & main_valid_q & ~consume;

  jmm_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_open),
    .reset_active(1'b0),
    .scan_en     (scan_en),
    .gated_clk   (main_clk)
  );

  jmm_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_open),
    .reset_active(1'b0),
    .scan_en     (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    main_data_q <= skid_valid_q ? skid_data_q : s_tdata;
  end

  always_ff @(posedge skid_clk) begin
    skid_data_q <= s_tdata;
  end

  assign s_tready = ready_q;
  assign m_tvalid = main_valid_q;
  assign m_tdata = main_data_q;

endmodule
