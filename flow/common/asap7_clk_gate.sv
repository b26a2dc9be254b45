// ============================================================================
// asap7_clk_gate.sv        Clock gate wrapper mapped to the ASAP7 ICG
// ============================================================================

// Synthesis reads this module in place of rtl/common/dirchk_clk_gate.sv. The
// ICG is LVT because the clock buffers and flops are LVT.
module dirchk_clk_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
