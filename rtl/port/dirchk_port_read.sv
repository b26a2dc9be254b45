// ============================================================================
// dirchk_port_read.sv      FIFO read end with head and next registers
// ============================================================================

module dirchk_port_read
  import dirchk_pkg::*;
#(
  parameter int ENTRY_W = 1 + 2 * EVT_W,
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
  localparam int TWO    = 2 * EVT_W;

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
  logic [ENTRY_W-1:0]  row;
  evt_t                source;
  logic                source_valid;
  logic                source_last;

  // A row is read only after the synchronized write pointer shows it, so
  // its flops are stable here although they are clocked by the link.
  assign row          = rows[rptr_bin[ADDR_W-1:0]];
  assign source       = second ? row[EVT_W +: EVT_W] : row[0 +: EVT_W];
  assign source_valid = !read_hold && rptr_gray != wptr_sync;
  assign source_last  = second || !row[TWO];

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

  // without a pop the source fills the first empty register
  assign fill        = source_valid && (!evt_valid || !next_valid);
  assign advance     = fill && source_last;
  assign advance_pop = source_valid && source_last;

  assign valid_stay      = evt_valid || source_valid;
  assign next_valid_stay = next_valid || (evt_valid && source_valid);
  assign second_stay     = fill ? !source_last : second;

  assign valid_pop       = next_valid || source_valid;
  assign next_valid_pop  = next_valid && source_valid;
  assign second_pop      = source_valid ? !source_last : second;

  always_ff @(posedge clk) begin
    if (read_hold) begin
      evt_valid  <= 1'b0;
      next_valid <= 1'b0;
      second     <= 1'b0;
    end else begin
      evt_valid  <= evt_pop ? valid_pop : valid_stay;
      next_valid <= evt_pop ? next_valid_pop : next_valid_stay;
      second     <= evt_pop ? second_pop : second_stay;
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
  logic [PTR_W-1:0]  rptr_moved;
  logic [PTR_W-1:0]  rptr_moved_gray;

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
