// ============================================================================
// asap7_clk_mux.sv         Clock root mux mapped to ASAP7 cells
// ============================================================================

// The kit has no two-input mux, so the root mux is an AO22 with its own
// select inverter. Fixed cells keep the clock roots at known instance names
// for the tree builder and the scan stitcher.
module dirchk_clk_mux (
  input  logic func_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic func_select;

  INVx2_ASAP7_75t_L u_select (
    .A (test_mode),
    .Y (func_select)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1 (func_clk),
    .A2 (func_select),
    .B1 (test_clk),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
