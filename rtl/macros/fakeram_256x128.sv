// ============================================================================
// fakeram_256x128.sv       Simulation model of the 256x128 SRAM macro
// ============================================================================

// A write replaces the word and leaves rd_out unchanged. rd_out changes only
// after a read, and holds while ce_in is low.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [0:255];

  always_ff @(posedge clk) begin
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;
  end

  always_ff @(posedge clk) begin
    if (ce_in && !we_in)
      rd_out <= memory[addr_in];
  end

endmodule
