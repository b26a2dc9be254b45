// ============================================================================
// dirchk_port_events.sv    Event forming, ordering and newest timestamp
// ============================================================================

module dirchk_port_events
  import dirchk_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                test_enable,

  // L2 M2S record
  input  logic                m2s_valid_l2,
  input  logic [TS_W-1:0]     m2s_ts_l2,
  input  logic [GROUP_W-1:0]  m2s_group_l2,
  input  logic [3:0]          m2s_lines_l2,
  input  logic                m2s_req_e_l2,
  input  logic                m2s_evict_l2,
  input  logic                m2s_birsp_l2,
  input  logic                m2s_birsp_i_l2,
  input  logic                m2s_birsp_e_l2,

  // L2 S2M record
  input  logic                s2m_valid_l2,
  input  logic [TS_W-1:0]     s2m_ts_l2,
  input  logic [GROUP_W-1:0]  s2m_group_l2,
  input  logic [3:0]          s2m_lines_l2,
  input  logic                s2m_grant_l2,
  input  logic                s2m_grant_e_l2,
  input  logic                s2m_bisnp_l2,

  // L3 table results
  input  logic                tracker_found_l3,
  input  logic [LINE_W-1:0]   tracker_line_l3,
  input  logic                bi_found_l3,
  input  logic [GROUP_W-1:0]  bi_group_l3,
  input  logic [3:0]          bi_lines_l3,

  // L4 entry registers
  output logic                entry_events,
  output logic                entry_two,
  output logic [SLOT_W-1:0]   entry_first,
  output logic [SLOT_W-1:0]   entry_second,

  // newest timestamp and order breaks
  output logic [TS_W-1:0]     newest_ts,
  output logic                newest_valid,
  output logic                order_m2s,
  output logic                order_s2m
);

  // --------------------------------------------------------------------------
  // L3 registers
  // --------------------------------------------------------------------------

  logic                m2s_valid_l3;
  logic [TS_W-1:0]     m2s_ts_l3;
  logic [GROUP_W-1:0]  m2s_group_l3;
  logic [3:0]          m2s_lines_l3;
  logic                m2s_req_e_l3;
  logic                m2s_evict_l3;
  logic                m2s_birsp_l3;
  logic                m2s_birsp_i_l3;
  logic                m2s_birsp_e_l3;
  logic                m2s_older_l3;

  logic                s2m_valid_l3;
  logic [TS_W-1:0]     s2m_ts_l3;
  logic [GROUP_W-1:0]  s2m_group_l3;
  logic [3:0]          s2m_lines_l3;
  logic                s2m_grant_l3;
  logic                s2m_grant_e_l3;
  logic                s2m_bisnp_l3;
  logic                s2m_older_l3;

  always_ff @(posedge clk) begin
    if (rst) begin
      m2s_valid_l3 <= 1'b0;
      m2s_req_e_l3 <= 1'b0;
      m2s_evict_l3 <= 1'b0;
      m2s_birsp_l3 <= 1'b0;
      s2m_valid_l3 <= 1'b0;
      s2m_grant_l3 <= 1'b0;
      s2m_bisnp_l3 <= 1'b0;
    end else begin
      m2s_valid_l3 <= m2s_valid_l2;
      m2s_req_e_l3 <= m2s_req_e_l2;
      m2s_evict_l3 <= m2s_evict_l2;
      m2s_birsp_l3 <= m2s_birsp_l2;
      s2m_valid_l3 <= s2m_valid_l2;
      s2m_grant_l3 <= s2m_grant_l2;
      s2m_bisnp_l3 <= s2m_bisnp_l2;
    end
  end

  // The two directions are compared one stage early to keep the 40-bit
  // subtraction out of the slot multiplexers. The M2S timestamp loads with
  // every record, Idle included, since it moves the newest timestamp. The
  // M2S line loads only with an event record, and the S2M fields only with a
  // valid record. Each older flag matters only when both directions are
  // valid, and then both load.
  logic m2s_l3_clk;
  logic s2m_l3_clk;

  always_ff @(posedge clk) begin
    m2s_ts_l3    <= m2s_ts_l2;
    m2s_older_l3 <= ts_older(m2s_ts_l2, s2m_ts_l2);
  end

  dirchk_clk_gate u_m2s_l3_gate (
    .clk         (clk),
    .enable      (m2s_req_e_l2 || m2s_evict_l2 || m2s_birsp_l2),
    .test_enable (test_enable),
    .gated_clk   (m2s_l3_clk)
  );

  dirchk_clk_gate u_s2m_l3_gate (
    .clk         (clk),
    .enable      (s2m_valid_l2),
    .test_enable (test_enable),
    .gated_clk   (s2m_l3_clk)
  );

  always_ff @(posedge m2s_l3_clk) begin
    m2s_group_l3   <= m2s_group_l2;
    m2s_lines_l3   <= m2s_lines_l2;
    m2s_birsp_i_l3 <= m2s_birsp_i_l2;
    m2s_birsp_e_l3 <= m2s_birsp_e_l2;
  end

  always_ff @(posedge s2m_l3_clk) begin
    s2m_ts_l3      <= s2m_ts_l2;
    s2m_group_l3   <= s2m_group_l2;
    s2m_lines_l3   <= s2m_lines_l2;
    s2m_grant_e_l3 <= s2m_grant_e_l2;
    s2m_older_l3   <= ts_older(s2m_ts_l2, m2s_ts_l2);
  end

  // --------------------------------------------------------------------------
  // L4 events
  // --------------------------------------------------------------------------

  logic                m2s_event;
  logic                s2m_event;
  evt_kind_t           m2s_kind;
  evt_kind_t           s2m_kind;
  logic [GROUP_W-1:0]  m2s_group;
  logic [GROUP_W-1:0]  s2m_group;
  logic [3:0]          m2s_lines;
  logic [3:0]          s2m_lines;
  logic [SLOT_W-1:0]   m2s_slot;
  logic [SLOT_W-1:0]   s2m_slot;
  logic                swap;

  assign m2s_event = m2s_req_e_l3 || m2s_evict_l3 || (m2s_birsp_l3 && bi_found_l3);
  assign s2m_event = s2m_bisnp_l3 || (s2m_grant_l3 && tracker_found_l3);

  always_comb begin
    if (m2s_birsp_l3 && m2s_birsp_i_l3) begin
      m2s_kind = EVT_BIRSP_I;
    end else if (m2s_birsp_l3 && m2s_birsp_e_l3) begin
      m2s_kind = EVT_BIRSP_E;
    end else if (m2s_birsp_l3) begin
      m2s_kind = EVT_BIRSP_S;
    end else if (m2s_evict_l3) begin
      m2s_kind = EVT_EVICT;
    end else begin
      m2s_kind = EVT_REQ_E;
    end
    m2s_group = m2s_birsp_l3 ? bi_group_l3 : m2s_group_l3;
    m2s_lines = m2s_birsp_l3 ? bi_lines_l3 : m2s_lines_l3;

    if (s2m_bisnp_l3) begin
      s2m_kind = EVT_BISNP;
    end else if (s2m_grant_e_l3) begin
      s2m_kind = EVT_GRANT_E;
    end else begin
      s2m_kind = EVT_GRANT_S;
    end
    s2m_group = s2m_bisnp_l3 ? s2m_group_l3 : tracker_line_l3[LINE_W-1:2];
    s2m_lines = s2m_bisnp_l3 ? s2m_lines_l3 : 4'b0001 << tracker_line_l3[1:0];
  end

  assign m2s_slot = {m2s_kind, m2s_ts_l3, m2s_group, m2s_lines};
  assign s2m_slot = {s2m_kind, s2m_ts_l3, s2m_group, s2m_lines};

  // older event first, M2S first on a tie
  assign swap = s2m_event && (!m2s_event || s2m_older_l3);

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_events <= 1'b0;
      entry_two    <= 1'b0;
    end else begin
      entry_events <= m2s_event || s2m_event;
      entry_two    <= m2s_event && s2m_event;
    end
  end

  logic entry_clk;

  dirchk_clk_gate u_entry_gate (
    .clk         (clk),
    .enable      (m2s_event || s2m_event),
    .test_enable (test_enable),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_first  <= swap ? s2m_slot : m2s_slot;
    entry_second <= swap ? m2s_slot : s2m_slot;
  end

  // --------------------------------------------------------------------------
  // Newest timestamp and order breaks
  // --------------------------------------------------------------------------

  logic m2s_newer;
  logic s2m_newer;
  logic take_m2s;
  logic take_s2m;

  assign m2s_newer = !newest_valid || ts_older(newest_ts, m2s_ts_l3);
  assign s2m_newer = !newest_valid || ts_older(newest_ts, s2m_ts_l3);
  assign take_m2s  = m2s_valid_l3 && m2s_newer && (!s2m_valid_l3 || !m2s_older_l3);
  assign take_s2m  = s2m_valid_l3 && s2m_newer && (!m2s_valid_l3 || m2s_older_l3);

  always_ff @(posedge clk) begin
    if (rst) begin
      newest_valid <= 1'b0;
    end else begin
      newest_valid <= newest_valid || m2s_valid_l3 || s2m_valid_l3;
    end
  end

  always_ff @(posedge clk) begin
    if (take_m2s) begin
      newest_ts <= m2s_ts_l3;
    end else if (take_s2m) begin
      newest_ts <= s2m_ts_l3;
    end
  end

  // records older than the newest timestamp of an earlier cycle
  assign order_m2s = m2s_valid_l3 && newest_valid && ts_older(m2s_ts_l3, newest_ts);
  assign order_s2m = s2m_valid_l3 && newest_valid && ts_older(s2m_ts_l3, newest_ts);

endmodule
