// ============================================================================
// latency_port_monitor.sv  Pin to FIFO write latency of a partition
// ============================================================================

module latency_port_monitor
  import dirchk_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          m2s_valid,
  input  logic [127:0]  m2s_rec,
  input  logic          s2m_valid,
  input  logic [127:0]  s2m_rec,
  input  logic          write,
  input  logic          entry_events,
  input  logic          entry_two,
  input  logic [SLOT_W-1:0] entry_first,
  input  logic [SLOT_W-1:0] entry_second
);

  localparam int HISTORY = 32;

  longint          cycle     = 0;
  bit              started   = 1'b0;
  longint          events    = 0;
  longint          unmatched = 0;
  int              latency_min = 1 << 30;
  int              latency_max = 0;

  longint          m2s_cycle [$];
  logic [TS_W-1:0] m2s_ts    [$];
  longint          s2m_cycle [$];
  logic [TS_W-1:0] s2m_ts    [$];

  function automatic bit from_s2m(evt_kind_t kind);
    return kind inside {EVT_GRANT_S, EVT_GRANT_E, EVT_BISNP};
  endfunction

  // The bench gives every record of a stream its own timestamp, so the
  // timestamp finds the record that made the event.
  function automatic void measure(logic [SLOT_W-1:0] slot);
    longint pin_cycle;
    int     latency;
    evt_t   entry;
    entry.kind = evt_kind_t'(slot[SLOT_W-1 -: 4]);
    entry.ts   = slot[SLOT_W-5 -: TS_W];
    entry.line = '0;
    pin_cycle = -1;
    if (from_s2m(entry.kind)) begin
      foreach (s2m_ts[i])
        if (s2m_ts[i] == entry.ts)
          pin_cycle = s2m_cycle[i];
    end else begin
      foreach (m2s_ts[i])
        if (m2s_ts[i] == entry.ts)
          pin_cycle = m2s_cycle[i];
    end
    if (pin_cycle < 0) begin
      unmatched++;
      $display("LATENCY %m: event kind %0d ts %h has no record at the pins", entry.kind, entry.ts);
      return;
    end

    // the row holds the event from the cycle after the write edge
    latency = int'(cycle - pin_cycle) + 1;
    events++;
    if (latency < latency_min)
      latency_min = latency;
    if (latency > latency_max)
      latency_max = latency;
  endfunction

  // ---------------------------------------------------------------- sampling
  // Values are taken at the falling edge, half a cycle before the rising
  // edge that captures the pins or writes the row.
  always @(negedge clk) begin
    cycle++;
    if (rst) begin
      started = 1'b1;
      m2s_cycle.delete();
      m2s_ts.delete();
      s2m_cycle.delete();
      s2m_ts.delete();
    end else if (started) begin
      if (write && entry_events) begin
        measure(entry_first);
        if (entry_two)
          measure(entry_second);
      end
      if (m2s_valid) begin
        m2s_cycle.push_back(cycle);
        m2s_ts.push_back(m2s_rec[REC_TS_LO +: TS_W]);
      end
      if (s2m_valid) begin
        s2m_cycle.push_back(cycle);
        s2m_ts.push_back(s2m_rec[REC_TS_LO +: TS_W]);
      end
      while (m2s_cycle.size() > 0 && cycle - m2s_cycle[0] > HISTORY) begin
        void'(m2s_cycle.pop_front());
        void'(m2s_ts.pop_front());
      end
      while (s2m_cycle.size() > 0 && cycle - s2m_cycle[0] > HISTORY) begin
        void'(s2m_cycle.pop_front());
        void'(s2m_ts.pop_front());
      end
    end
  end

  final begin
    $display("FIGURE fifo_latency %m %0d %0d %0d %0d", events == 0 ? 0 : latency_min, latency_max,
             events, unmatched);
  end

endmodule

bind dirchk_port latency_port_monitor u_latency (
  .clk          (lnk_root_clk),
  .rst          (lnk_rst),
  .m2s_valid    (m2s_valid),
  .m2s_rec      (m2s_rec),
  .s2m_valid    (s2m_valid),
  .s2m_rec      (s2m_rec),
  .write        (u_write.write),
  .entry_events (entry_events),
  .entry_two    (entry_two),
  .entry_first  (entry_first),
  .entry_second (entry_second)
);
