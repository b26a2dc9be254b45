// ============================================================================
// dirchk_ahb_core.sv       core_clk side of the register slave
// ============================================================================

// fab_clk runs at half rate from the same PLL with aligned rising edges, and
// every path between the two clocks is timed. A fab_clk flop is therefore
// seen by exactly two core_clk edges, and each fab event is passed as a toggle.
module dirchk_ahb_core
  import dirchk_pkg::*;
(
  input  logic                        clk,

  // fab_clk side
  input  logic                        fab_rst,
  input  logic                        window_toggle,
  input  logic                        clear_toggle,
  input  logic [2:0]                  cnt_link,
  output logic                        sweep_running,
  output logic [LINKS-1:0]            lnk_live_sampled,
  output logic [CNT_W-1:0]            cnt_value,

  // core_clk side
  output logic                        window_write,
  input  logic                        sweep_busy,
  output logic                        log_clear,
  input  logic [LINKS-1:0]            lnk_live,
  input  logic [LINKS-1:0][CNT_W-1:0] cnt_data
);

  logic fab_rst_seen;
  logic fab_settled;
  logic window_seen;
  logic clear_seen;
  logic window_write_next;

  // ---------------------------------------------------------------- toggles
  always_ff @(posedge clk) begin
    fab_rst_seen <= fab_rst;
    window_seen  <= window_toggle;
    clear_seen   <= clear_toggle;
  end

  // A fab reset clears the toggles at a fab_clk edge where fab_rst may
  // already fall, so they are ignored for one more core cycle.
  assign fab_settled = !(fab_rst || fab_rst_seen);

  // ---------------------------------------------------------------- window write
  // The end of a fab reset counts as a write of the reset value.
  assign window_write_next = (fab_settled && (window_toggle != window_seen))
                          || (fab_rst_seen && !fab_rst);

  always_ff @(posedge clk) begin
    window_write <= window_write_next;
  end

  // ---------------------------------------------------------------- log clear
  assign log_clear = fab_settled && (clear_toggle != clear_seen);

  // ---------------------------------------------------------------- sweep status
  // sweep_busy rises in the cycle after window_write, and the fab_clk edge
  // at the end of the window_write cycle would miss the sweep without it.
  assign sweep_running = window_write || sweep_busy;

  // ---------------------------------------------------------------- partition state
  // Both are registered beside the slave, because the partitions sit at the
  // far west edge and a core_clk to fab_clk path has only 1 ns.
  always_ff @(posedge clk) begin
    lnk_live_sampled <= lnk_live;
    cnt_value        <= cnt_data[cnt_link];
  end

endmodule
