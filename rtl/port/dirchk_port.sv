// ============================================================================
// dirchk_port.sv           Port partition of one host link
// ============================================================================

module dirchk_port
  import dirchk_pkg::*;
(
  // link side, west
  input  logic                     lnk_clk,
  input  logic                     lnk_rst_n,
  input  logic                     m2s_valid,
  input  logic [127:0]             m2s_rec,
  input  logic                     s2m_valid,
  input  logic [127:0]             s2m_rec,

  // core side, east
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  output logic                     evt_valid,
  output logic [EVT_W-1:0]         evt_data,
  input  logic                     evt_pop,
  output logic                     lnk_live,
  input  logic [3:0]               cnt_sel,
  output logic [CNT_W-1:0]         cnt_data,

  // scan, south
  input  logic                     scan_clk,
  input  logic                     test_mode,
  input  logic                     scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [PORT_CHAINS-1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [PORT_CHAINS-1:0]   scan_out
);

  localparam int ENTRY_W = 1 + 2 * SLOT_W;
  localparam int PTR_W   = 5;

  // chains are stitched by the flow
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic lnk_root_clk;
  logic core_root_clk;
  logic lnk_rst;
  logic core_rst;
  logic core_rst_at_lnk;
  logic lnk_rst_at_core;

  dirchk_clk_mux u_lnk_clk_mux (
    .func_clk  (lnk_clk),
    .test_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (lnk_root_clk)
  );

  dirchk_clk_mux u_core_clk_mux (
    .func_clk  (core_clk),
    .test_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_root_clk)
  );

  dirchk_reset_sync u_lnk_rst_sync (
    .clk         (lnk_root_clk),
    .rst_n_async (lnk_rst_n),
    .rst         (lnk_rst)
  );

  dirchk_reset_sync u_core_rst_sync (
    .clk         (core_root_clk),
    .rst_n_async (core_rst_n),
    .rst         (core_rst)
  );

  dirchk_reset_sync u_core_rst_at_lnk (
    .clk         (lnk_root_clk),
    .rst_n_async (core_rst_n),
    .rst         (core_rst_at_lnk)
  );

  dirchk_reset_sync u_lnk_rst_at_core (
    .clk         (core_root_clk),
    .rst_n_async (lnk_rst_n),
    .rst         (lnk_rst_at_core)
  );

  // --------------------------------------------------------------------------
  // L1 and L2: input registers and decode
  // --------------------------------------------------------------------------

  logic [TAG_W-1:0]    m2s_tag_l1;
  logic [BITAG_W-1:0]  m2s_bitag_l1;
  logic [TAG_W-1:0]    s2m_tag_l1;
  logic [BITAG_W-1:0]  s2m_bitag_l1;

  logic                m2s_valid_l2;
  logic [TS_W-1:0]     m2s_ts_l2;
  logic [LINE_W-1:0]   m2s_line_l2;
  logic [3:0]          m2s_lines_l2;
  logic [TAG_W-1:0]    m2s_tag_l2;
  logic                m2s_alloc_l2;
  logic                m2s_req_e_l2;
  logic                m2s_evict_l2;
  logic                m2s_birsp_l2;
  logic                m2s_birsp_i_l2;
  logic                m2s_birsp_e_l2;

  logic                s2m_valid_l2;
  logic [TS_W-1:0]     s2m_ts_l2;
  logic [GROUP_W-1:0]  s2m_group_l2;
  logic [3:0]          s2m_lines_l2;
  logic                s2m_block_l2;
  logic [BITAG_W-1:0]  s2m_bitag_l2;
  logic                s2m_cmp_l2;
  logic                s2m_grant_l2;
  logic                s2m_grant_e_l2;
  logic                s2m_bisnp_l2;

  dirchk_port_input u_input (
    .clk            (lnk_root_clk),
    .rst            (lnk_rst),
    .test_enable    (scan_en),
    .m2s_valid      (m2s_valid),
    .m2s_rec        (m2s_rec),
    .s2m_valid      (s2m_valid),
    .s2m_rec        (s2m_rec),
    .m2s_tag_l1     (m2s_tag_l1),
    .m2s_bitag_l1   (m2s_bitag_l1),
    .s2m_tag_l1     (s2m_tag_l1),
    .s2m_bitag_l1   (s2m_bitag_l1),
    .m2s_valid_l2   (m2s_valid_l2),
    .m2s_ts_l2      (m2s_ts_l2),
    .m2s_line_l2    (m2s_line_l2),
    .m2s_lines_l2   (m2s_lines_l2),
    .m2s_tag_l2     (m2s_tag_l2),
    .m2s_alloc_l2   (m2s_alloc_l2),
    .m2s_req_e_l2   (m2s_req_e_l2),
    .m2s_evict_l2   (m2s_evict_l2),
    .m2s_birsp_l2   (m2s_birsp_l2),
    .m2s_birsp_i_l2 (m2s_birsp_i_l2),
    .m2s_birsp_e_l2 (m2s_birsp_e_l2),
    .s2m_valid_l2   (s2m_valid_l2),
    .s2m_ts_l2      (s2m_ts_l2),
    .s2m_group_l2   (s2m_group_l2),
    .s2m_lines_l2   (s2m_lines_l2),
    .s2m_block_l2   (s2m_block_l2),
    .s2m_bitag_l2   (s2m_bitag_l2),
    .s2m_cmp_l2     (s2m_cmp_l2),
    .s2m_grant_l2   (s2m_grant_l2),
    .s2m_grant_e_l2 (s2m_grant_e_l2),
    .s2m_bisnp_l2   (s2m_bisnp_l2)
  );

  // --------------------------------------------------------------------------
  // L2 and L3: request tracker and BI table
  // --------------------------------------------------------------------------

  logic                tracker_reuse_l3;
  logic                tracker_full_l3;
  logic                tracker_found_l3;
  logic                tracker_missed_l3;
  logic [LINE_W-1:0]   tracker_line_l3;

  logic                bi_full_l3;
  logic                bi_found_l3;
  logic                bi_missed_l3;
  logic [GROUP_W-1:0]  bi_group_l3;
  logic [3:0]          bi_lines_l3;

  dirchk_port_table #(
    .ENTRIES (TRACKER_ENTRIES),
    .KEY_W   (TAG_W),
    .DATA_W  (LINE_W)
  ) u_tracker (
    .clk             (lnk_root_clk),
    .rst             (lnk_rst),
    .test_enable     (scan_en),
    .alloc_key_l1    (m2s_tag_l1),
    .match_key_l1    (s2m_tag_l1),
    .alloc_l2        (m2s_alloc_l2),
    .alloc_key_l2    (m2s_tag_l2),
    .alloc_data_l2   (m2s_line_l2),
    .match_l2        (s2m_cmp_l2),
    .alloc_held_l3   (tracker_reuse_l3),
    .alloc_full_l3   (tracker_full_l3),
    .match_found_l3  (tracker_found_l3),
    .match_missed_l3 (tracker_missed_l3),
    .match_data_l3   (tracker_line_l3)
  );

  // a BISnp that replaces its BITag's entry is not counted
  dirchk_port_bi_table u_bi_table (
    .clk             (lnk_root_clk),
    .rst             (lnk_rst),
    .test_enable     (scan_en),
    .alloc_key_l1    (s2m_bitag_l1),
    .match_key_l1    (m2s_bitag_l1),
    .alloc_l2        (s2m_bisnp_l2),
    .alloc_key_l2    (s2m_bitag_l2),
    .alloc_group_l2  (s2m_group_l2),
    .alloc_lines_l2  (s2m_lines_l2),
    .alloc_block_l2  (s2m_block_l2),
    .match_l2        (m2s_birsp_l2),
    .match_lines_l2  (m2s_lines_l2),
    .alloc_full_l3   (bi_full_l3),
    .match_found_l3  (bi_found_l3),
    .match_missed_l3 (bi_missed_l3),
    .match_group_l3  (bi_group_l3),
    .match_lines_l3  (bi_lines_l3)
  );

  // --------------------------------------------------------------------------
  // L4: events and order
  // --------------------------------------------------------------------------

  logic               entry_events;
  logic               entry_two;
  logic [SLOT_W-1:0]  entry_first;
  logic [SLOT_W-1:0]  entry_second;
  logic [TS_W-1:0]    newest_ts;
  logic               newest_valid;
  logic               order_m2s;
  logic               order_s2m;

  dirchk_port_events u_events (
    .clk              (lnk_root_clk),
    .rst              (lnk_rst),
    .test_enable      (scan_en),
    .m2s_valid_l2     (m2s_valid_l2),
    .m2s_ts_l2        (m2s_ts_l2),
    .m2s_group_l2     (m2s_line_l2[LINE_W-1:2]),
    .m2s_lines_l2     (m2s_lines_l2),
    .m2s_req_e_l2     (m2s_req_e_l2),
    .m2s_evict_l2     (m2s_evict_l2),
    .m2s_birsp_l2     (m2s_birsp_l2),
    .m2s_birsp_i_l2   (m2s_birsp_i_l2),
    .m2s_birsp_e_l2   (m2s_birsp_e_l2),
    .s2m_valid_l2     (s2m_valid_l2),
    .s2m_ts_l2        (s2m_ts_l2),
    .s2m_group_l2     (s2m_group_l2),
    .s2m_lines_l2     (s2m_lines_l2),
    .s2m_grant_l2     (s2m_grant_l2),
    .s2m_grant_e_l2   (s2m_grant_e_l2),
    .s2m_bisnp_l2     (s2m_bisnp_l2),
    .tracker_found_l3 (tracker_found_l3),
    .tracker_line_l3  (tracker_line_l3),
    .bi_found_l3      (bi_found_l3),
    .bi_group_l3      (bi_group_l3),
    .bi_lines_l3      (bi_lines_l3),
    .entry_events     (entry_events),
    .entry_two        (entry_two),
    .entry_first      (entry_first),
    .entry_second     (entry_second),
    .newest_ts        (newest_ts),
    .newest_valid     (newest_valid),
    .order_m2s        (order_m2s),
    .order_s2m        (order_s2m)
  );

  // --------------------------------------------------------------------------
  // L5 and the crossing: FIFO write end, read end and reset handshake
  // --------------------------------------------------------------------------

  logic                               write_hold;
  logic                               write_clear;
  logic                               read_hold;
  logic                               read_clear;
  logic [PTR_W-1:0]                   wptr_gray;
  logic [PTR_W-1:0]                   rptr_gray;
  logic [FIFO_DEPTH-1:0][ENTRY_W-1:0] rows;
  logic                               drop_first;
  logic                               drop_second;

  dirchk_port_reset u_reset (
    .lnk_clk         (lnk_root_clk),
    .lnk_rst         (lnk_rst),
    .core_rst_at_lnk (core_rst_at_lnk),
    .write_hold      (write_hold),
    .write_clear     (write_clear),
    .core_clk        (core_root_clk),
    .core_rst        (core_rst),
    .lnk_rst_at_core (lnk_rst_at_core),
    .read_hold       (read_hold),
    .read_clear      (read_clear),
    .lnk_live        (lnk_live)
  );

  dirchk_port_write #(
    .ENTRY_W (ENTRY_W),
    .PTR_W   (PTR_W)
  ) u_write (
    .clk          (lnk_root_clk),
    .test_enable  (scan_en),
    .write_hold   (write_hold),
    .write_clear  (write_clear),
    .entry_events (entry_events),
    .entry_two    (entry_two),
    .entry_first  (entry_first),
    .entry_second (entry_second),
    .newest_ts    (newest_ts),
    .newest_valid (newest_valid),
    .rptr_gray    (rptr_gray),
    .wptr_gray    (wptr_gray),
    .rows         (rows),
    .drop_first   (drop_first),
    .drop_second  (drop_second)
  );

  dirchk_port_read #(
    .ENTRY_W (ENTRY_W),
    .PTR_W   (PTR_W)
  ) u_read (
    .clk         (core_root_clk),
    .test_enable (scan_en),
    .read_hold   (read_hold),
    .read_clear  (read_clear),
    .rows        (rows),
    .wptr_gray   (wptr_gray),
    .rptr_gray   (rptr_gray),
    .evt_pop     (evt_pop),
    .evt_valid   (evt_valid),
    .evt_data    (evt_data)
  );

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  logic [COUNTERS-1:0]             counter_step;
  logic [COUNTERS-1:0][CNT_W-1:0]  counter_gray;
  logic                            grant_l3;

  // A plain Cmp without an entry answers a write or an untracked read, so
  // only a grant without an entry counts as unmatched.
  always_ff @(posedge lnk_root_clk) begin
    if (lnk_rst)
      grant_l3 <= 1'b0;
    else
      grant_l3 <= s2m_grant_l2;
  end

  always_comb begin
    counter_step                   = '0;
    counter_step[CNT_DROP_SLOT0]   = drop_first;
    counter_step[CNT_DROP_SLOT1]   = drop_second;
    counter_step[CNT_UNTRACKED]    = tracker_full_l3;
    counter_step[CNT_UNMATCHED]    = tracker_missed_l3 && grant_l3;
    counter_step[CNT_TAG_REUSE]    = tracker_reuse_l3;
    counter_step[CNT_BI_FULL]      = bi_full_l3;
    counter_step[CNT_BI_UNMATCHED] = bi_missed_l3;
    counter_step[CNT_ORDER_M2S]    = order_m2s;
    counter_step[CNT_ORDER_S2M]    = order_s2m;
  end

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    dirchk_port_counter u_counter (
      .clk  (lnk_root_clk),
      .rst  (lnk_rst),
      .step (counter_step[c]),
      .gray (counter_gray[c])
    );
  end

  dirchk_port_readout u_readout (
    .clk          (core_root_clk),
    .counter_gray (counter_gray),
    .cnt_sel      (cnt_sel),
    .cnt_data     (cnt_data)
  );

  // --------------------------------------------------------------------------
  // Latency assertions
  // --------------------------------------------------------------------------

  // A record on the pins in cycle n meets the write decision (write, drop or
  // discard) in cycle n+4, and the row is written at the end of that cycle,
  // five stages after the pins. A BISnp always makes an event, so it checks
  // the latency from both sides. The checks start after the first reset,
  // because the flops hold anything before it.
  logic       lnk_checked;
  logic       core_checked;
  logic       bisnp_pin;
  logic [3:0] bisnp_taken;
  logic [3:0] record_taken;

  initial begin
    lnk_checked  = 1'b0;
    core_checked = 1'b0;
  end

  assign bisnp_pin = s2m_valid
                     && s2m_rec[REC_CLASS_LO +: 3] == CLASS_S2M_BISNP
                     && !s2m_rec[REC_OPCODE_LO + 3]
                     && s2m_rec[REC_OPCODE_LO +: 2] != 2'd3;

  always_ff @(posedge lnk_root_clk) begin
    if (lnk_rst) begin
      lnk_checked  <= 1'b1;
      bisnp_taken  <= '0;
      record_taken <= '0;
    end else begin
      bisnp_taken  <= {bisnp_taken[2:0], bisnp_pin};
      record_taken <= {record_taken[2:0], m2s_valid || s2m_valid};
    end
  end

  always_ff @(posedge lnk_root_clk) begin
    if (lnk_checked && !lnk_rst) begin
      assert (!bisnp_taken[3] || entry_events);
      assert (!entry_events || record_taken[3]);
    end
  end

  // no head event outside the link's live time
  always_ff @(posedge core_root_clk) begin
    if (core_rst) begin
      core_checked <= 1'b1;
    end
    if (core_checked && !core_rst) begin
      assert (!evt_valid || lnk_live);
    end
  end

endmodule
