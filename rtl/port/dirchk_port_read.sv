// ============================================================================
// dirchk_port_read.sv      FIFO read end with head and next registers
// ============================================================================

module dirchk_port_read
  import dirchk_pkg::*;
#(
  parameter int ENTRY_W = 1 + 2 * SLOT_W,
  parameter int PTR_W   = 5
) (
  input  logic                                clk,
  input  logic                                test_enable,
  input  logic                                read_hold,
  input  logic                                read_clear,

  // rows and write pointer from the link domain
  input  logic [FIFO_DEPTH-1:0][ENTRY_W-1:0]  rows,
  input  logic [PTR_W-1:0]                    wptr_gray,
  output logic [PTR_W-1:0]                    rptr_gray,

  // head event
  input  logic                                evt_pop,
  output logic                                evt_valid,
  output evt_t                                evt_data
);

  localparam int ADDR_W = PTR_W - 1;
  localparam int TWO    = 2 * SLOT_W;

  logic [PTR_W-1:0]  wptr_sync;

  dirchk_sync #(.WIDTH(PTR_W)) u_wptr_sync (
    .clk      (clk),
    .async_in (wptr_gray),
    .sync_out (wptr_sync)
  );

  // --------------------------------------------------------------------------
  // Source event
  // --------------------------------------------------------------------------

  logic [PTR_W-1:0]    rptr_bin;
  logic                second;
  logic [1:0]          start_line;
  logic [ENTRY_W-1:0]  row;
  logic [3:0]          source_kind;
  logic [TS_W-1:0]     source_ts;
  logic [GROUP_W-1:0]  source_group;
  logic [3:0]          source_lines;
  logic [3:0]          remaining;
  logic [3:0]          lowest;
  logic [1:0]          lowest_index;
  logic                line_last;
  logic                slot_last;
  evt_t                source;

  // Synthesis takes evt_pop for an early input and would fold it into the
  // take logic and the pointer increment. The nets marked keep bound that
  // logic, so that evt_pop meets only the last selects in front of the flops.
  (* keep *) logic        source_valid;
  (* keep *) logic        source_last;

  // A row is read only after the synchronized write pointer shows it, so
  // its flops are stable here although they are clocked by the link.
  assign row = rows[rptr_bin[ADDR_W-1:0]];

  assign {source_kind, source_ts, source_group, source_lines} = second ? row[SLOT_W +: SLOT_W]
                                                                       : row[0 +: SLOT_W];

  // lowest line of the slot from the start line on
  assign remaining = source_lines & (4'b1111 << start_line);

  always_comb begin
    logic below;
    below = 1'b0;
    for (int k = 0; k < 4; k++) begin
      lowest[k] = remaining[k] && !below;
      below     = below || remaining[k];
    end
  end

  assign lowest_index = {lowest[3] || lowest[2], lowest[3] || lowest[1]};
  assign line_last    = remaining == lowest;
  assign slot_last    = second || !row[TWO];

  assign source       = {source_kind, source_ts, source_group, lowest_index};
  assign source_valid = !read_hold && rptr_gray != wptr_sync;
  assign source_last  = line_last && slot_last;

  // --------------------------------------------------------------------------
  // Head and next registers
  // --------------------------------------------------------------------------

  // evt_pop arrives late, so it only selects between next values prepared
  // for the control flops and drives the clock gates of the two data
  // registers, whose inputs never depend on it.
  logic                next_valid;
  evt_t                next_data;
  logic                fill;
  logic                advance;
  logic                advance_pop;
  logic                head_enable;
  logic                next_enable;
  logic                head_clk;
  logic                next_clk;
  logic                valid_stay;
  logic                valid_pop;
  logic                next_valid_stay;
  logic                next_valid_pop;
  logic                second_stay;
  logic                second_pop;
  logic [1:0]          start_stay;
  logic [1:0]          start_pop;

  // kept for evt_pop
  (* keep *) logic        second_take;
  (* keep *) logic [1:0]  start_take;

  // without a pop the source fills the first empty register
  assign fill        = source_valid && (!evt_valid || !next_valid);
  assign advance     = fill && source_last;
  assign advance_pop = source_valid && source_last;

  // taking a line moves on to the next line, slot or row
  assign second_take = line_last ? !slot_last : second;
  assign start_take  = line_last ? 2'd0 : lowest_index + 2'd1;

  assign valid_stay      = evt_valid || source_valid;
  assign next_valid_stay = next_valid || (evt_valid && source_valid);
  assign second_stay     = fill ? second_take : second;
  assign start_stay      = fill ? start_take : start_line;

  assign valid_pop       = next_valid || source_valid;
  assign next_valid_pop  = next_valid && source_valid;
  assign second_pop      = source_valid ? second_take : second;
  assign start_pop       = source_valid ? start_take : start_line;

  always_ff @(posedge clk) begin
    if (read_hold) begin
      evt_valid  <= 1'b0;
      next_valid <= 1'b0;
      second     <= 1'b0;
      start_line <= 2'd0;
    end else begin
      evt_valid  <= evt_pop ? valid_pop : valid_stay;
      next_valid <= evt_pop ? next_valid_pop : next_valid_stay;
      second     <= evt_pop ? second_pop : second_stay;
      start_line <= evt_pop ? start_pop : start_stay;
    end
  end

  assign head_enable = evt_pop || !evt_valid;
  assign next_enable = evt_valid && (evt_pop ? next_valid : !next_valid);

  dirchk_clk_gate u_head_gate (
    .clk         (clk),
    .enable      (head_enable),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  dirchk_clk_gate u_next_gate (
    .clk         (clk),
    .enable      (next_enable),
    .test_enable (test_enable),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge head_clk) begin
    evt_data <= next_valid ? next_data : source;
  end

  always_ff @(posedge next_clk) begin
    next_data <= source;
  end

  // --------------------------------------------------------------------------
  // Read pointer
  // --------------------------------------------------------------------------

  logic [PTR_W-1:0]  rptr_next;
  logic [PTR_W-1:0]  rptr_held;
  logic [PTR_W-1:0]  rptr_held_gray;

  // kept for evt_pop
  (* keep *) logic [PTR_W-1:0]  rptr_moved;
  (* keep *) logic [PTR_W-1:0]  rptr_moved_gray;

  assign rptr_next       = rptr_bin + 1'b1;
  assign rptr_held       = read_clear ? '0 : rptr_bin;
  assign rptr_held_gray  = read_clear ? '0 : rptr_gray;
  assign rptr_moved      = read_clear ? '0 : rptr_next;
  assign rptr_moved_gray = read_clear ? '0 : rptr_next ^ (rptr_next >> 1);

  always_ff @(posedge clk) begin
    if (evt_pop ? advance_pop : advance) begin
      rptr_bin  <= rptr_moved;
      rptr_gray <= rptr_moved_gray;
    end else begin
      rptr_bin  <= rptr_held;
      rptr_gray <= rptr_held_gray;
    end
  end

endmodule
