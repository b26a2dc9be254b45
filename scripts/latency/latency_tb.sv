// ============================================================================
// latency_tb.sv            Latency measurement bench of dirchk_top
// ============================================================================

`timescale 1ns/1ps

module latency_tb;

  import dirchk_pkg::*;
  import dirchk_bench_pkg::*;

  localparam real    CORE_PERIOD  = 1.0;
  localparam real    FAB_PERIOD   = 2.0;
  localparam longint TRAFFIC_END  = 24000;
  localparam longint RUN_END      = 25500;
  localparam longint QUIET_START  = 9000;
  localparam longint QUIET_CYCLES = 500;
  localparam longint BEHIND       = 4000;
  localparam longint BEHIND_END   = QUIET_START + QUIET_CYCLES + 60;
  localparam longint WINDOW_WRITE = 16000;
  localparam int     RATE         = 64;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic                  core_clk   = 1'b0;
  logic                  fab_clk    = 1'b0;
  logic                  scan_clk   = 1'b0;
  logic [LINKS-1:0]      lnk_clk    = '0;
  logic [LINKS-1:0]      lnk_rst_n  = '0;
  logic                  core_rst_n = 1'b0;
  logic                  fab_rst_n  = 1'b0;
  logic                  m2s_valid  [LINKS];
  record_t               m2s_rec    [LINKS];
  logic                  s2m_valid  [LINKS];
  record_t               s2m_rec    [LINKS];

  logic                  vrd_valid;
  logic [2:0]            vrd_link;
  logic [2:0]            vrd_kind;
  logic [TS_W-1:0]       vrd_ts;
  logic [INDEX_W-1:0]    vrd_index;
  logic [1:0]            vrd_class;
  logic [2:0]            vrd_other;
  logic [FLAGS_W-1:0]    vrd_flags;

  logic                  ahb_hsel   = 1'b0;
  logic [31:0]           ahb_haddr  = '0;
  logic [1:0]            ahb_htrans = 2'b00;
  logic                  ahb_hwrite = 1'b0;
  logic [31:0]           ahb_hwdata = '0;
  logic [31:0]           ahb_hrdata;
  logic                  ahb_hreadyout;
  logic                  ahb_hresp;

  logic [TOP_CHAINS-1:0] scan_in = '0;
  logic [TOP_CHAINS-1:0] scan_out;

  initial begin
    for (int k = 0; k < LINKS; k++) begin
      m2s_valid[k] = 1'b0;
      m2s_rec[k]   = '0;
      s2m_valid[k] = 1'b0;
      s2m_rec[k]   = '0;
    end
  end

  dirchk_top dut (
    .lnk_clk0       (lnk_clk[0]),
    .lnk_clk1       (lnk_clk[1]),
    .lnk_clk2       (lnk_clk[2]),
    .lnk_clk3       (lnk_clk[3]),
    .lnk_clk4       (lnk_clk[4]),
    .lnk_clk5       (lnk_clk[5]),
    .lnk_clk6       (lnk_clk[6]),
    .lnk_clk7       (lnk_clk[7]),
    .lnk_rst_n0     (lnk_rst_n[0]),
    .lnk_rst_n1     (lnk_rst_n[1]),
    .lnk_rst_n2     (lnk_rst_n[2]),
    .lnk_rst_n3     (lnk_rst_n[3]),
    .lnk_rst_n4     (lnk_rst_n[4]),
    .lnk_rst_n5     (lnk_rst_n[5]),
    .lnk_rst_n6     (lnk_rst_n[6]),
    .lnk_rst_n7     (lnk_rst_n[7]),
    .lnk0_m2s_valid (m2s_valid[0]),
    .lnk0_m2s_rec   (m2s_rec[0]),
    .lnk0_s2m_valid (s2m_valid[0]),
    .lnk0_s2m_rec   (s2m_rec[0]),
    .lnk1_m2s_valid (m2s_valid[1]),
    .lnk1_m2s_rec   (m2s_rec[1]),
    .lnk1_s2m_valid (s2m_valid[1]),
    .lnk1_s2m_rec   (s2m_rec[1]),
    .lnk2_m2s_valid (m2s_valid[2]),
    .lnk2_m2s_rec   (m2s_rec[2]),
    .lnk2_s2m_valid (s2m_valid[2]),
    .lnk2_s2m_rec   (s2m_rec[2]),
    .lnk3_m2s_valid (m2s_valid[3]),
    .lnk3_m2s_rec   (m2s_rec[3]),
    .lnk3_s2m_valid (s2m_valid[3]),
    .lnk3_s2m_rec   (s2m_rec[3]),
    .lnk4_m2s_valid (m2s_valid[4]),
    .lnk4_m2s_rec   (m2s_rec[4]),
    .lnk4_s2m_valid (s2m_valid[4]),
    .lnk4_s2m_rec   (s2m_rec[4]),
    .lnk5_m2s_valid (m2s_valid[5]),
    .lnk5_m2s_rec   (m2s_rec[5]),
    .lnk5_s2m_valid (s2m_valid[5]),
    .lnk5_s2m_rec   (s2m_rec[5]),
    .lnk6_m2s_valid (m2s_valid[6]),
    .lnk6_m2s_rec   (m2s_rec[6]),
    .lnk6_s2m_valid (s2m_valid[6]),
    .lnk6_s2m_rec   (s2m_rec[6]),
    .lnk7_m2s_valid (m2s_valid[7]),
    .lnk7_m2s_rec   (m2s_rec[7]),
    .lnk7_s2m_valid (s2m_valid[7]),
    .lnk7_s2m_rec   (s2m_rec[7]),
    .vrd_valid      (vrd_valid),
    .vrd_link       (vrd_link),
    .vrd_kind       (vrd_kind),
    .vrd_ts         (vrd_ts),
    .vrd_index      (vrd_index),
    .vrd_class      (vrd_class),
    .vrd_other      (vrd_other),
    .vrd_flags      (vrd_flags),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .fab_clk        (fab_clk),
    .fab_rst_n      (fab_rst_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (3'd2),
    .ahb_hburst     (3'd0),
    .ahb_hprot      (4'b0011),
    .ahb_hmastlock  (1'b0),
    .ahb_hready     (ahb_hreadyout),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .scan_clk       (scan_clk),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  // Link periods spread over 0.7% either way and phases spread over a
  // cycle, so that every link crosses against core_clk at every offset.
  real    link_period [LINKS];
  longint core_cycle = 0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(FAB_PERIOD / 2.0) fab_clk = ~fab_clk;

  for (genvar k = 0; k < LINKS; k++) begin : g_link_clock
    initial begin
      link_period[k] = 0.9997 * CORE_PERIOD * (1.0 + 0.002 * (real'(k) - 3.5));
      #(0.13 * real'(k) * CORE_PERIOD);
      forever begin
        #(link_period[k] / 2.0);
        lnk_clk[k] = ~lnk_clk[k];
      end
    end
  end

  // The RTL's own latency assertions are switched off, so that a miss is
  // measured and printed here instead of stopping the run.
  initial begin
    $assertoff;
    #(20.0 * CORE_PERIOD);
    lnk_rst_n  = '1;
    core_rst_n = 1'b1;
    fab_rst_n  = 1'b1;
  end

  always @(posedge core_clk)
    core_cycle++;

  // ==========================================================================
  // Link traffic
  // ==========================================================================

  // Timestamps count 100 ps steps of the capture edge's time, so every
  // record of a stream has its own. S2M adds one step, so a cycle with both
  // streams holds two timestamps. Link 7 falls silent and then runs BEHIND
  // steps late for a while, so that its events are LATE.
  localparam longint TS_BASE = 64'h0000_0012_0000_0000;

  logic [TAG_W-1:0]   open_tag   [LINKS][$];
  bit                 open_excl  [LINKS][$];
  logic [BITAG_W-1:0] open_bitag [LINKS][$];
  int                 next_tag   [LINKS];
  int                 next_bitag [LINKS];

  function automatic logic [LINE_W-1:0] random_line();
    logic [LINE_W-1:0] line;
    line = LINE_W'($urandom_range(8191));
    if ($urandom_range(7) == 0)
      line[20:13] = 8'($urandom_range(255, 1));
    return line;
  endfunction

  function automatic record_t pick_m2s(int k, ref bit valid);
    record_t rec;
    valid = 1'b1;
    rec   = idle_record();
    case ($urandom_range(RATE - 1))
      0, 1: if (open_tag[k].size() < 16) begin
        open_tag[k].push_back(TAG_W'(next_tag[k]));
        open_excl[k].push_back($urandom_range(1) == 1);
        rec = req_record(OP_MEM_RD, open_excl[k][$] ? SNP_INV : SNP_DATA, open_tag[k][$],
                         random_line());
        next_tag[k]++;
      end
      2: rec = req_record(OP_MEM_CLN_EVCT, SNP_NOOP, '0, random_line());
      3: rec = rwd_record(OP_MEM_WR, META_FIELD_STATE, META_INVALID, random_line());
      4: if (open_bitag[k].size() > 0)
        rec = birsp_record($urandom_range(1) == 1 ? OP_BIRSP_I : OP_BIRSP_S,
                           open_bitag[k].pop_front());
      default: ;
    endcase
    return rec;
  endfunction

  function automatic record_t pick_s2m(int k, ref bit valid);
    record_t rec;
    valid = 1'b0;
    rec   = idle_record();
    case ($urandom_range(RATE - 1))
      0, 1: if (open_tag[k].size() > 0) begin
        valid = 1'b1;
        rec   = ndr_record(open_excl[k].pop_front() ? OP_CMP_E : OP_CMP_S, open_tag[k].pop_front());
      end
      2: if (open_bitag[k].size() < 8) begin
        valid = 1'b1;
        open_bitag[k].push_back(BITAG_W'(next_bitag[k]));
        rec = bisnp_record(4'd2, open_bitag[k][$], random_line());
        next_bitag[k]++;
      end
      default: ;
    endcase
    return rec;
  endfunction

  // Records change 0.3 periods after an edge and are captured at the next.
  for (genvar k = 0; k < LINKS; k++) begin : g_link_driver
    initial begin
      realtime         capture;
      longint          late_steps;
      logic [TS_W-1:0] ts;
      bit              m2s_v;
      bit              s2m_v;
      record_t         m2s;
      record_t         s2m;
      next_tag[k]   = 0;
      next_bitag[k] = 0;
      forever begin
        @(posedge lnk_clk[k]);
        #(0.3 * link_period[k]);
        capture    = $realtime + 0.7 * link_period[k];
        late_steps = k == 7 && core_cycle >= QUIET_START + QUIET_CYCLES && core_cycle < BEHIND_END
                     ? BEHIND : 0;
        ts         = 40'(TS_BASE + longint'(capture * 10.0) - late_steps);
        m2s_v      = 1'b1;
        m2s        = idle_record();
        s2m_v      = 1'b0;
        s2m        = idle_record();
        if (core_cycle > 600 && core_cycle < TRAFFIC_END) begin
          m2s = pick_m2s(k, m2s_v);
          s2m = pick_s2m(k, s2m_v);
        end
        if (k == 7 && core_cycle >= QUIET_START && core_cycle < QUIET_START + QUIET_CYCLES) begin
          m2s_v = 1'b0;
          s2m_v = 1'b0;
        end
        m2s.ts       = ts;
        s2m.ts       = ts + 40'd1;
        m2s_valid[k] = m2s_v;
        m2s_rec[k]   = m2s;
        s2m_valid[k] = s2m_v;
        s2m_rec[k]   = s2m;
      end
    end
  end

  // ==========================================================================
  // Window write
  // ==========================================================================

  // WINDOW_LO is written with its own value in mid-traffic, so that the
  // root holds for the drain and the sweep while events are in flight.
  // Inputs change 0.25 periods after a fab_clk edge and outputs are read
  // 0.85 periods after it.
  initial begin
    bit ready;
    wait (core_cycle == WINDOW_WRITE);
    @(posedge fab_clk);
    #(0.25 * FAB_PERIOD);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr  = 32'h000;
    do begin
      #(0.6 * FAB_PERIOD);
      ready = ahb_hreadyout;
      @(posedge fab_clk);
    end while (!ready);

    #(0.25 * FAB_PERIOD);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = '0;
    do begin
      #(0.6 * FAB_PERIOD);
      ready = ahb_hreadyout;
      if (ready && ahb_hresp)
        $display("LATENCY window write got ERROR");
      @(posedge fab_clk);
    end while (!ready);
  end

  // ==========================================================================
  // Choice to verdict
  // ==========================================================================

  typedef struct {
    longint             cycle;
    logic [2:0]         link;
    evt_kind_t          kind;
    logic [TS_W-1:0]    ts;
    logic [INDEX_W-1:0] index;
  } choice_t;

  choice_t choices [$];
  longint  bank_choice [4][$];
  longint  latency_count [int];
  longint  verdicts   = 0;
  longint  checked    = 0;
  longint  late       = 0;
  longint  outside    = 0;
  longint  mismatched = 0;
  longint  sweeps     = 0;
  bit      started    = 1'b0;
  bit      sweeping   = 1'b0;

  function automatic void count_latency(longint latency);
    if (latency_count.exists(int'(latency)))
      latency_count[int'(latency)]++;
    else
      latency_count[int'(latency)] = 1;
  endfunction

  // Values are taken at the falling edge, half a cycle before the rising
  // edge that acts on them. A bank's result is ORed into the east registers
  // one cycle after B2, so it reaches the pins two cycles after its B2 cycle.
  longint  cycle        = 0;
  int      reset_cycles = 0;

  always @(negedge core_clk) begin
    choice_t choice;
    cycle++;
    if (!core_rst_n) begin
      reset_cycles++;
      started = reset_cycles >= 4;
      choices.delete();
      for (int bank = 0; bank < 4; bank++)
        bank_choice[bank].delete();
    end else if (started) begin
      if (dut.u_engine.sweep_busy && !sweeping)
        sweeps++;
      sweeping = dut.u_engine.sweep_busy;

      if (vrd_valid) begin
        verdicts++;
        if (choices.size() == 0) begin
          mismatched++;
          $display("LATENCY verdict link %0d ts %h without a choice", vrd_link, vrd_ts);
        end else begin
          choice = choices.pop_front();
          if (choice.link != vrd_link || choice.kind != vrd_kind || choice.ts != vrd_ts
              || choice.index != vrd_index) begin
            mismatched++;
            $display("LATENCY verdict link %0d ts %h does not match choice link %0d ts %h",
                     vrd_link, vrd_ts, choice.link, choice.ts);
          end
          count_latency(cycle - choice.cycle);
          late    += vrd_flags[FLAG_LATE];
          outside += vrd_flags[FLAG_OUTSIDE];
        end
      end

      for (int bank = 0; bank < 4; bank++)
        if (bank_b2(bank)) begin
          checked++;
          if (bank_choice[bank].size() == 0) begin
            mismatched++;
            $display("LATENCY bank %0d checked an event that was not chosen for it", bank);
          end else begin
            count_latency(cycle + 2 - bank_choice[bank].pop_front());
          end
        end

      if (dut.u_engine.root_valid && dut.u_engine.root_pop) begin
        choice.cycle = cycle;
        choice.link  = dut.u_engine.root_link;
        choice.kind  = dut.u_engine.root_event.kind;
        choice.ts    = dut.u_engine.root_event.ts;
        choice.index = dut.u_engine.root_event.line[INDEX_W-1:0];
        choices.push_back(choice);
        if (dut.u_engine.u_dispatch.in_window && !dut.u_engine.u_dispatch.late)
          bank_choice[dut.u_engine.root_event.line[1:0]].push_back(cycle);
      end
    end
  end

  function automatic bit bank_b2(int bank);
    case (bank)
      0:       return dut.u_engine.g_bank[0].u_bank.b2_valid;
      1:       return dut.u_engine.g_bank[1].u_bank.b2_valid;
      2:       return dut.u_engine.g_bank[2].u_bank.b2_valid;
      default: return dut.u_engine.g_bank[3].u_bank.b2_valid;
    endcase
  endfunction

  // ==========================================================================
  // End of run
  // ==========================================================================

  initial begin
    longint pending;
    int     shortest;
    int     longest;
    wait (core_cycle == RUN_END);
    pending = choices.size();
    for (int bank = 0; bank < 4; bank++)
      pending += bank_choice[bank].size();
    shortest = 0;
    longest  = 0;
    foreach (latency_count[latency]) begin
      $display("FIGURE verdict_latency_seen %0d %0d", latency, latency_count[latency]);
      if (shortest == 0 || latency < shortest)
        shortest = latency;
      if (latency > longest)
        longest = latency;
    end
    $display("FIGURE verdict_latency %0d %0d %0d %0d %0d %0d %0d %0d %0d", shortest, longest,
             latency_count.num(), verdicts, checked, late, outside, mismatched + pending, sweeps);
    $finish;
  end

endmodule
