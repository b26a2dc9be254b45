// ============================================================================
// xcheck_mux.sv            Two-input mux with an unknown-select output
// ============================================================================

// An unknown select gives an unknown output even when both inputs agree.
module xcheck_mux (
  input  logic A,
  input  logic B,
  input  logic S,
  output logic Y
);

  assign Y = (S === 1'b0) ? A : (S === 1'b1) ? B : 1'bx;

endmodule
