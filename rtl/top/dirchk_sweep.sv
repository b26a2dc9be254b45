// ============================================================================
// dirchk_sweep.sv          Drain and directory clear sequencer
// ============================================================================

module dirchk_sweep (
  input  logic       clk,
  input  logic       rst,
  input  logic       window_write,
  input  logic       drained,
  output logic       busy,
  output logic       active,
  output logic [7:0] addr
);

  // A window write during a sweep starts it again from the drain.
  always_ff @(posedge clk) begin
    if (rst | window_write) begin
      busy   <= 1'b1;
      active <= 1'b0;
    end else if (active & (&addr)) begin
      busy   <= 1'b0;
      active <= 1'b0;
    end else if (busy & drained) begin
      active <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (active) begin
      addr <= addr + 1'b1;
    end else begin
      addr <= '0;
    end
  end

endmodule
