// Segment scheduler that starts weight reloads, issues rows and keeps result credits.
module jmm_scheduler
  import jmm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  // descriptor queue head
  input  logic                desc_valid,
  input  logic [DESC_W-1:0]   desc_data,
  output logic                desc_pop,
  input  logic                desc_pending,
  // operand buffer, decision cycle
  input  logic                row_available,
  output logic                row_pop,
  output logic                row_pop_bsel,
  // weight stage, decision cycle
  input  logic [SLOTS-1:0]    slot_full,
  output logic                reload_start,
  output logic [SLOT_W-1:0]   reload_slot,
  output logic                reload_release,
  output logic                reload_bsel,
  // result credits from the port
  input  logic                res_credit,
  // row sideband, cycle 0
  output logic                iss_valid,
  output logic [SCALE_W-1:0]  iss_scale,
  output logic [TAG_W-1:0]    iss_tag,
  output logic                iss_eos,
  output logic                iss_last,
  // status
  output logic                sched_busy,
  output logic [CREDIT_W-1:0] credit_count,
  output logic                credit_err_set,
  output logic                row_issued,
  output logic                seg_done,
  output logic                credit_stall
);

  localparam int ENTRIES = 3;
  localparam int ROWS_W = D_SLOT_LSB - D_ROWS_LSB;
  localparam int GAP_W = 3;
  localparam int DRAIN_W = 5;
  localparam logic [GAP_W-1:0] GAP_START = GAP_W'(BEATS_PER_BLOCK - 1);
  localparam logic [GAP_W-1:0] LEAD_WAIT = GAP_W'(RELOAD_LEAD - 1);
  localparam logic [DRAIN_W-1:0] DRAIN_START = DRAIN_W'(RESULT_CYCLE);
  localparam logic [CREDIT_W-1:0] CREDIT_FULL = CREDIT_W'(CREDIT_MAX);

  typedef struct packed {
    logic                valid;
    logic                reloaded;    // reload started
    logic                parity;      // weight buffer of the segment
    logic [ROWS_W-1:0]   rows;        // rows left minus one
    logic [SLOT_W-1:0]   slot;
    logic [SCALE_W-1:0]  scale;
    logic                release_slot;
    logic                batch_end;
    logic [TAG_W-1:0]    tag;
  } segment_t;

  // SEGMENT WINDOW
  // Entry 0 is the segment that issues, entry 1 the next one and entry 2 a
  // prefetched one. Reloads go in order, and a reload may start only for
  // entry 0 or for entry 1 once entry 0 has its weights, which keeps every
  // segment two back from a reload fully issued.
  segment_t [ENTRIES-1:0] entry_q;
  logic                parity_q;
  logic [GAP_W-1:0]    gap_q;         // cycles until the next reload may start
  logic                gap_done_q;
  logic [GAP_W-1:0]    lead_q;        // cycles until the newest segment may issue
  logic                lead_done_q;

  // RELOAD TARGET
  // The next segment to reload, kept in registers that follow the window
  // exactly. Its slot is held one-hot, so the full flag of the target is an
  // AND-OR over the flags instead of a 64:1 mux behind the window logic. The
  // decision reaches the weight stream's write and the flags in the same
  // cycle, and this keeps it short.
  logic                target_wait_q;  // a segment waits for its reload
  logic [SLOT_W-1:0]   target_slot_q;
  logic [SLOTS-1:0]    target_select_q;
  logic                target_release_q;

  // CREDIT STATE
  logic                credit_in_q;   // sampled port, no reset
  logic [CREDIT_W-1:0] credit_q;
  logic                credit_nonzero_q;

  // ROW SIDEBAND
  logic                iss_valid_q;
  logic [SCALE_W-1:0]  iss_scale_q;
  logic [TAG_W-1:0]    iss_tag_q;
  logic                iss_eos_q;
  logic                iss_last_q;

  // STATUS
  logic [DRAIN_W-1:0]  drain_q;
  logic                busy_q;
  logic                credit_err_q;
  logic                seg_done_q;
  logic                stall_q;

  logic                lead_ok;
  logic                row_ready;
  logic                credit_ok;
  logic                issue;
  logic                head_last;
  logic                head_done;
  logic                target_first;
  logic                target_second;
  logic                target_full;
  logic                target_wait_next;
  logic [SLOT_W-1:0]   target_slot_next;
  logic                target_release_next;
  logic                reload;
  logic                credit_saturate;
  logic [CREDIT_W-1:0] credit_next;
  logic [GAP_W-1:0]    gap_next;
  logic [GAP_W-1:0]    lead_next;
  segment_t [ENTRIES-1:0] updated;
  segment_t [ENTRIES-1:0] shifted;
  segment_t [ENTRIES-1:0] entry_next;
  segment_t            incoming;
  logic [ENTRIES-1:0]  before_valid;

  // ISSUE DECISION
  // Only the newest reloaded segment can still be inside its reload lead.
  assign lead_ok = lead_done_q | entry_q[1].reloaded;
  assign row_ready = entry_q[0].reloaded & lead_ok & row_available;
  assign credit_ok = credit_nonzero_q | credit_in_q;
  assign issue = row_ready & credit_ok;
  assign head_last = (entry_q[0].rows == '0);
  assign head_done = issue & head_last;

  // RELOAD DECISION
  assign target_first = entry_q[0].valid & ~entry_q[0].reloaded;
  assign target_second = entry_q[0].reloaded & entry_q[1].valid & ~entry_q[1].reloaded;
  assign target_full = |(slot_full & target_select_q);
  assign reload = target_wait_q & gap_done_q & target_full;

  // DESCRIPTOR INTAKE
  assign desc_pop = desc_valid & ~entry_q[ENTRIES-1].valid;

  always_comb begin
    incoming = '0;
    incoming.valid = 1'b1;
    incoming.rows = desc_data[D_ROWS_LSB +: ROWS_W];
    incoming.slot = desc_data[D_SLOT_LSB +: SLOT_W];
    incoming.scale = desc_data[D_SCALE_LSB +: SCALE_W];
    incoming.release_slot = desc_data[D_RELEASE];
    incoming.batch_end = desc_data[D_BATCH_END];
    incoming.tag = desc_data[D_TAG_LSB +: TAG_W];
  end

  // WINDOW UPDATE
  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      updated[index] = entry_q[index];
    end
    if (issue & ~head_last) begin
      updated[0].rows = entry_q[0].rows - ROWS_W'(1);
    end
    if (reload & target_first) begin
      updated[0].reloaded = 1'b1;
      updated[0].parity = parity_q;
    end
    if (reload & target_second) begin
      updated[1].reloaded = 1'b1;
      updated[1].parity = parity_q;
    end

    for (int index = 0; index < ENTRIES; index++) begin
      shifted[index] = updated[index];
    end
    if (head_done) begin
      for (int index = 0; index < ENTRIES - 1; index++) begin
        shifted[index] = updated[index + 1];
      end
      shifted[ENTRIES-1] = '0;
    end

    for (int index = 0; index < ENTRIES; index++) begin
      entry_next[index] = shifted[index];
    end
    // the new descriptor goes to the first free entry
    before_valid[0] = 1'b1;
    for (int index = 1; index < ENTRIES; index++) begin
      before_valid[index] = shifted[index - 1].valid;
    end
    for (int index = 0; index < ENTRIES; index++) begin
      if (desc_pop & ~shifted[index].valid & before_valid[index]) begin
        entry_next[index] = incoming;
      end
    end
  end

  // NEXT RELOAD TARGET
  always_comb begin
    if (entry_next[0].reloaded) begin
      target_wait_next = entry_next[1].valid & ~entry_next[1].reloaded;
      target_slot_next = entry_next[1].slot;
      target_release_next = entry_next[1].release_slot;
    end else begin
      target_wait_next = entry_next[0].valid;
      target_slot_next = entry_next[0].slot;
      target_release_next = entry_next[0].release_slot;
    end
  end

  // RELOAD SPACING AND LEAD
  always_comb begin
    gap_next = gap_q;
    lead_next = lead_q;
    if (reload) begin
      gap_next = GAP_START;
      lead_next = LEAD_WAIT;
    end else begin
      if (!gap_done_q) begin
        gap_next = gap_q - GAP_W'(1);
      end
      if (!lead_done_q) begin
        lead_next = lead_q - GAP_W'(1);
      end
    end
  end

  // CREDIT COUNTER
  assign credit_saturate = credit_in_q & ~issue & (credit_q == CREDIT_FULL);

  always_comb begin
    credit_next = credit_q;
    if (credit_in_q & ~issue & ~credit_saturate) begin
      credit_next = credit_q + CREDIT_W'(1);
    end else if (issue & ~credit_in_q) begin
      credit_next = credit_q - CREDIT_W'(1);
    end
  end

  // SCHEDULER REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int index = 0; index < ENTRIES; index++) begin
        entry_q[index] <= '0;
      end
      parity_q <= 1'b0;
      gap_q <= '0;
      gap_done_q <= 1'b1;
      lead_q <= '0;
      lead_done_q <= 1'b1;
      credit_q <= '0;
      credit_nonzero_q <= 1'b0;
      target_wait_q <= 1'b0;
      target_slot_q <= '0;
      target_select_q <= '0;
      target_release_q <= 1'b0;
    end else begin
      for (int index = 0; index < ENTRIES; index++) begin
        entry_q[index] <= entry_next[index];
      end
      parity_q <= parity_q ^ reload;
      gap_q <= gap_next;
      gap_done_q <= (gap_next == '0);
      lead_q <= lead_next;
      lead_done_q <= (lead_next == '0);
      credit_q <= credit_next;
      credit_nonzero_q <= (credit_next != '0);
      target_wait_q <= target_wait_next;
      target_slot_q <= target_slot_next;
      for (int slot = 0; slot < SLOTS; slot++) begin
        target_select_q[slot] <= (target_slot_next == SLOT_W'(slot));
      end
      target_release_q <= target_release_next;
    end
  end

  // A credit is counted in the cycle after it is sampled, and the issue
  // decision adds the sampled bit, which gives the 27-cycle credit loop.
  always_ff @(posedge clk) begin
    credit_in_q <= res_credit;
  end

  // ROW SIDEBAND REGISTERS
  // kept, or synthesis merges the valid with the operand buffer's read valid
  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      iss_valid_q <= 1'b0;
      iss_scale_q <= '0;
      iss_tag_q <= '0;
      iss_eos_q <= 1'b0;
      iss_last_q <= 1'b0;
    end else begin
      iss_valid_q <= issue;
      if (issue) begin
        iss_scale_q <= entry_q[0].scale;
        iss_tag_q <= entry_q[0].tag;
        iss_eos_q <= head_last;
        iss_last_q <= head_last & entry_q[0].batch_end;
      end
    end
  end

  // STATUS REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_q <= '0;
      busy_q <= 1'b0;
      credit_err_q <= 1'b0;
      seg_done_q <= 1'b0;
      stall_q <= 1'b0;
    end else begin
      if (issue) begin
        drain_q <= DRAIN_START;
      end else if (drain_q != '0) begin
        drain_q <= drain_q - DRAIN_W'(1);
      end
      busy_q <= entry_q[0].valid | desc_pending | (drain_q != '0);
      credit_err_q <= credit_saturate;
      seg_done_q <= head_done;
      stall_q <= row_ready & ~credit_ok;
    end
  end

  // OUTPUTS
  assign row_pop = issue;
  assign row_pop_bsel = entry_q[0].parity;
  assign reload_start = reload;
  assign reload_slot = target_slot_q;
  assign reload_release = target_release_q;
  assign reload_bsel = parity_q;
  assign iss_valid = iss_valid_q;
  assign iss_scale = iss_scale_q;
  assign iss_tag = iss_tag_q;
  assign iss_eos = iss_eos_q;
  assign iss_last = iss_last_q;
  assign sched_busy = busy_q;
  assign credit_count = credit_q;
  assign credit_err_set = credit_err_q;
  assign row_issued = iss_valid_q;
  assign seg_done = seg_done_q;
  assign credit_stall = stall_q;

endmodule
