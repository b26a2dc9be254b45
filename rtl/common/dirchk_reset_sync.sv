// ============================================================================
// dirchk_reset_sync.sv     Reset synchronizer, active-high output
// ============================================================================

// No ASAP7 scan flop has an asynchronous reset, so assertion also waits for
// two edges of the receiving clock.
module dirchk_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst
);

  logic rst_n_sync;

  dirchk_sync #(.WIDTH(1)) u_sync (
    .clk      (clk),
    .async_in (rst_n_async),
    .sync_out (rst_n_sync)
  );

  assign rst = ~rst_n_sync;

endmodule
