// ============================================================================
// dirchk_port_bi_table.sv  BI table with pending lines per entry
// ============================================================================

module dirchk_port_bi_table
  import dirchk_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                test_enable,

  // L2 search keys from the L1 registers
  input  logic [BITAG_W-1:0]  alloc_key_l1,
  input  logic [BITAG_W-1:0]  match_key_l1,

  // L3 requests from the L2 registers
  input  logic                alloc_l2,
  input  logic [BITAG_W-1:0]  alloc_key_l2,
  input  logic [GROUP_W-1:0]  alloc_group_l2,
  input  logic [3:0]          alloc_lines_l2,
  input  logic                alloc_block_l2,
  input  logic                match_l2,
  input  logic [3:0]          match_lines_l2,

  // L3 result registers
  output logic                alloc_full_l3,
  output logic                match_found_l3,
  output logic                match_missed_l3,
  output logic [GROUP_W-1:0]  match_group_l3,
  output logic [3:0]          match_lines_l3
);

  localparam int ENTRIES = BI_ENTRIES;

  logic [ENTRIES-1:0]               valid;
  logic [ENTRIES-1:0]               written;
  logic [ENTRIES-1:0][3:0]          pending;
  logic [ENTRIES-1:0]               block;
  logic [ENTRIES-1:0][BITAG_W-1:0]  key;
  logic [ENTRIES-1:0][GROUP_W-1:0]  group;

  // --------------------------------------------------------------------------
  // L2 search
  // --------------------------------------------------------------------------

  // The search sees the entries as they were before the update that L3 makes
  // in the same cycle, so the keys are also compared with that update's key
  // and L3 of the next cycle corrects the entries that it wrote.
  logic [ENTRIES-1:0]  alloc_hit;
  logic [ENTRIES-1:0]  match_hit;
  logic [ENTRIES-1:0]  alloc_hit_l2;
  logic [ENTRIES-1:0]  match_hit_l2;
  logic                same_key_l2;
  logic                alloc_forward_l2;
  logic                match_forward_l2;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      alloc_hit[i] = key[i] == alloc_key_l1;
      match_hit[i] = key[i] == match_key_l1;
    end
  end

  always_ff @(posedge clk) begin
    alloc_hit_l2     <= alloc_hit;
    match_hit_l2     <= match_hit;
    same_key_l2      <= alloc_key_l1 == match_key_l1;
    alloc_forward_l2 <= alloc_key_l1 == alloc_key_l2;
    match_forward_l2 <= match_key_l1 == alloc_key_l2;
  end

  // --------------------------------------------------------------------------
  // L3 lines answered
  // --------------------------------------------------------------------------

  // A block entry gives up only the lines that the BIRsp names. Any other
  // entry gives up its line whatever LowAddr says. These terms use only the
  // L2 registers and the entries, so they settle beside the key match.
  logic [ENTRIES-1:0][3:0]  answered;
  logic [ENTRIES-1:0][3:0]  left;
  logic [ENTRIES-1:0]       answers;
  logic [ENTRIES-1:0]       last;
  logic [3:0]               new_answered;
  logic [3:0]               new_left;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      answered[i] = block[i] ? pending[i] & match_lines_l2 : pending[i];
      left[i]     = block[i] ? pending[i] & ~match_lines_l2 : 4'b0000;
      answers[i]  = |answered[i];
      last[i]     = ~|left[i];
    end
  end

  // the same for an entry allocated in this cycle
  assign new_answered = alloc_block_l2 ? alloc_lines_l2 & match_lines_l2 : alloc_lines_l2;
  assign new_left     = alloc_block_l2 ? alloc_lines_l2 & ~match_lines_l2 : 4'b0000;

  // --------------------------------------------------------------------------
  // L3 update
  // --------------------------------------------------------------------------

  logic [ENTRIES-1:0]  alloc_now;
  logic [ENTRIES-1:0]  match_now;
  logic [ENTRIES-1:0]  free;
  logic [ENTRIES-1:0]  free_below;
  logic [ENTRIES-1:0]  lowest_free;
  logic [ENTRIES-1:0]  alloc_vector;
  logic [ENTRIES-1:0]  match_vector;
  logic [ENTRIES-1:0]  release_vector;
  logic [3:0]          alloc_pending;
  logic                held;
  logic                full;
  logic                alloc_done;
  logic                pair;
  logic                found;

  // hits corrected for the previous update
  assign alloc_now = valid & ((written & {ENTRIES{alloc_forward_l2}}) | (~written & alloc_hit_l2));
  assign match_now = valid & ((written & {ENTRIES{match_forward_l2}}) | (~written & match_hit_l2));
  assign held      = |alloc_now;

  // lowest free entry
  assign free = ~valid;

  always_comb begin
    free_below = free << 1;
    // spans of 1, 2, 4 and so on
    for (int span = 1; span < ENTRIES; span++) begin
      if ((span & (span - 1)) == 0) begin
        free_below = free_below | (free_below << span);
      end
    end
  end

  assign lowest_free = free & ~free_below;
  assign full        = ~|free;

  // allocation first, then the match, which takes a same-cycle allocation
  assign alloc_vector   = !alloc_l2 ? '0 : held ? alloc_now : lowest_free;
  assign alloc_done     = alloc_l2 && (held || !full);
  assign pair           = match_l2 && same_key_l2 && alloc_done;
  assign match_vector   = match_l2 && !pair ? match_now & answers : '0;
  assign found          = pair ? |new_answered : |match_vector;
  assign release_vector = pair ? alloc_vector & {ENTRIES{~|new_left}} : match_vector & last;
  assign alloc_pending  = pair ? new_left : alloc_lines_l2;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= (valid | alloc_vector) & ~release_vector;
    end
  end

  // The pending lines are the entry's own valid bits, so they are reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (alloc_vector[i]) begin
          pending[i] <= alloc_pending;
        end else if (match_vector[i]) begin
          pending[i] <= left[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    written <= alloc_vector;
  end

  // entry registers, one clock gate each
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic                entry_clk;
    logic [BITAG_W-1:0]  entry_key;
    logic [GROUP_W-1:0]  entry_group;
    logic                entry_block;

    dirchk_clk_gate u_gate (
      .clk         (clk),
      .enable      (alloc_vector[i]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_key   <= alloc_key_l2;
      entry_group <= alloc_group_l2;
      entry_block <= alloc_block_l2;
    end

    assign key[i]   = entry_key;
    assign group[i] = entry_group;
    assign block[i] = entry_block;
  end

  // matched entry read
  logic [GROUP_W-1:0]  read_group;
  logic [3:0]          read_lines;

  always_comb begin
    read_group = '0;
    read_lines = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      read_group = read_group | (group[i] & {GROUP_W{match_now[i]}});
      read_lines = read_lines | (answered[i] & {4{match_now[i]}});
    end
  end

  // --------------------------------------------------------------------------
  // L3 registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_full_l3   <= 1'b0;
      match_found_l3  <= 1'b0;
      match_missed_l3 <= 1'b0;
    end else begin
      alloc_full_l3   <= alloc_l2 && !held && full;
      match_found_l3  <= found;
      match_missed_l3 <= match_l2 && !found;
    end
  end

  always_ff @(posedge clk) begin
    match_group_l3 <= pair ? alloc_group_l2 : read_group;
    match_lines_l3 <= pair ? new_answered : read_lines;
  end

endmodule
