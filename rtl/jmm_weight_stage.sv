// Weight block staging in 64 slots over two SRAM banks, with reload reads.
module jmm_weight_stage
  import jmm_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              in_valid,        // skid buffer output
  output logic              in_ready,
  input  logic [ROW_W-1:0]  in_data,
  input  logic [SLOT_W-1:0] in_dest,
  input  logic              reload_start,    // decision, beat 0 read in the next cycle
  input  logic [SLOT_W-1:0] reload_slot,
  input  logic              reload_release,
  input  logic              reload_bsel,
  output logic [SLOTS-1:0]  slot_full,
  output logic [ROW_W-1:0]  wt_beat_data,    // cycle R+r+1
  output logic              wt_beat_valid,
  output logic [2:0]        wt_beat_row,
  output logic              wt_beat_bsel
);

  localparam int HALF_W = ROW_W / 2;
  localparam logic [2:0] LAST_BEAT = 3'(BEATS_PER_BLOCK - 1);

  // SLOT FLAGS
  // A block's flag is registered one cycle after its last beat is written
  // and shown from fill_q in that cycle, so the flags seen outside keep
  // their timing while the 64 flag registers stay off the write decision.
  logic [SLOTS-1:0]  full_q;
  logic              fill_q;          // last beat of a block written in this cycle
  logic [SLOTS-1:0]  flags;

  // STREAM WRITE STATE
  logic [2:0]        write_beat_q;    // beat of the next write
  logic [SLOT_W-1:0] write_slot_q;    // slot of the block, from its first beat
  logic              hold_q;          // write register holds a beat not yet written

  // RELOAD READ STATE, for the read of this cycle
  logic              read_active_q;
  logic [2:0]        read_beat_q;
  logic [SLOT_W-1:0] read_slot_q;
  logic              read_release_q;
  logic              read_bsel_q;

  // SRAM CONTROLS
  logic [1:0]        bank_enable_q;
  logic [1:0]        bank_write_q;
  logic [WT_AW-1:0]  bank_address_q [2];
  logic [ROW_W-1:0]  write_data_q;
  logic              write_clk;
  logic [HALF_W-1:0] low_read_data [2];
  logic [HALF_W-1:0] high_read_data [2];

  // OUTPUT STAGE
  logic              beat_valid_q;
  logic [2:0]        beat_row_q;
  logic              beat_bsel_q;
  logic              beat_bank_q;

  logic              take;
  logic              pending;
  logic              first_beat;
  logic [SLOT_W-1:0] write_slot;
  logic              slot_busy;
  logic              read_continue;
  logic              read_next;
  logic [SLOT_W-1:0] read_slot_next;
  logic [2:0]        read_beat_next;
  logic              conflict;
  logic              write;
  logic              block_done;
  logic              release_done;

  // STREAM WRITE
  // A beat leaves the skid buffer when the write register is free and, for
  // the first beat, its slot is empty. It waits in the write register while a
  // reload reads its bank in the next cycle, so the skid buffer's pop does not
  // depend on the reload decision of the same cycle. The write cycles are the
  // same as if the beat had waited in the skid buffer.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      flags[slot] = full_q[slot] | (fill_q & (write_slot_q == SLOT_W'(slot)));
    end
  end

  assign first_beat = (write_beat_q == '0);
  // the fill is compared apart from the flag lookup, which keeps the mux on registers
  assign slot_busy = first_beat & (full_q[in_dest] | (fill_q & (write_slot_q == in_dest)));
  assign take = in_valid & ~hold_q & ~slot_busy;
  assign pending = hold_q | take;
  assign write_slot = (first_beat & ~hold_q) ? in_dest : write_slot_q;
  assign read_continue = read_active_q & (read_beat_q != LAST_BEAT);
  assign read_next = reload_start | read_continue;
  assign read_slot_next = reload_start ? reload_slot : read_slot_q;
  assign read_beat_next = reload_start ? '0 : read_beat_q + 3'd1;
  assign conflict = read_next & (read_slot_next[0] == write_slot[0]);
  assign write = pending & ~conflict;
  assign in_ready = ~hold_q & ~slot_busy;
  assign block_done = write & (write_beat_q == LAST_BEAT);

  // The flag drops in the cycle that reads the last beat, so a scheduler
  // that starts its next reload then already sees a released slot as empty.
  assign release_done = read_continue & read_release_q & (read_beat_q == LAST_BEAT - 3'd1);

  // FLAG AND WRITE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_q <= '0;
      fill_q <= 1'b0;
      write_beat_q <= '0;
      write_slot_q <= '0;
      hold_q <= 1'b0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (fill_q & (write_slot_q == SLOT_W'(slot))) begin
          full_q[slot] <= 1'b1;
        end else if (release_done & (read_slot_q == SLOT_W'(slot))) begin
          full_q[slot] <= 1'b0;
        end
      end
      fill_q <= block_done;
      if (write) begin
        write_beat_q <= write_beat_q + 3'd1;
      end
      if (take & first_beat) begin
        write_slot_q <= in_dest;
      end
      hold_q <= pending & ~write;
    end
  end

  // RELOAD REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active_q <= 1'b0;
      read_beat_q <= '0;
      read_slot_q <= '0;
      read_release_q <= 1'b0;
      read_bsel_q <= 1'b0;
    end else begin
      read_active_q <= read_next;
      read_beat_q <= read_beat_next;
      if (reload_start) begin
        read_slot_q <= reload_slot;
        read_release_q <= reload_release;
        read_bsel_q <= reload_bsel;
      end
    end
  end

  // SRAM CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable_q <= '0;
      bank_write_q <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        bank_enable_q[bank] <= (read_next & (read_slot_next[0] == 1'(bank))) | (write & (write_slot[0] == 1'(bank)));
        bank_write_q[bank] <= write & (write_slot[0] == 1'(bank));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (read_next & (read_slot_next[0] == 1'(bank))) begin
        bank_address_q[bank] <= {read_slot_next[SLOT_W-1:1], read_beat_next};
      end else begin
        bank_address_q[bank] <= {write_slot[SLOT_W-1:1], write_beat_q};
      end
    end
  end

  jmm_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (take),
    .reset_active(1'b0),
    .scan_en     (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data_q <= in_data;
  end

  // BANKS
  jmm_sram_256x128 u_wbank0_lo (
    .clk         (clk),
    .chip_enable (bank_enable_q[0]),
    .write_enable(bank_write_q[0]),
    .address     (bank_address_q[0]),
    .write_data  (write_data_q[HALF_W-1:0]),
    .read_data   (low_read_data[0])
  );

  jmm_sram_256x128 u_wbank0_hi (
    .clk         (clk),
    .chip_enable (bank_enable_q[0]),
    .write_enable(bank_write_q[0]),
    .address     (bank_address_q[0]),
    .write_data  (write_data_q[ROW_W-1:HALF_W]),
    .read_data   (high_read_data[0])
  );

  jmm_sram_256x128 u_wbank1_lo (
    .clk         (clk),
    .chip_enable (bank_enable_q[1]),
    .write_enable(bank_write_q[1]),
    .address     (bank_address_q[1]),
    .write_data  (write_data_q[HALF_W-1:0]),
    .read_data   (low_read_data[1])
  );

  jmm_sram_256x128 u_wbank1_hi (
    .clk         (clk),
    .chip_enable (bank_enable_q[1]),
    .write_enable(bank_write_q[1]),
    .address     (bank_address_q[1]),
    .write_data  (write_data_q[ROW_W-1:HALF_W]),
    .read_data   (high_read_data[1])
  );

  // OUTPUT STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= read_active_q;
    end
  end

  always_ff @(posedge clk) begin
    beat_row_q <= read_beat_q;
    beat_bsel_q <= read_bsel_q;
    beat_bank_q <= read_slot_q[0];
  end

  assign slot_full = flags;
  assign wt_beat_data = beat_bank_q ? {high_read_data[1], low_read_data[1]} : {high_read_data[0], low_read_data[0]};
  assign wt_beat_valid = beat_valid_q;
  assign wt_beat_row = beat_row_q;
  assign wt_beat_bsel = beat_bsel_q;

endmodule
