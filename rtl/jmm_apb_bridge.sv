// APB3 slave that passes each transfer to the core clock domain by request and acknowledge.
module jmm_apb_bridge (
  input  logic        clk,
  input  logic        presetn,
  input  logic        test_mode,
  // APB3
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  // register file handshake
  output logic        req,
  output logic        req_write,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_err,
  input  logic        core_in_reset
);

  // RESET AND SYNCHRONIZERS
  logic bridge_rst_n;
  logic ack_sync;
  logic core_reset_sync;

  jmm_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (presetn),
    .test_mode (test_mode),
    .rst_n_sync(bridge_rst_n)
  );

  jmm_sync #(
    .WIDTH(2)
  ) u_handshake_sync (
    .clk     (clk),
    .rst_n   (bridge_rst_n),
    .data_in ({ack, core_in_reset}),
    .data_out({ack_sync, core_reset_sync})
  );

  // TRANSFER CONTROL
  // The bridge is idle when neither req nor the response is up. A new
  // request waits until the previous acknowledge has fallen, and a response
  // holds until the access phase.
  logic idle;
  logic start_request;
  logic reject;
  logic respond;
  logic response;

  assign idle = ~req & ~response;
  assign reject = core_reset_sync & (idle & apb_psel | req);
  assign start_request = idle & apb_psel & ~core_reset_sync & ~ack_sync;
  assign respond = reject | req & ack_sync;

  always_ff @(posedge clk) begin
    if (!bridge_rst_n) begin
      req <= 1'b0;
      response <= 1'b0;
    end else begin
      req <= start_request | req & ~respond;
      response <= respond | response & ~apb_penable;
    end
  end

  // Address, data and direction hold while req is high
  always_ff @(posedge clk) begin
    if (start_request) begin
      req_write <= apb_pwrite;
      req_addr <= apb_paddr;
      req_wdata <= apb_pwdata;
    end
  end

  // APB RESPONSE
  logic [31:0] prdata_q;
  logic        pslverr_q;

  // A core reset answers with an error and zero data
  always_ff @(posedge clk) begin
    if (!bridge_rst_n) begin
      prdata_q <= '0;
      pslverr_q <= 1'b0;
    end else if (reject) begin
      prdata_q <= '0;
      pslverr_q <= 1'b1;
    end else if (respond) begin
      prdata_q <= ack_rdata;
      pslverr_q <= ack_err;
    end else begin
      prdata_q <= '0;
      pslverr_q <= 1'b0;
    end
  end

  // The synchronized reset asserts without a clock, so pready falls with presetn
  assign apb_pready = response & bridge_rst_n;
  assign apb_pslverr = pslverr_q & bridge_rst_n;
  assign apb_prdata = prdata_q;

endmodule
