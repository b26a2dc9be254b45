// ============================================================================
// dirchk_sram_log.sv       Violation log SRAM, 256 entries
// ============================================================================

module dirchk_sram_log (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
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

  fakeram_256x64 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (macro_clk),
    .ce_in   (ce)
  );

endmodule
