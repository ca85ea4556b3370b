// Control and status registers with the core side of the APB handshake.
module jmm_regs (
  input  logic        clk,
  input  logic        rst_n,
  // APB bridge handshake
  input  logic        req,
  input  logic        req_write,
  input  logic [11:0] req_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] req_wdata, // only the W1C bits are read
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        ack,
  output logic [31:0] ack_rdata,
  output logic        ack_err,
  // status inputs
  input  logic        sched_busy,
  input  logic [7:0]  credit_count,
  input  logic        credit_err_set,
  input  logic        desc_err_set,
  input  logic        row_issued,
  input  logic        seg_done,
  input  logic        credit_stall,
  input  logic [63:0] slot_full
);

  // REGISTER ADDRESSES
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_CREDITS = 12'h008;
  localparam logic [11:0] ADDR_ROW_COUNT = 12'h00C;
  localparam logic [11:0] ADDR_SEG_COUNT = 12'h010;
  localparam logic [11:0] ADDR_STALL_COUNT = 12'h014;
  localparam logic [11:0] ADDR_SLOT_FULL_LO = 12'h018;
  localparam logic [11:0] ADDR_SLOT_FULL_HI = 12'h01C;

  localparam logic [31:0] ID_VALUE = 32'h4A4D_4D01;

  // REQUEST SYNCHRONIZER
  logic req_sync;

  jmm_sync #(
    .WIDTH(1)
  ) u_req_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .data_in (req),
    .data_out(req_sync)
  );

  // One access per request: the access happens while ack is still low. No
  // access is performed in a core reset, so that the response of an access
  // acknowledged before the reset holds until the bridge has taken it.
  logic access;

  assign access = rst_n & req_sync & ~ack;

  // ADDRESS DECODE
  logic        mapped;
  logic [31:0] read_value;

  logic        credit_err;
  logic        desc_err;
  logic [31:0] row_count;
  logic [31:0] seg_count;
  logic [31:0] stall_count;

  always_comb begin
    mapped = 1'b1;
    read_value = '0;
    case (req_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_STATUS: read_value = {29'd0, desc_err, credit_err, sched_busy};
      ADDR_CREDITS: read_value = {24'd0, credit_count};
      ADDR_ROW_COUNT: read_value = row_count;
      ADDR_SEG_COUNT: read_value = seg_count;
      ADDR_STALL_COUNT: read_value = stall_count;
      ADDR_SLOT_FULL_LO: read_value = slot_full[31:0];
      ADDR_SLOT_FULL_HI: read_value = slot_full[63:32];
      default: mapped = 1'b0;
    endcase
  end

  // STICKY ERRORS
  logic status_write;
  logic credit_err_clear;
  logic desc_err_clear;

  assign status_write = access & req_write & (req_addr == ADDR_STATUS);
  assign credit_err_clear = status_write & req_wdata[1];
  assign desc_err_clear = status_write & req_wdata[2];

  // A new error in the cycle of its clear wins, so no event is lost
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_err <= 1'b0;
      desc_err <= 1'b0;
    end else begin
      credit_err <= credit_err_set | (credit_err & ~credit_err_clear);
      desc_err <= desc_err_set | (desc_err & ~desc_err_clear);
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_count <= '0;
      seg_count <= '0;
      stall_count <= '0;
    end else begin
      row_count <= row_count + {31'd0, row_issued};
      seg_count <= seg_count + {31'd0, seg_done};
      stall_count <= stall_count + {31'd0, credit_stall};
    end
  end

  // ACKNOWLEDGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else if (access) begin
      ack <= 1'b1;
    end else if (!req_sync) begin
      ack <= 1'b0;
    end
  end

  // The bridge may still be sampling an acknowledge that a core reset has
  // just cleared, so the response data keeps no reset and holds until the
  // next access after the reset.
  always_ff @(posedge clk) begin
    if (access) begin
      ack_rdata <= req_write ? 32'd0 : read_value;
      ack_err <= ~mapped;
    end
  end

endmodule
