// ============================================================================
// dirchk_top.sv            Directory checker top level
// ============================================================================

module dirchk_top
  import dirchk_pkg::*;
(
  // ---------------------------------------------------------------- west, links
  input  logic                   lnk_clk0,
  input  logic                   lnk_clk1,
  input  logic                   lnk_clk2,
  input  logic                   lnk_clk3,
  input  logic                   lnk_clk4,
  input  logic                   lnk_clk5,
  input  logic                   lnk_clk6,
  input  logic                   lnk_clk7,
  input  logic                   lnk_rst_n0,
  input  logic                   lnk_rst_n1,
  input  logic                   lnk_rst_n2,
  input  logic                   lnk_rst_n3,
  input  logic                   lnk_rst_n4,
  input  logic                   lnk_rst_n5,
  input  logic                   lnk_rst_n6,
  input  logic                   lnk_rst_n7,
  input  logic                   lnk0_m2s_valid,
  input  logic [127:0]           lnk0_m2s_rec,
  input  logic                   lnk0_s2m_valid,
  input  logic [127:0]           lnk0_s2m_rec,
  input  logic                   lnk1_m2s_valid,
  input  logic [127:0]           lnk1_m2s_rec,
  input  logic                   lnk1_s2m_valid,
  input  logic [127:0]           lnk1_s2m_rec,
  input  logic                   lnk2_m2s_valid,
  input  logic [127:0]           lnk2_m2s_rec,
  input  logic                   lnk2_s2m_valid,
  input  logic [127:0]           lnk2_s2m_rec,
  input  logic                   lnk3_m2s_valid,
  input  logic [127:0]           lnk3_m2s_rec,
  input  logic                   lnk3_s2m_valid,
  input  logic [127:0]           lnk3_s2m_rec,
  input  logic                   lnk4_m2s_valid,
  input  logic [127:0]           lnk4_m2s_rec,
  input  logic                   lnk4_s2m_valid,
  input  logic [127:0]           lnk4_s2m_rec,
  input  logic                   lnk5_m2s_valid,
  input  logic [127:0]           lnk5_m2s_rec,
  input  logic                   lnk5_s2m_valid,
  input  logic [127:0]           lnk5_s2m_rec,
  input  logic                   lnk6_m2s_valid,
  input  logic [127:0]           lnk6_m2s_rec,
  input  logic                   lnk6_s2m_valid,
  input  logic [127:0]           lnk6_s2m_rec,
  input  logic                   lnk7_m2s_valid,
  input  logic [127:0]           lnk7_m2s_rec,
  input  logic                   lnk7_s2m_valid,
  input  logic [127:0]           lnk7_s2m_rec,

  // ---------------------------------------------------------------- east, verdicts
  output logic                   vrd_valid,
  output logic [2:0]             vrd_link,
  output logic [2:0]             vrd_kind,
  output logic [TS_W-1:0]        vrd_ts,
  output logic [INDEX_W-1:0]     vrd_index,
  output logic [1:0]             vrd_class,
  output logic [2:0]             vrd_other,
  output logic [FLAGS_W-1:0]     vrd_flags,

  // ---------------------------------------------------------------- north, clocks and AHB-Lite
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   fab_clk,
  input  logic                   fab_rst_n,
  input  logic                   ahb_hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]            ahb_haddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]             ahb_hburst,
  input  logic [3:0]             ahb_hprot,
  input  logic                   ahb_hmastlock,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   ahb_hready,
  input  logic [31:0]            ahb_hwdata,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,

  // ---------------------------------------------------------------- south, scan
  input  logic                   scan_clk,
  input  logic                   test_mode,
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_CHAINS-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_CHAINS-1:0]  scan_out
);

  // clocks and resets
  logic                         core_clk_root;
  logic                         fab_clk_root;
  logic                         core_rst;
  logic                         fab_rst;

  // partitions
  logic [LINKS-1:0]             evt_valid;
  logic [LINKS-1:0][EVT_W-1:0]  evt_data;
  logic [LINKS-1:0]             evt_pop;
  logic [LINKS-1:0]             lnk_live;
  logic [LINKS-1:0]             lnk_live_sampled;
  logic [3:0]                   cnt_sel;
  logic [LINKS-1:0][CNT_W-1:0]  cnt_data;

  // register slave
  logic [2:0]                   cnt_link;
  logic [CNT_W-1:0]             cnt_value;
  logic [BASE_W-1:0]            window_base;
  logic                         window_toggle;
  logic                         window_write;
  logic                         clear_toggle;
  logic                         log_clear;
  logic                         sweep_busy;
  logic                         sweep_running;

  // directory and pending-E SRAMs
  logic [7:0]                   dir_ce;
  logic [7:0]                   dir_we;
  logic [7:0][7:0]              dir_addr;
  logic [7:0][127:0]            dir_wdata;
  logic [7:0][127:0]            dir_rdata;
  logic [3:0]                   pend_ce;
  logic [3:0]                   pend_we;
  logic [3:0][6:0]              pend_addr;
  logic [3:0][63:0]             pend_wdata;
  logic [3:0][63:0]             pend_rdata;

  // violation log
  logic                         viol_valid;
  logic [63:0]                  viol_entry;
  logic [CNT_W-1:0]             log_count;
  logic                         log_req;
  logic [7:0]                   log_index;
  logic                         log_hi;
  logic                         log_done;
  logic [31:0]                  log_data;
  logic                         log_ce;
  logic                         log_we;
  logic [7:0]                   log_addr;
  logic [63:0]                  log_wdata;
  logic [63:0]                  log_rdata;

  // ---------------------------------------------------------------- clock roots
  dirchk_clk_mux u_core_clk_mux (
    .func_clk  (core_clk),
    .test_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clk_root)
  );

  dirchk_clk_mux u_fab_clk_mux (
    .func_clk  (fab_clk),
    .test_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (fab_clk_root)
  );

  // ---------------------------------------------------------------- resets
  dirchk_reset_sync u_core_reset_sync (
    .clk         (core_clk_root),
    .rst_n_async (core_rst_n),
    .rst         (core_rst)
  );

  dirchk_reset_sync u_fab_reset_sync (
    .clk         (fab_clk_root),
    .rst_n_async (fab_rst_n),
    .rst         (fab_rst)
  );

  // ---------------------------------------------------------------- port partitions
  dirchk_port u_port0 (
    .lnk_clk    (lnk_clk0),
    .lnk_rst_n  (lnk_rst_n0),
    .m2s_valid  (lnk0_m2s_valid),
    .m2s_rec    (lnk0_m2s_rec),
    .s2m_valid  (lnk0_s2m_valid),
    .s2m_rec    (lnk0_s2m_rec),
    .core_clk   (core_clk_root),
    .core_rst_n (core_rst_n),
    .evt_valid  (evt_valid[0]),
    .evt_data   (evt_data[0]),
    .evt_pop    (evt_pop[0]),
    .lnk_live   (lnk_live[0]),
    .cnt_sel    (cnt_sel),
    .cnt_data   (cnt_data[0]),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[8:0]),
    .scan_out   (scan_out[8:0])
  );

  dirchk_port u_port1 (
    .lnk_clk    (lnk_clk1),
    .lnk_rst_n  (lnk_rst_n1),
    .m2s_valid  (lnk1_m2s_valid),
    .m2s_rec    (lnk1_m2s_rec),
    .s2m_valid  (lnk1_s2m_valid),
    .s2m_rec    (lnk1_s2m_rec),
    .core_clk   (core_clk_root),
    .core_rst_n (core_rst_n),
    .evt_valid  (evt_valid[1]),
    .evt_data   (evt_data[1]),
    .evt_pop    (evt_pop[1]),
    .lnk_live   (lnk_live[1]),
    .cnt_sel    (cnt_sel),
    .cnt_data   (cnt_data[1]),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[17:9]),
    .scan_out   (scan_out[17:9])
  );

  dirchk_port u_port2 (
    .lnk_clk    (lnk_clk2),
    .lnk_rst_n  (lnk_rst_n2),
    .m2s_valid  (lnk2_m2s_valid),
    .m2s_rec    (lnk2_m2s_rec),
    .s2m_valid  (lnk2_s2m_valid),
    .s2m_rec    (lnk2_s2m_rec),
    .core_clk   (core_clk_root),
    .core_rst_n (core_rst_n),
    .evt_valid  (evt_valid[2]),
    .evt_data   (evt_data[2]),
    .evt_pop    (evt_pop[2]),
    .lnk_live   (lnk_live[2]),
    .cnt_sel    (cnt_sel),
    .cnt_data   (cnt_data[2]),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[26:18]),
    .scan_out   (scan_out[26:18])
  );

  dirchk_port u_port3 (
    .lnk_clk    (lnk_clk3),
    .lnk_rst_n  (lnk_rst_n3),
    .m2s_valid  (lnk3_m2s_valid),
    .m2s_rec    (lnk3_m2s_rec),
    .s2m_valid  (lnk3_s2m_valid),
    .s2m_rec    (lnk3_s2m_rec),
    .core_clk   (core_clk_root),
    .core_rst_n (core_rst_n),
    .evt_valid  (evt_valid[3]),
    .evt_data   (evt_data[3]),
    .evt_pop    (evt_pop[3]),
    .lnk_live   (lnk_live[3]),
    .cnt_sel    (cnt_sel),
    .cnt_data   (cnt_data[3]),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[35:27]),
    .scan_out   (scan_out[35:27])
  );

  dirchk_port u_port4 (
    .lnk_clk    (lnk_clk4),
    .lnk_rst_n  (lnk_rst_n4),
    .m2s_valid  (lnk4_m2s_valid),
    .m2s_rec    (lnk4_m2s_rec),
    .s2m_valid  (lnk4_s2m_valid),
    .s2m_rec    (lnk4_s2m_rec),
    .core_clk   (core_clk_root),
    .core_rst_n (core_rst_n),
    .evt_valid  (evt_valid[4]),
    .evt_data   (evt_data[4]),
    .evt_pop    (evt_pop[4]),
    .lnk_live   (lnk_live[4]),
    .cnt_sel    (cnt_sel),
    .cnt_data   (cnt_data[4]),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[44:36]),
    .scan_out   (scan_out[44:36])
  );

  dirchk_port u_port5 (
    .lnk_clk    (lnk_clk5),
    .lnk_rst_n  (lnk_rst_n5),
    .m2s_valid  (lnk5_m2s_valid),
    .m2s_rec    (lnk5_m2s_rec),
    .s2m_valid  (lnk5_s2m_valid),
    .s2m_rec    (lnk5_s2m_rec),
    .core_clk   (core_clk_root),
    .core_rst_n (core_rst_n),
    .evt_valid  (evt_valid[5]),
    .evt_data   (evt_data[5]),
    .evt_pop    (evt_pop[5]),
    .lnk_live   (lnk_live[5]),
    .cnt_sel    (cnt_sel),
    .cnt_data   (cnt_data[5]),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[53:45]),
    .scan_out   (scan_out[53:45])
  );

  dirchk_port u_port6 (
    .lnk_clk    (lnk_clk6),
    .lnk_rst_n  (lnk_rst_n6),
    .m2s_valid  (lnk6_m2s_valid),
    .m2s_rec    (lnk6_m2s_rec),
    .s2m_valid  (lnk6_s2m_valid),
    .s2m_rec    (lnk6_s2m_rec),
    .core_clk   (core_clk_root),
    .core_rst_n (core_rst_n),
    .evt_valid  (evt_valid[6]),
    .evt_data   (evt_data[6]),
    .evt_pop    (evt_pop[6]),
    .lnk_live   (lnk_live[6]),
    .cnt_sel    (cnt_sel),
    .cnt_data   (cnt_data[6]),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[62:54]),
    .scan_out   (scan_out[62:54])
  );

  dirchk_port u_port7 (
    .lnk_clk    (lnk_clk7),
    .lnk_rst_n  (lnk_rst_n7),
    .m2s_valid  (lnk7_m2s_valid),
    .m2s_rec    (lnk7_m2s_rec),
    .s2m_valid  (lnk7_s2m_valid),
    .s2m_rec    (lnk7_s2m_rec),
    .core_clk   (core_clk_root),
    .core_rst_n (core_rst_n),
    .evt_valid  (evt_valid[7]),
    .evt_data   (evt_data[7]),
    .evt_pop    (evt_pop[7]),
    .lnk_live   (lnk_live[7]),
    .cnt_sel    (cnt_sel),
    .cnt_data   (cnt_data[7]),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[71:63]),
    .scan_out   (scan_out[71:63])
  );

  // The flow stitches the top's own chains.
  assign scan_out[TOP_CHAINS-1:LINKS*PORT_CHAINS] = '0;

  // ---------------------------------------------------------------- merge and banks
  dirchk_engine u_engine (
    .clk          (core_clk_root),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .evt_valid    (evt_valid),
    .evt_data     (evt_data),
    .evt_pop      (evt_pop),
    .lnk_live     (lnk_live),
    .window_base  (window_base),
    .window_write (window_write),
    .sweep_busy   (sweep_busy),
    .dir_ce       (dir_ce),
    .dir_we       (dir_we),
    .dir_addr     (dir_addr),
    .dir_wdata    (dir_wdata),
    .dir_rdata    (dir_rdata),
    .pend_ce      (pend_ce),
    .pend_we      (pend_we),
    .pend_addr    (pend_addr),
    .pend_wdata   (pend_wdata),
    .pend_rdata   (pend_rdata),
    .vrd_valid    (vrd_valid),
    .vrd_link     (vrd_link),
    .vrd_kind     (vrd_kind),
    .vrd_ts       (vrd_ts),
    .vrd_index    (vrd_index),
    .vrd_class    (vrd_class),
    .vrd_other    (vrd_other),
    .vrd_flags    (vrd_flags),
    .viol_valid   (viol_valid),
    .viol_entry   (viol_entry)
  );

  // ---------------------------------------------------------------- directory and pending-E SRAMs
  dirchk_sram_dir u_dir_b0_s0 (
    .clk         (core_clk_root),
    .test_enable (scan_en),
    .ce          (dir_ce[0]),
    .we          (dir_we[0]),
    .addr        (dir_addr[0]),
    .wdata       (dir_wdata[0]),
    .rdata       (dir_rdata[0])
  );

  dirchk_sram_dir u_dir_b0_s1 (
    .clk         (core_clk_root),
    .test_enable (scan_en),
    .ce          (dir_ce[1]),
    .we          (dir_we[1]),
    .addr        (dir_addr[1]),
    .wdata       (dir_wdata[1]),
    .rdata       (dir_rdata[1])
  );

  dirchk_sram_dir u_dir_b1_s0 (
    .clk         (core_clk_root),
    .test_enable (scan_en),
    .ce          (dir_ce[2]),
    .we          (dir_we[2]),
    .addr        (dir_addr[2]),
    .wdata       (dir_wdata[2]),
    .rdata       (dir_rdata[2])
  );

  dirchk_sram_dir u_dir_b1_s1 (
    .clk         (core_clk_root),
    .test_enable (scan_en),
    .ce          (dir_ce[3]),
    .we          (dir_we[3]),
    .addr        (dir_addr[3]),
    .wdata       (dir_wdata[3]),
    .rdata       (dir_rdata[3])
  );

  dirchk_sram_dir u_dir_b2_s0 (
    .clk         (core_clk_root),
    .test_enable (scan_en),
    .ce          (dir_ce[4]),
    .we          (dir_we[4]),
    .addr        (dir_addr[4]),
    .wdata       (dir_wdata[4]),
    .rdata       (dir_rdata[4])
  );

  dirchk_sram_dir u_dir_b2_s1 (
    .clk         (core_clk_root),
    .test_enable (scan_en),
    .ce          (dir_ce[5]),
    .we          (dir_we[5]),
    .addr        (dir_addr[5]),
    .wdata       (dir_wdata[5]),
    .rdata       (dir_rdata[5])
  );

  dirchk_sram_dir u_dir_b3_s0 (
    .clk         (core_clk_root),
    .test_enable (scan_en),
    .ce          (dir_ce[6]),
    .we          (dir_we[6]),
    .addr        (dir_addr[6]),
    .wdata       (dir_wdata[6]),
    .rdata       (dir_rdata[6])
  );

  dirchk_sram_dir u_dir_b3_s1 (
    .clk         (core_clk_root),
    .test_enable (scan_en),
    .ce          (dir_ce[7]),
    .we          (dir_we[7]),
    .addr        (dir_addr[7]),
    .wdata       (dir_wdata[7]),
    .rdata       (dir_rdata[7])
  );

  dirchk_sram_pend u_pend_b0 (
    .clk         (core_clk_root),
    .test_enable (scan_en),
    .ce          (pend_ce[0]),
    .we          (pend_we[0]),
    .addr        (pend_addr[0]),
    .wdata       (pend_wdata[0]),
    .rdata       (pend_rdata[0])
  );

  dirchk_sram_pend u_pend_b1 (
    .clk         (core_clk_root),
    .test_enable (scan_en),
    .ce          (pend_ce[1]),
    .we          (pend_we[1]),
    .addr        (pend_addr[1]),
    .wdata       (pend_wdata[1]),
    .rdata       (pend_rdata[1])
  );

  dirchk_sram_pend u_pend_b2 (
    .clk         (core_clk_root),
    .test_enable (scan_en),
    .ce          (pend_ce[2]),
    .we          (pend_we[2]),
    .addr        (pend_addr[2]),
    .wdata       (pend_wdata[2]),
    .rdata       (pend_rdata[2])
  );

  dirchk_sram_pend u_pend_b3 (
    .clk         (core_clk_root),
    .test_enable (scan_en),
    .ce          (pend_ce[3]),
    .we          (pend_we[3]),
    .addr        (pend_addr[3]),
    .wdata       (pend_wdata[3]),
    .rdata       (pend_rdata[3])
  );

  // ---------------------------------------------------------------- violation log
  dirchk_log u_log_control (
    .clk        (core_clk_root),
    .rst        (core_rst),
    .clear      (log_clear),
    .viol_valid (viol_valid),
    .viol_entry (viol_entry),
    .log_count  (log_count),
    .read_req   (log_req),
    .read_index (log_index),
    .read_hi    (log_hi),
    .read_done  (log_done),
    .read_data  (log_data),
    .sram_ce    (log_ce),
    .sram_we    (log_we),
    .sram_addr  (log_addr),
    .sram_wdata (log_wdata),
    .sram_rdata (log_rdata)
  );

  dirchk_sram_log u_log (
    .clk         (core_clk_root),
    .test_enable (scan_en),
    .ce          (log_ce),
    .we          (log_we),
    .addr        (log_addr),
    .wdata       (log_wdata),
    .rdata       (log_rdata)
  );

  // ---------------------------------------------------------------- register slave
  dirchk_ahb u_ahb (
    .clk           (fab_clk_root),
    .rst           (fab_rst),
    .hsel          (ahb_hsel),
    .haddr         (ahb_haddr[11:0]),
    .htrans        (ahb_htrans),
    .hwrite        (ahb_hwrite),
    .hsize         (ahb_hsize),
    .hready        (ahb_hready),
    .hwdata        (ahb_hwdata),
    .hrdata        (ahb_hrdata),
    .hreadyout     (ahb_hreadyout),
    .hresp         (ahb_hresp),
    .window_base   (window_base),
    .window_toggle (window_toggle),
    .clear_toggle  (clear_toggle),
    .core_rst      (core_rst),
    .sweep_running (sweep_running),
    .lnk_live      (lnk_live_sampled),
    .log_count     (log_count),
    .cnt_sel       (cnt_sel),
    .cnt_link      (cnt_link),
    .cnt_value     (cnt_value),
    .log_req       (log_req),
    .log_index     (log_index),
    .log_hi        (log_hi),
    .log_done      (log_done),
    .log_data      (log_data)
  );

  dirchk_ahb_core u_ahb_core (
    .clk              (core_clk_root),
    .fab_rst          (fab_rst),
    .window_toggle    (window_toggle),
    .clear_toggle     (clear_toggle),
    .cnt_link         (cnt_link),
    .sweep_running    (sweep_running),
    .lnk_live_sampled (lnk_live_sampled),
    .cnt_value        (cnt_value),
    .window_write     (window_write),
    .sweep_busy       (sweep_busy),
    .log_clear        (log_clear),
    .lnk_live         (lnk_live),
    .cnt_data         (cnt_data)
  );

endmodule
