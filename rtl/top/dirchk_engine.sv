// ============================================================================
// dirchk_engine.sv         Merge, directory banks and verdicts on core_clk
// ============================================================================

module dirchk_engine
  import dirchk_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  input  logic [LINKS-1:0]              evt_valid,
  input  logic [LINKS-1:0][EVT_W-1:0]   evt_data,
  output logic [LINKS-1:0]              evt_pop,
  input  logic [LINKS-1:0]              lnk_live,

  input  logic [BASE_W-1:0]             window_base,
  input  logic                          window_write,
  output logic                          sweep_busy,

  output logic [7:0]                    dir_ce,
  output logic [7:0]                    dir_we,
  output logic [7:0][7:0]               dir_addr,
  output logic [7:0][127:0]             dir_wdata,
  input  logic [7:0][127:0]             dir_rdata,

  output logic [3:0]                    pend_ce,
  output logic [3:0]                    pend_we,
  output logic [3:0][6:0]               pend_addr,
  output logic [3:0][63:0]              pend_wdata,
  input  logic [3:0][63:0]              pend_rdata,

  output logic                          vrd_valid,
  output logic [2:0]                    vrd_link,
  output logic [2:0]                    vrd_kind,
  output logic [TS_W-1:0]               vrd_ts,
  output logic [INDEX_W-1:0]            vrd_index,
  output logic [1:0]                    vrd_class,
  output logic [2:0]                    vrd_other,
  output logic [FLAGS_W-1:0]            vrd_flags,

  output logic                          viol_valid,
  output logic [63:0]                   viol_entry
);

  // ---------------------------------------------------------------- merge
  logic       root_valid;
  logic [2:0] root_link;
  evt_t       root_event;
  logic       root_pop;

  dirchk_merge u_merge (
    .clk        (clk),
    .rst        (rst),
    .evt_valid  (evt_valid),
    .evt_data   (evt_data),
    .evt_pop    (evt_pop),
    .lnk_live   (lnk_live),
    .root_valid (root_valid),
    .root_link  (root_link),
    .root_event (root_event),
    .root_pop   (root_pop)
  );

  // ---------------------------------------------------------------- dispatch
  logic                  sweep_active;
  logic [7:0]            sweep_addr;
  logic                  dispatch_idle;
  logic [3:0]            bank_valid;
  evt_kind_t             bank_kind;
  logic [2:0]            bank_host;
  logic [INDEX_W-1:2]    bank_index;
  logic                  bypass_valid;
  logic [2:0]            bypass_link;
  evt_kind_t             bypass_kind;
  logic [TS_W-1:0]       bypass_ts;
  logic [INDEX_W-1:0]    bypass_index;
  logic [FLAGS_W-1:0]    bypass_flags;

  dirchk_dispatch u_dispatch (
    .clk          (clk),
    .rst          (rst),
    .hold         (sweep_busy),
    .window_base  (window_base),
    .window_write (window_write),
    .root_valid   (root_valid),
    .root_link    (root_link),
    .root_event   (root_event),
    .root_pop     (root_pop),
    .idle         (dispatch_idle),
    .bank_valid   (bank_valid),
    .bank_kind    (bank_kind),
    .bank_host    (bank_host),
    .bank_index   (bank_index),
    .bypass_valid (bypass_valid),
    .bypass_link  (bypass_link),
    .bypass_kind  (bypass_kind),
    .bypass_ts    (bypass_ts),
    .bypass_index (bypass_index),
    .bypass_flags (bypass_flags)
  );

  // ---------------------------------------------------------------- banks
  logic [3:0]              bank_busy;
  logic [3:0][1:0]         bank_class;
  logic [3:0][2:0]         bank_other;
  logic [3:0][FLAGS_W-1:0] bank_flags;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    dirchk_bank u_bank (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .in_valid     (bank_valid[bank]),
      .in_kind      (bank_kind),
      .in_host      (bank_host),
      .in_index     (bank_index),
      .sweep_active (sweep_active),
      .sweep_addr   (sweep_addr),
      .busy         (bank_busy[bank]),
      .vrd_class    (bank_class[bank]),
      .vrd_other    (bank_other[bank]),
      .vrd_flags    (bank_flags[bank]),
      .dir_ce       (dir_ce[2*bank +: 2]),
      .dir_we       (dir_we[2*bank +: 2]),
      .dir_addr     (dir_addr[2*bank +: 2]),
      .dir_wdata    (dir_wdata[2*bank +: 2]),
      .dir_rdata    (dir_rdata[2*bank +: 2]),
      .pend_ce      (pend_ce[bank]),
      .pend_we      (pend_we[bank]),
      .pend_addr    (pend_addr[bank]),
      .pend_wdata   (pend_wdata[bank]),
      .pend_rdata   (pend_rdata[bank])
    );
  end

  // ---------------------------------------------------------------- sweep
  dirchk_sweep u_sweep (
    .clk          (clk),
    .rst          (rst),
    .window_write (window_write),
    .drained      (dispatch_idle & ~|bank_busy),
    .busy         (sweep_busy),
    .active       (sweep_active),
    .addr         (sweep_addr)
  );

  // ---------------------------------------------------------------- verdict
  dirchk_verdict u_verdict (
    .clk          (clk),
    .rst          (rst),
    .bypass_valid (bypass_valid),
    .bypass_link  (bypass_link),
    .bypass_kind  (bypass_kind),
    .bypass_ts    (bypass_ts),
    .bypass_index (bypass_index),
    .bypass_flags (bypass_flags),
    .bank_class   (bank_class),
    .bank_other   (bank_other),
    .bank_flags   (bank_flags),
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

  // ---------------------------------------------------------------- latency check
  // The trace store aligns each verdict to its capture by a fixed offset, so
  // vrd_valid must follow the loading of the root output register by six
  // cycles (the limit is eight) in every case.
`ifndef SYNTHESIS
  localparam int VERDICT_LATENCY = 6;

  logic [VERDICT_LATENCY-1:0] choice_history;
  logic                       reset_seen;

  // The check waits for the first reset, since the flops start anywhere.
  initial begin
    reset_seen = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen     <= 1'b1;
      choice_history <= '0;
    end else begin
      choice_history <= {choice_history[VERDICT_LATENCY-2:0], root_pop};
    end
  end

  verdict_latency : assert property (
    @(posedge clk) disable iff (rst || !reset_seen) vrd_valid == choice_history[VERDICT_LATENCY-1]
  );
`endif

endmodule
