// ============================================================================
// dirchk_port_reset.sv     FIFO reset handshake between link and core
// ============================================================================

module dirchk_port_reset (
  // link domain
  input  logic  lnk_clk,
  input  logic  lnk_rst,
  input  logic  core_rst_at_lnk,
  output logic  write_hold,
  output logic  write_clear,

  // core domain
  input  logic  core_clk,
  input  logic  core_rst,
  input  logic  lnk_rst_at_core,
  output logic  read_hold,
  output logic  read_clear,
  output logic  lnk_live
);

  logic  link_request;
  logic  link_request_at_core;
  logic  write_ack;
  logic  write_ack_at_core;
  logic  core_hold;
  logic  core_hold_at_lnk;
  logic  read_cleared;
  logic  core_request;

  dirchk_sync #(.WIDTH(2)) u_to_core (
    .clk      (core_clk),
    .async_in ({link_request, write_ack}),
    .sync_out ({link_request_at_core, write_ack_at_core})
  );

  dirchk_sync #(.WIDTH(1)) u_to_lnk (
    .clk      (lnk_clk),
    .async_in (core_hold),
    .sync_out (core_hold_at_lnk)
  );

  // --------------------------------------------------------------------------
  // Link side
  // --------------------------------------------------------------------------

  // The request outlives a short link reset until the core answers, and the
  // write pointer is cleared only while the core holds its read end. The hold
  // is registered to keep the reset tree out of the write and drop logic.
  always_ff @(posedge lnk_clk) begin
    link_request <= lnk_rst || (link_request && !core_hold_at_lnk);
    write_ack    <= core_hold_at_lnk;
    write_hold   <= lnk_rst || core_rst_at_lnk || link_request || core_hold_at_lnk || write_ack;
  end

  assign write_clear = core_hold_at_lnk;

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------

  // The core holds until the link has cleared its pointer and every request
  // has ended, and then for one more cycle with its own pointer cleared.
  assign core_request = core_rst || lnk_rst_at_core || link_request_at_core;

  always_ff @(posedge core_clk) begin
    core_hold    <= core_request || (core_hold && !read_cleared);
    read_cleared <= !core_request && core_hold && write_ack_at_core;
    lnk_live     <= !read_hold;
  end

  assign read_hold  = core_request || core_hold || write_ack_at_core;
  assign read_clear = core_hold && write_ack_at_core;

endmodule
