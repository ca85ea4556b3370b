// Operand row buffer of two 64-row SRAM banks that trade writer and reader roles.
module jmm_operand_buffer
  import jmm_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,      // skid buffer output
  output logic             in_ready,
  input  logic [ROW_W-1:0] in_data,
  output logic             row_available, // a row can be read next cycle
  input  logic             pop,           // issue decision, row read in the next cycle
  input  logic             pop_bsel,
  output logic [ROW_W-1:0] row_data,      // cycle 1
  output logic             row_valid,
  output logic             row_bsel
);

  localparam int COUNT_W = OP_AW + 1;
  localparam logic [COUNT_W-1:0] BANK_ROWS = COUNT_W'(OP_DEPTH);

  // BANK STATE
  logic               reader_bank_q;          // writer bank is the other one
  logic [COUNT_W-1:0] writer_count_q;
  logic [COUNT_W-1:0] reader_left_q;
  logic [OP_AW-1:0]   reader_address_q;
  logic               writer_empty_q;
  logic               writer_full_q;
  logic               reader_empty_q;

  // SRAM CONTROLS
  logic [1:0]         bank_enable_q;
  logic [1:0]         bank_write_q;
  logic [OP_AW-1:0]   bank_address_0_q;
  logic [OP_AW-1:0]   bank_address_1_q;
  logic [ROW_W-1:0]   write_data_q;
  logic               write_clk;
  logic [ROW_W-1:0]   bank_read_data [2];

  // READ PIPELINE
  logic               read_valid_q;   // cycle 0
  logic               read_bsel_q;
  logic               read_bank_q;
  logic               row_valid_q;    // cycle 1
  logic               row_bsel_q;
  logic               row_bank_q;

  // CURRENT CYCLE ROLES
  logic               swap;
  logic               reader_bank;
  logic               writer_bank;
  logic [COUNT_W-1:0] writer_count;
  logic [COUNT_W-1:0] reader_left;
  logic [OP_AW-1:0]   reader_address;
  logic               accept;
  logic [COUNT_W-1:0] writer_count_next;
  logic [COUNT_W-1:0] reader_left_next;

  // The reader takes over the writer's rows in the same cycle in which it
  // runs dry, so a partly filled bank never waits for more rows.
  assign swap = reader_empty_q & ~writer_empty_q;
  assign reader_bank = reader_bank_q ^ swap;
  assign writer_bank = ~reader_bank;
  assign writer_count = swap ? '0 : writer_count_q;
  assign reader_left = swap ? writer_count_q : reader_left_q;
  assign reader_address = swap ? '0 : reader_address_q;

  assign row_available = ~reader_empty_q | ~writer_empty_q;
  assign in_ready = swap | ~writer_full_q;
  assign accept = in_valid & in_ready;

  assign writer_count_next = writer_count + COUNT_W'(accept);
  assign reader_left_next = reader_left - COUNT_W'(pop);

  // ROLE AND COUNT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reader_bank_q <= 1'b0;
      writer_count_q <= '0;
      reader_left_q <= '0;
      reader_address_q <= '0;
      writer_empty_q <= 1'b1;
      writer_full_q <= 1'b0;
      reader_empty_q <= 1'b1;
    end else begin
      reader_bank_q <= reader_bank;
      writer_count_q <= writer_count_next;
      reader_left_q <= reader_left_next;
      reader_address_q <= reader_address + OP_AW'(pop);
      writer_empty_q <= (writer_count_next == '0);
      writer_full_q <= (writer_count_next == BANK_ROWS);
      reader_empty_q <= (reader_left_next == '0);
    end
  end

  // SRAM CONTROL REGISTERS
  // The writer and reader banks always differ, so no SRAM is written and
  // read in one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable_q <= '0;
      bank_write_q <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        bank_enable_q[bank] <= (accept & (writer_bank == 1'(bank))) | (pop & (reader_bank == 1'(bank)));
        bank_write_q[bank] <= accept & (writer_bank == 1'(bank));
      end
    end
  end

  // one vector per bank, so the netlist keeps the register names
  always_ff @(posedge clk) begin
    bank_address_0_q <= writer_bank ? reader_address : writer_count[OP_AW-1:0];
    bank_address_1_q <= writer_bank ? writer_count[OP_AW-1:0] : reader_address;
  end

  jmm_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (accept),
    .reset_active(1'b0),
    .scan_en     (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data_q <= in_data;
  end

  // BANKS
  jmm_sram_64x256 u_opbank0 (
    .clk         (clk),
    .chip_enable (bank_enable_q[0]),
    .write_enable(bank_write_q[0]),
    .address     (bank_address_0_q),
    .write_data  (write_data_q),
    .read_data   (bank_read_data[0])
  );

  jmm_sram_64x256 u_opbank1 (
    .clk         (clk),
    .chip_enable (bank_enable_q[1]),
    .write_enable(bank_write_q[1]),
    .address     (bank_address_1_q),
    .write_data  (write_data_q),
    .read_data   (bank_read_data[1])
  );

  // READ PIPELINE
  // kept, or synthesis merges them with equal registers elsewhere
  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      row_valid_q <= 1'b0;
    end else begin
      read_valid_q <= pop;
      row_valid_q <= read_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    read_bsel_q <= pop_bsel;
    read_bank_q <= reader_bank;
    row_bsel_q <= read_bsel_q;
    row_bank_q <= read_bank_q;
  end

  assign row_data = row_bank_q ? bank_read_data[1] : bank_read_data[0];
  assign row_valid = row_valid_q;
  assign row_bsel = row_bsel_q;

endmodule
