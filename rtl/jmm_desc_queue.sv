// Descriptor FIFO that assembles two stream beats into one 46-bit entry.
module jmm_desc_queue
  import jmm_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              in_valid,     // skid buffer output
  output logic              in_ready,
  input  logic [31:0]       in_data,
  output logic              out_valid,    // head of the queue
  output logic [DESC_W-1:0] out_desc,
  input  logic              out_pop,
  output logic              pending,      // any descriptor held
  output logic              desc_err_set  // pulse
);

  localparam int COUNT_W = DESC_AW + 1;
  localparam logic [COUNT_W-1:0] DEPTH = COUNT_W'(DESC_DEPTH);
  localparam int HIGH_W = DESC_W - 32;

  // ASSEMBLY
  logic               high_beat_q;      // next beat is the second one
  logic [31:0]        low_word_q;

  // STORAGE STATE
  logic [COUNT_W-1:0] stored_q;         // written, not yet read
  logic [DESC_AW-1:0] write_address_q;
  logic [DESC_AW-1:0] read_address_q;
  logic               write_enable_q;
  logic [DESC_AW-1:0] write_slot_q;
  logic [DESC_W-1:0]  write_data_q;
  logic               read_enable_q;
  logic [DESC_AW-1:0] read_slot_q;
  logic               head_valid_q;
  logic               error_q;
  logic [DESC_W-1:0]  read_data;

  logic               accept;
  logic               push;
  logic               read_start;

  // INPUT
  assign in_ready = ~high_beat_q | (stored_q != DEPTH);
  assign accept = in_valid & in_ready;
  assign push = accept & high_beat_q;

  // The register file output holds the head until the next read, so a read
  // starts only when the head is gone by the time its data arrives.
  assign read_start = (stored_q != '0) & ~read_enable_q & (~head_valid_q | out_pop);

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      high_beat_q <= 1'b0;
      stored_q <= '0;
      write_address_q <= '0;
      read_address_q <= '0;
      write_enable_q <= 1'b0;
      read_enable_q <= 1'b0;
      head_valid_q <= 1'b0;
      error_q <= 1'b0;
    end else begin
      if (accept) begin
        high_beat_q <= ~high_beat_q;
      end
      stored_q <= stored_q + COUNT_W'(push) - COUNT_W'(read_start);
      write_address_q <= write_address_q + DESC_AW'(push);
      read_address_q <= read_address_q + DESC_AW'(read_start);
      write_enable_q <= push;
      read_enable_q <= read_start;
      head_valid_q <= read_enable_q | (head_valid_q & ~out_pop);
      error_q <= push & (in_data[31:HIGH_W] != '0);
    end
  end

  // DATA REGISTERS
  always_ff @(posedge clk) begin
    if (accept & ~high_beat_q) begin
      low_word_q <= in_data;
    end
    write_slot_q <= write_address_q;
    write_data_q <= {in_data[HIGH_W-1:0], low_word_q};
    read_slot_q <= read_address_q;
  end

  // STORAGE
  jmm_regfile_32x46 u_descq (
    .clk          (clk),
    .write_enable (write_enable_q),
    .write_address(write_slot_q),
    .write_data   (write_data_q),
    .read_enable  (read_enable_q),
    .read_address (read_slot_q),
    .read_data    (read_data)
  );

  assign out_valid = head_valid_q;
  assign out_desc = read_data;
  assign pending = head_valid_q | read_enable_q | (stored_q != '0);
  assign desc_err_set = error_q;

endmodule
