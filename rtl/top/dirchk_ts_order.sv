// ============================================================================
// dirchk_ts_order.sv       Modulo timestamp order for the merge
// ============================================================================

module dirchk_ts_order
  import dirchk_pkg::*;
(
  input  logic [TS_W-1:0] first,
  input  logic [TS_W-1:0] second,
  output logic            in_order
);

  // The sign of second - first is the top-bit difference XOR a plain compare
  // of the lower bits. Written as a bit loop, this maps to a shallower tree
  // than the subtractor does.
  logic lower_less;

  always_comb begin
    lower_less = 1'b0;
    for (int bit_index = 0; bit_index < TS_W - 1; bit_index++) begin
      lower_less = (first[bit_index] & ~second[bit_index])
                 | (~(first[bit_index] ^ second[bit_index]) & lower_less);
    end
  end

  assign in_order = ~(first[TS_W-1] ^ second[TS_W-1] ^ lower_less);

endmodule
