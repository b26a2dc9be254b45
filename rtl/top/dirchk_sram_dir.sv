// ============================================================================
// dirchk_sram_dir.sv       Directory SRAM, 256 words of 128 bits
// ============================================================================

module dirchk_sram_dir (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // The macro's clock pin draws its full energy on every edge, enabled or
  // not, so its clock stops in the cycles without an access.
  logic macro_clk;

  dirchk_clk_gate u_clk_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram_256x128 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (macro_clk),
    .ce_in   (ce)
  );

endmodule
