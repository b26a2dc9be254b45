// ============================================================================
// dirchk_clk_gate.sv       Latch-based clock gate with test enable
// ============================================================================

// The flow replaces this module with the kit's ICG cell.
module dirchk_clk_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic enable_latched;

  always_latch begin
    if (!clk)
      enable_latched = enable | test_enable;
  end

  assign gated_clk = clk & enable_latched;

endmodule
