// ============================================================================
// dirchk_merge_node.sv     Two-input merge node with output queue
// ============================================================================

module dirchk_merge_node
  import dirchk_pkg::*;
#(
  parameter bit LEAF = 1'b0
) (
  input  logic            clk,
  input  logic            rst,

  input  logic            a_valid,
  input  logic            a_marker,
  input  logic [2:0]      a_link,
  input  evt_t            a_event,
  input  logic [TS_W-1:0] a_bound_ts,
  input  logic            a_bound_inf,
  input  logic            a_bound_none,
  output logic            a_pop,

  input  logic            b_valid,
  input  logic            b_marker,
  input  logic [2:0]      b_link,
  input  evt_t            b_event,
  input  logic [TS_W-1:0] b_bound_ts,
  input  logic            b_bound_inf,
  input  logic            b_bound_none,
  output logic            b_pop,

  output logic            out_valid,
  output logic [2:0]      out_link,
  output evt_t            out_event,
  input  logic            out_pop,
  output logic [TS_W-1:0] out_bound_ts,
  output logic            out_bound_inf,
  output logic            out_bound_none
);

  // ---------------------------------------------------------------- input bounds
  logic a_inf;
  logic b_inf;
  logic a_none;
  logic b_none;
  logic a_first;
  logic take_a_bound;

  assign a_inf        = ~a_valid & a_bound_inf;
  assign b_inf        = ~b_valid & b_bound_inf;
  assign a_none       = ~a_valid & a_bound_none;
  assign b_none       = ~b_valid & b_bound_none;
  assign take_a_bound = b_inf | (~a_inf & a_first);

  // ---------------------------------------------------------------- order
  // Every link under input A is lower than every link under input B, so a
  // timestamp tie goes to A and no link numbers are compared.
  if (LEAF) begin : g_leaf_order
    // A leaf compares the partition heads before it knows which are valid,
    // because evt_valid arrives with the heads and the pop is due by 700 ps.
    logic head_head;
    logic head_bound;
    logic bound_head;
    logic bound_bound;

    dirchk_ts_order u_head_head (
      .first    (a_event.ts),
      .second   (b_event.ts),
      .in_order (head_head)
    );

    dirchk_ts_order u_head_bound (
      .first    (a_event.ts),
      .second   (b_bound_ts),
      .in_order (head_bound)
    );

    dirchk_ts_order u_bound_head (
      .first    (a_bound_ts),
      .second   (b_event.ts),
      .in_order (bound_head)
    );

    dirchk_ts_order u_bound_bound (
      .first    (a_bound_ts),
      .second   (b_bound_ts),
      .in_order (bound_bound)
    );

    assign a_first = a_valid ? (b_valid ? head_head : head_bound)
                             : (b_valid ? bound_head : bound_bound);

    // The stored bounds of a leaf follow their heads, so in the next cycle
    // they hold this cycle's input bounds and only the choice is registered.
    logic take_a_last;

    always_ff @(posedge clk) begin
      take_a_last <= take_a_bound;
    end

    assign out_bound_ts = take_a_last ? a_bound_ts : b_bound_ts;
  end else begin : g_order
    logic [TS_W-1:0] a_ts;
    logic [TS_W-1:0] b_ts;

    assign a_ts = a_valid ? a_event.ts : a_bound_ts;
    assign b_ts = b_valid ? b_event.ts : b_bound_ts;

    dirchk_ts_order u_order (
      .first    (a_ts),
      .second   (b_ts),
      .in_order (a_first)
    );

    always_ff @(posedge clk) begin
      out_bound_ts <= take_a_bound ? a_ts : b_ts;
    end
  end

  // ---------------------------------------------------------------- moves and pops
  logic q0_valid;
  logic q1_valid;
  logic room;
  logic a_pass;
  logic b_pass;
  logic a_move;
  logic b_move;
  logic push;

  // The moves are taken from the pops, not the other way round, so that the
  // wide queue load hangs off the move and not off the leaf's evt_pop.
  assign room   = ~q1_valid;
  assign a_pass = b_inf | (~b_none & a_first);
  assign b_pass = a_inf | (~a_none & ~a_first);
  assign a_pop  = a_valid & (a_marker | (room & a_pass));
  assign b_pop  = b_valid & (b_marker | (room & b_pass));
  assign a_move = a_pop & ~a_marker;
  assign b_move = b_pop & ~b_marker;
  assign push   = a_move | b_move;

  // ---------------------------------------------------------------- output queue
  logic       pop;
  logic       q0_load;
  logic       q1_load;
  evt_t       push_event;
  logic [2:0] push_link;
  evt_t       q1_event;
  logic [2:0] q1_link;

  assign pop        = out_pop & q0_valid;
  assign push_event = b_move ? b_event : a_event;
  assign push_link  = b_move ? b_link : a_link;

  // A push only happens with q1 empty, so q0 refills from q1 or the push.
  assign q0_load = (pop & q1_valid) | (push & (~q0_valid | pop));
  assign q1_load = push & q0_valid & ~pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      q0_valid <= 1'b0;
      q1_valid <= 1'b0;
    end else begin
      q0_valid <= q1_valid | push | (q0_valid & ~pop);
      q1_valid <= q0_valid & ~pop & (q1_valid | push);
    end
  end

  always_ff @(posedge clk) begin
    if (q0_load) begin
      out_event <= q1_valid ? q1_event : push_event;
      out_link  <= q1_valid ? q1_link : push_link;
    end
    if (q1_load) begin
      q1_event <= push_event;
      q1_link  <= push_link;
    end
  end

  assign out_valid = q0_valid;

  // ---------------------------------------------------------------- bound to the parent
  // The parent reads the bound only while the queue is empty, and every later
  // output is at or after the lower input bound of the previous cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      out_bound_inf  <= 1'b0;
      out_bound_none <= 1'b1;
    end else begin
      out_bound_inf  <= a_inf & b_inf;
      out_bound_none <= a_none | b_none;
    end
  end

endmodule
