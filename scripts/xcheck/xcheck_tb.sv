// ============================================================================
// xcheck_tb.sv             Four-state reset check of dirchk_top
// ============================================================================

`timescale 1ps / 1fs

module xcheck_tb;

  localparam int LINKS  = 8;
  localparam int CHAINS = 79;

  // ---------------------------------------------------------------- plan, ps
  // All resets are asserted together for their common minimum length.
  localparam realtime RESET_LENGTH = 11000.0;
  localparam realtime REQUEST_TIME = 600000.0;
  localparam realtime READ_TIME    = 700000.0;
  localparam realtime END_TIME     = 1200000.0;

  bit    with_reset;
  string prefix;

  // ---------------------------------------------------------------- ports
  logic                  core_clk   = 1'b0;
  logic                  fab_clk    = 1'b0;
  logic                  scan_clk   = 1'b0;
  logic [LINKS-1:0]      lnk_clk    = '0;
  logic [LINKS-1:0]      lnk_rst_n;
  logic                  core_rst_n;
  logic                  fab_rst_n;
  logic [LINKS-1:0]      m2s_valid  = '0;
  logic [127:0]          m2s_rec    [LINKS];
  logic [LINKS-1:0]      s2m_valid  = '0;
  logic [127:0]          s2m_rec    [LINKS];

  logic                  vrd_valid;
  logic [2:0]            vrd_link;
  logic [2:0]            vrd_kind;
  logic [39:0]           vrd_ts;
  logic [12:0]           vrd_index;
  logic [1:0]            vrd_class;
  logic [2:0]            vrd_other;
  logic [5:0]            vrd_flags;

  logic                  ahb_hsel      = 1'b0;
  logic [31:0]           ahb_haddr     = '0;
  logic [1:0]            ahb_htrans    = 2'b00;
  logic                  ahb_hwrite    = 1'b0;
  logic [2:0]            ahb_hsize     = 3'd2;
  logic                  ahb_hready    = 1'b1;
  logic [31:0]           ahb_hwdata    = '0;
  logic [31:0]           ahb_hrdata;
  logic                  ahb_hreadyout;
  logic                  ahb_hresp;

  logic                  test_mode  = 1'b0;
  logic                  scan_en    = 1'b0;
  logic [CHAINS-1:0]     scan_in    = '0;
  logic [CHAINS-1:0]     scan_out;

  dirchk_top dut (
    .lnk_clk0 (lnk_clk[0]), .lnk_clk1 (lnk_clk[1]), .lnk_clk2 (lnk_clk[2]), .lnk_clk3 (lnk_clk[3]),
    .lnk_clk4 (lnk_clk[4]), .lnk_clk5 (lnk_clk[5]), .lnk_clk6 (lnk_clk[6]), .lnk_clk7 (lnk_clk[7]),
    .lnk_rst_n0 (lnk_rst_n[0]), .lnk_rst_n1 (lnk_rst_n[1]), .lnk_rst_n2 (lnk_rst_n[2]),
    .lnk_rst_n3 (lnk_rst_n[3]), .lnk_rst_n4 (lnk_rst_n[4]), .lnk_rst_n5 (lnk_rst_n[5]),
    .lnk_rst_n6 (lnk_rst_n[6]), .lnk_rst_n7 (lnk_rst_n[7]),
    .lnk0_m2s_valid (m2s_valid[0]), .lnk0_m2s_rec (m2s_rec[0]), .lnk0_s2m_valid (s2m_valid[0]), .lnk0_s2m_rec (s2m_rec[0]),
    .lnk1_m2s_valid (m2s_valid[1]), .lnk1_m2s_rec (m2s_rec[1]), .lnk1_s2m_valid (s2m_valid[1]), .lnk1_s2m_rec (s2m_rec[1]),
    .lnk2_m2s_valid (m2s_valid[2]), .lnk2_m2s_rec (m2s_rec[2]), .lnk2_s2m_valid (s2m_valid[2]), .lnk2_s2m_rec (s2m_rec[2]),
    .lnk3_m2s_valid (m2s_valid[3]), .lnk3_m2s_rec (m2s_rec[3]), .lnk3_s2m_valid (s2m_valid[3]), .lnk3_s2m_rec (s2m_rec[3]),
    .lnk4_m2s_valid (m2s_valid[4]), .lnk4_m2s_rec (m2s_rec[4]), .lnk4_s2m_valid (s2m_valid[4]), .lnk4_s2m_rec (s2m_rec[4]),
    .lnk5_m2s_valid (m2s_valid[5]), .lnk5_m2s_rec (m2s_rec[5]), .lnk5_s2m_valid (s2m_valid[5]), .lnk5_s2m_rec (s2m_rec[5]),
    .lnk6_m2s_valid (m2s_valid[6]), .lnk6_m2s_rec (m2s_rec[6]), .lnk6_s2m_valid (s2m_valid[6]), .lnk6_s2m_rec (s2m_rec[6]),
    .lnk7_m2s_valid (m2s_valid[7]), .lnk7_m2s_rec (m2s_rec[7]), .lnk7_s2m_valid (s2m_valid[7]), .lnk7_s2m_rec (s2m_rec[7]),
    .vrd_valid, .vrd_link, .vrd_kind, .vrd_ts, .vrd_index, .vrd_class, .vrd_other, .vrd_flags,
    .core_clk, .core_rst_n, .fab_clk, .fab_rst_n,
    .ahb_hsel, .ahb_haddr, .ahb_htrans, .ahb_hwrite, .ahb_hsize,
    .ahb_hburst (3'd0), .ahb_hprot (4'd0), .ahb_hmastlock (1'b0),
    .ahb_hready, .ahb_hwdata, .ahb_hrdata, .ahb_hreadyout, .ahb_hresp,
    .scan_clk, .test_mode, .scan_en, .scan_in, .scan_out
  );

  // ---------------------------------------------------------------- clocks
  // fab_clk rises with every second rising edge of core_clk. The link clocks
  // sit at both ends of the +-300 ppm range with their own phases.
  always #500.0 core_clk = ~core_clk;
  always #5000.0 scan_clk = ~scan_clk;

  initial begin
    #500.0;
    forever begin
      fab_clk = ~fab_clk;
      #1000.0;
    end
  end

  for (genvar k = 0; k < LINKS; k++) begin : g_link
    localparam realtime HALF  = (k % 2) ? 500.15 : 499.85;
    localparam realtime PHASE = 37.0 * k + 11.0;

    initial begin
      #(PHASE);
      forever #(HALF) lnk_clk[k] = ~lnk_clk[k];
    end

    // Idle records on M2S carry the link's time, and one exclusive request
    // per link gives every partition an event to deliver.
    logic [39:0] timestamp = '0;

    initial begin
      m2s_rec[k] = '0;
      s2m_rec[k] = '0;
    end

    always @(posedge lnk_clk[k]) begin
      timestamp    <= timestamp + 40'd1;
      m2s_valid[k] <= 1'b1;
      m2s_rec[k]   <= {46'd0, 28'd0, 2'd3, 2'd3, 3'd0, 4'd0, 3'd0, timestamp};
      if ($realtime >= REQUEST_TIME && $realtime < REQUEST_TIME + 1000.0)
        m2s_rec[k] <= {46'(16 * k + 5), 12'd0, 16'(k), 2'd0, 2'd3, 3'd3, 4'd1, 3'd1, timestamp};
    end
  end

  // ---------------------------------------------------------------- resets
  initial begin
    with_reset = !$test$plusargs("noreset");
    if (!$value$plusargs("prefix=%s", prefix))
      prefix = "xprop";
    lnk_rst_n  = with_reset ? '0 : '1;
    core_rst_n = !with_reset;
    fab_rst_n  = !with_reset;
    if (with_reset) begin
      #(RESET_LENGTH);
      lnk_rst_n  = '1;
      core_rst_n = 1'b1;
      fab_rst_n  = 1'b1;
    end
  end

  // A reset ends at the second rising edge of its clock after its pin rises.
  // The run without resets starts watching at the same edges.
  bit core_ready = 1'b0;
  bit fab_ready  = 1'b0;
  bit all_ready  = 1'b0;

  initial begin
    #(RESET_LENGTH);
    fork
      begin
        repeat (2) @(posedge core_clk);
        core_ready = 1'b1;
      end
      begin
        repeat (2) @(posedge fab_clk);
        fab_ready = 1'b1;
      end
    join
    all_ready = 1'b1;
  end

  // ---------------------------------------------------------------- watch
  // vrd_valid, HREADYOUT and HRESP are watched from the end of their own
  // reset. The other verdict fields are data, which are not reset, so they
  // are watched from the first verdict on, and HRDATA from the end of the
  // first read.
  localparam int PORTS    = 6;
  localparam int FIELDS_W = 3 + 3 + 40 + 13 + 2 + 3 + 6;

  bit             read_seen    = 1'b0;
  bit             verdict_seen = 1'b0;
  int             unknown_samples;
  int             unknown_by_port [PORTS];
  int             verdicts;
  bit [LINKS-1:0] verdict_links;

  initial begin
    unknown_samples = 0;
    foreach (unknown_by_port[port])
      unknown_by_port[port] = 0;
    verdicts        = 0;
    verdict_links   = '0;
  end

  // Icarus can misjudge $isunknown of a wide concatenation, so the verdict
  // fields are copied into one vector first.
  always @(negedge core_clk) begin
    bit [PORTS-1:0]      unknown;
    logic [FIELDS_W-1:0] fields;

    fields = {vrd_link, vrd_kind, vrd_ts, vrd_index, vrd_class, vrd_other, vrd_flags};
    if (vrd_valid === 1'b1)
      verdict_seen = 1'b1;
    unknown    = '0;
    unknown[0] = core_ready && $isunknown(vrd_valid);
    unknown[1] = verdict_seen && $isunknown(fields);
    unknown[2] = fab_ready && $isunknown(ahb_hreadyout);
    unknown[3] = fab_ready && $isunknown(ahb_hresp);
    unknown[4] = read_seen && $isunknown(ahb_hrdata);
    unknown[5] = all_ready && $isunknown(scan_out);
    for (int port = 0; port < PORTS; port++)
      unknown_by_port[port] += unknown[port];
    if (unknown != '0)
      unknown_samples++;

    if (vrd_valid === 1'b1) begin
      verdicts++;
      if (!$isunknown(fields))
        verdict_links[vrd_link] = 1'b1;
    end
  end

  // ---------------------------------------------------------------- AHB reads
  // STATUS carries every lnk_live, and a link's counter read is refused
  // while its lnk_live is low, so these reads show both through the pins.
  localparam int READS = 1 + LINKS;

  int unknown_reads;
  int error_reads;
  int reads;

  task automatic ahb_read(input logic [31:0] address);
    int waits;
    @(posedge fab_clk);
    #100.0;
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'd2;
    @(posedge fab_clk);
    #100.0;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    waits = 0;
    do begin
      @(posedge fab_clk);
      waits++;
    end while (ahb_hreadyout !== 1'b1 && waits < 600);
    reads++;
    read_seen = 1'b1;
    if ($isunknown({ahb_hrdata, ahb_hresp}) || ahb_hreadyout !== 1'b1)
      unknown_reads++;
    else if (ahb_hresp)
      error_reads++;
    $display("note: read %03h -> %h resp %b after %0d cycles", address[11:0], ahb_hrdata, ahb_hresp, waits);
  endtask

  initial begin
    unknown_reads = 0;
    error_reads   = 0;
    reads         = 0;
    #(READ_TIME);
    ahb_read(32'h00C);
    for (int k = 0; k < LINKS; k++)
      ahb_read(32'h100 + 32'h20 * k);
  end

  // ---------------------------------------------------------------- summary
  function automatic string verdict(input bit pass);
    return pass ? "PASS" : "FAIL";
  endfunction

  initial begin
    #(END_TIME);
    $display("note: %s unknown samples by port: vrd_valid %0d, other vrd_* %0d, ahb_hreadyout %0d, ahb_hresp %0d, ahb_hrdata %0d, scan_out %0d",
             prefix, unknown_by_port[0], unknown_by_port[1], unknown_by_port[2], unknown_by_port[3],
             unknown_by_port[4], unknown_by_port[5]);
    $display("note: %s %0d verdicts, links with a verdict %b", prefix, verdicts, verdict_links);
    if (with_reset) begin
      $display("CHECK %s_unknown_samples %0d <=0 %s", prefix, unknown_samples, verdict(unknown_samples == 0));
      unknown_reads += READS - reads;
      $display("CHECK %s_unknown_reads %0d <=0 %s", prefix, unknown_reads, verdict(unknown_reads == 0));
      $display("CHECK %s_refused_reads %0d <=0 %s", prefix, error_reads, verdict(unknown_reads == 0 && error_reads == 0));
      $display("CHECK %s_links_with_verdict %0d >=8 %s", prefix, $countones(verdict_links), verdict(verdict_links == '1));
    end else begin
      $display("CHECK %s_noreset_unknown_samples %0d >=1 %s", prefix, unknown_samples, verdict(unknown_samples > 0));
    end
    $finish;
  end

endmodule
