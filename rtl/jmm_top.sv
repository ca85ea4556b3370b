// Top level of the jagged-dense batched matrix-multiply engine.
module jmm_top
  import jmm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         op_tvalid,
  output logic         op_tready,
  input  logic [255:0] op_tdata,
  input  logic         wt_tvalid,
  output logic         wt_tready,
  input  logic [255:0] wt_tdata,
  input  logic [5:0]   wt_tdest,
  input  logic         desc_tvalid,
  output logic         desc_tready,
  input  logic [31:0]  desc_tdata,
  output logic         res_valid,
  output logic [255:0] res_data,
  output logic [13:0]  res_tag,
  output logic         res_eos,
  output logic         res_last,
  input  logic         res_credit,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int BEAT_ROW_W = $clog2(BEATS_PER_BLOCK);

  // CLOCKS AND RESETS
  logic                              core_rst_n;
  logic                              core_in_reset_q;
  logic                              bridge_clk;
  logic [TILES-1:0]                  tile_rst_n_q;

  // STREAM BUFFERS
  logic                              op_valid;
  logic                              op_ready;
  logic [ROW_W-1:0]                  op_data;
  logic                              wt_valid;
  logic                              wt_ready;
  logic [SLOT_W+ROW_W-1:0]           wt_data;
  logic                              desc_valid;
  logic                              desc_ready;
  logic [31:0]                       desc_data;

  // CONTROL
  logic                              row_available;
  logic                              row_pop;
  logic                              row_pop_bsel;
  logic                              reload_start;
  logic [SLOT_W-1:0]                 reload_slot;
  logic                              reload_release;
  logic                              reload_bsel;
  logic [SLOTS-1:0]                  slot_full;
  logic                              head_valid;
  logic [DESC_W-1:0]                 head_desc;
  logic                              head_pop;
  logic                              desc_pending;

  // DATAPATH
  logic [ROW_W-1:0]                  row_data;
  logic                              row_valid;
  logic                              row_bsel;
  logic [ROW_W-1:0]                  wt_beat_data;
  logic                              wt_beat_valid;
  logic [BEAT_ROW_W-1:0]             wt_beat_row;
  logic                              wt_beat_bsel;
  logic                              iss_valid;
  logic [SCALE_W-1:0]                iss_scale;
  logic [TAG_W-1:0]                  iss_tag;
  logic                              iss_eos;
  logic                              iss_last;
  logic [TILES-1:0][ACT_W-1:0]       tile_act_data;
  logic [TILES-1:0]                  tile_act_valid;
  logic [TILES-1:0]                  tile_act_bsel;
  logic [TILES-1:0][WT_W-1:0]        tile_wt_data;
  logic [TILES-1:0]                  tile_wt_valid;
  logic [TILES-1:0][BEAT_ROW_W-1:0]  tile_wt_row;
  logic [TILES-1:0]                  tile_wt_bsel;
  logic [TILES-1:0][TILE_PSUM_W-1:0] tile_psum;
  logic                              result_valid;
  logic [N_COLS-1:0][31:0]           result_data;
  logic [TAG_W-1:0]                  result_tag;
  logic                              result_eos;
  logic                              result_last;

  // STATUS
  logic                              sched_busy;
  logic [CREDIT_W-1:0]               credit_count;
  logic                              credit_err_set;
  logic                              desc_err_set;
  logic                              row_issued;
  logic                              seg_done;
  logic                              credit_stall;

  // REGISTER ACCESS
  logic                              req;
  logic                              req_write;
  logic [11:0]                       req_addr;
  logic [31:0]                       req_wdata;
  logic                              ack;
  logic [31:0]                       ack_rdata;
  logic                              ack_err;

  // SCAN
  logic [TILES-1:0][3:0]             tile_scan_in;
  logic [TILES-1:0][3:0]             tile_scan_out;
  logic [TILES-1:0]                  tile_scan_lockup;

  // RESET SYNCHRONIZER AND APB CLOCK
  jmm_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_sync(core_rst_n)
  );

  // The bridge synchronizes this flop into its own clock domain
  always_ff @(posedge clk) begin
    core_in_reset_q <= ~core_rst_n;
  end

  jmm_clock_mux u_bridge_clock_mux (
    .clk_func (pclk),
    .clk_test (clk),
    .test_mode(test_mode),
    .clk_out  (bridge_clk)
  );

  // Each tile gets its own reset register, placed beside its pins
  // kept, or synthesis merges the copies into one
  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile_reset
    (* keep *) always_ff @(posedge clk) begin
      tile_rst_n_q[tile] <= core_rst_n;
    end
  end

  // STREAM INPUTS
  jmm_stream_skid #(
    .WIDTH(ROW_W)
  ) u_op_skid (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .s_tvalid(op_tvalid),
    .s_tready(op_tready),
    .s_tdata (op_tdata),
    .m_tvalid(op_valid),
    .m_tready(op_ready),
    .m_tdata (op_data)
  );

  jmm_stream_skid #(
    .WIDTH(SLOT_W + ROW_W)
  ) u_wt_skid (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .s_tvalid(wt_tvalid),
    .s_tready(wt_tready),
    .s_tdata ({wt_tdest, wt_tdata}),
    .m_tvalid(wt_valid),
    .m_tready(wt_ready),
    .m_tdata (wt_data)
  );

  jmm_stream_skid #(
    .WIDTH(32)
  ) u_desc_skid (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .s_tvalid(desc_tvalid),
    .s_tready(desc_tready),
    .s_tdata (desc_tdata),
    .m_tvalid(desc_valid),
    .m_tready(desc_ready),
    .m_tdata (desc_data)
  );

  // BUFFERS AND SCHEDULER
  jmm_operand_buffer u_operand_buffer (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .in_valid     (op_valid),
    .in_ready     (op_ready),
    .in_data      (op_data),
    .row_available(row_available),
    .pop          (row_pop),
    .pop_bsel     (row_pop_bsel),
    .row_data     (row_data),
    .row_valid    (row_valid),
    .row_bsel     (row_bsel)
  );

  jmm_weight_stage u_weight_stage (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .in_valid      (wt_valid),
    .in_ready      (wt_ready),
    .in_data       (wt_data[ROW_W-1:0]),
    .in_dest       (wt_data[ROW_W +: SLOT_W]),
    .reload_start  (reload_start),
    .reload_slot   (reload_slot),
    .reload_release(reload_release),
    .reload_bsel   (reload_bsel),
    .slot_full     (slot_full),
    .wt_beat_data  (wt_beat_data),
    .wt_beat_valid (wt_beat_valid),
    .wt_beat_row   (wt_beat_row),
    .wt_beat_bsel  (wt_beat_bsel)
  );

  jmm_desc_queue u_desc_queue (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .in_valid    (desc_valid),
    .in_ready    (desc_ready),
    .in_data     (desc_data),
    .out_valid   (head_valid),
    .out_desc    (head_desc),
    .out_pop     (head_pop),
    .pending     (desc_pending),
    .desc_err_set(desc_err_set)
  );

  jmm_scheduler u_scheduler (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .desc_valid    (head_valid),
    .desc_data     (head_desc),
    .desc_pop      (head_pop),
    .desc_pending  (desc_pending),
    .row_available (row_available),
    .row_pop       (row_pop),
    .row_pop_bsel  (row_pop_bsel),
    .slot_full     (slot_full),
    .reload_start  (reload_start),
    .reload_slot   (reload_slot),
    .reload_release(reload_release),
    .reload_bsel   (reload_bsel),
    .res_credit    (res_credit),
    .iss_valid     (iss_valid),
    .iss_scale     (iss_scale),
    .iss_tag       (iss_tag),
    .iss_eos       (iss_eos),
    .iss_last      (iss_last),
    .sched_busy    (sched_busy),
    .credit_count  (credit_count),
    .credit_err_set(credit_err_set),
    .row_issued    (row_issued),
    .seg_done      (seg_done),
    .credit_stall  (credit_stall)
  );

  // OPERAND AND WEIGHT DISTRIBUTION
  jmm_operand_bcast u_operand_bcast (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .row_data      (row_data),
    .row_valid     (row_valid),
    .row_bsel      (row_bsel),
    .tile_act_data (tile_act_data),
    .tile_act_valid(tile_act_valid),
    .tile_act_bsel (tile_act_bsel)
  );

  jmm_weight_dist u_weight_dist (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .wt_beat_data (wt_beat_data),
    .wt_beat_valid(wt_beat_valid),
    .wt_beat_row  (wt_beat_row),
    .wt_beat_bsel (wt_beat_bsel),
    .tile_wt_data (tile_wt_data),
    .tile_wt_valid(tile_wt_valid),
    .tile_wt_row  (tile_wt_row),
    .tile_wt_bsel (tile_wt_bsel)
  );

  // TILES
  // Tile t = 4g + q works on K-slice q and column group g. Scan chain c
  // runs through the four chains of tile 2c and then those of tile 2c+1.
  // A lockup latch sits ahead of each tile's first chain, because each tile
  // has a clock tree of its own that is not balanced against the others for shift.
  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    if (tile % 2 == 0) begin : g_chain_head
      jmm_lockup u_scan_lockup (
        .clk(clk),
        .d  (scan_in[tile / 2]),
        .q  (tile_scan_lockup[tile])
      );
    end else begin : g_chain_tail
      jmm_lockup u_scan_lockup (
        .clk(clk),
        .d  (tile_scan_out[tile - 1][3]),
        .q  (tile_scan_lockup[tile])
      );
      assign scan_out[tile / 2] = tile_scan_out[tile][3];
    end
    assign tile_scan_in[tile] = {tile_scan_out[tile][2:0], tile_scan_lockup[tile]};

    jmm_tile u_tile (
      .clk      (clk),
      .rst_n    (tile_rst_n_q[tile]),
      .act_data (tile_act_data[tile]),
      .act_valid(tile_act_valid[tile]),
      .act_bsel (tile_act_bsel[tile]),
      .wt_data  (tile_wt_data[tile]),
      .wt_valid (tile_wt_valid[tile]),
      .wt_row   (tile_wt_row[tile]),
      .wt_bsel  (tile_wt_bsel[tile]),
      .psum_data(tile_psum[tile]),
      .scan_en  (scan_en),
      .test_mode(test_mode),
      .scan_in  (tile_scan_in[tile]),
      .scan_out (tile_scan_out[tile])
    );
  end

  // REDUCTION AND RESULT PORT
  jmm_reduce u_reduce (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .tile_psum   (tile_psum),
    .iss_valid   (iss_valid),
    .iss_scale   (iss_scale),
    .iss_tag     (iss_tag),
    .iss_eos     (iss_eos),
    .iss_last    (iss_last),
    .result_valid(result_valid),
    .result_data (result_data),
    .result_tag  (result_tag),
    .result_eos  (result_eos),
    .result_last (result_last)
  );

  jmm_result_out u_result_out (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .result_valid(result_valid),
    .result_data (result_data),
    .result_tag  (result_tag),
    .result_eos  (result_eos),
    .result_last (result_last),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_tag     (res_tag),
    .res_eos     (res_eos),
    .res_last    (res_last)
  );

  // REGISTER FILE AND APB
  jmm_regs u_regs (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .req           (req),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .ack           (ack),
    .ack_rdata     (ack_rdata),
    .ack_err       (ack_err),
    .sched_busy    (sched_busy),
    .credit_count  (credit_count),
    .credit_err_set(credit_err_set),
    .desc_err_set  (desc_err_set),
    .row_issued    (row_issued),
    .seg_done      (seg_done),
    .credit_stall  (credit_stall),
    .slot_full     (slot_full)
  );

  jmm_apb_bridge u_apb_bridge (
    .clk          (bridge_clk),
    .presetn      (presetn),
    .test_mode    (test_mode),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .req          (req),
    .req_write    (req_write),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .ack          (ack),
    .ack_rdata    (ack_rdata),
    .ack_err      (ack_err),
    .core_in_reset(core_in_reset_q)
  );

endmodule
