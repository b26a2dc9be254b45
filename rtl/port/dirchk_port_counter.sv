// ============================================================================
// dirchk_port_counter.sv   Gray-coded event counter
// ============================================================================

module dirchk_port_counter
  import dirchk_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              step,
  output logic [CNT_W-1:0]  gray
);

  logic              parity;
  logic [CNT_W-1:0]  set_below;
  logic [CNT_W-1:0]  lowest_set;
  logic [CNT_W-1:0]  above_lowest;
  logic [CNT_W-1:0]  flip;

  // An even code flips bit 0, an odd code flips the bit above its lowest
  // set bit, and the last code 100...0 flips its top bit to wrap to zero.
  assign parity = ^gray;

  always_comb begin
    set_below = gray << 1;
    // spans of 1, 2, 4 and so on
    for (int span = 1; span < CNT_W; span++) begin
      if ((span & (span - 1)) == 0) begin
        set_below = set_below | (set_below << span);
      end
    end
  end

  assign lowest_set   = gray & ~set_below;
  assign above_lowest = (lowest_set << 1) | (lowest_set & {1'b1, {(CNT_W-1){1'b0}}});
  assign flip         = parity ? above_lowest : {{(CNT_W-1){1'b0}}, 1'b1};

  always_ff @(posedge clk) begin
    if (rst) begin
      gray <= '0;
    end else if (step) begin
      gray <= gray ^ flip;
    end
  end

endmodule
