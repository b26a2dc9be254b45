// ============================================================================
// dirchk_port_table.sv     Tag table of the request tracker
// ============================================================================

module dirchk_port_table #(
  parameter int ENTRIES = 16,
  parameter int KEY_W   = 16,
  parameter int DATA_W  = 46
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               test_enable,

  // L2 search keys from the L1 registers
  input  logic [KEY_W-1:0]   alloc_key_l1,
  input  logic [KEY_W-1:0]   match_key_l1,

  // L3 requests from the L2 registers
  input  logic               alloc_l2,
  input  logic [KEY_W-1:0]   alloc_key_l2,
  input  logic [DATA_W-1:0]  alloc_data_l2,
  input  logic               match_l2,

  // L3 result registers
  output logic               alloc_held_l3,
  output logic               alloc_full_l3,
  output logic               match_found_l3,
  output logic               match_missed_l3,
  output logic [DATA_W-1:0]  match_data_l3
);

  logic [ENTRIES-1:0]              valid;
  logic [ENTRIES-1:0]              written;
  logic [ENTRIES-1:0][KEY_W-1:0]   key;
  logic [ENTRIES-1:0][DATA_W-1:0]  data;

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
  assign pair           = same_key_l2 && alloc_done;
  assign match_vector   = pair ? alloc_vector : match_now;
  assign found          = match_l2 && (pair || |match_now);
  assign release_vector = match_l2 ? match_vector : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= (valid | alloc_vector) & ~release_vector;
    end
  end

  always_ff @(posedge clk) begin
    written <= alloc_vector;
  end

  // entry registers, one clock gate each
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic               entry_clk;
    logic [KEY_W-1:0]   entry_key;
    logic [DATA_W-1:0]  entry_data;

    dirchk_clk_gate u_gate (
      .clk         (clk),
      .enable      (alloc_vector[i]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_key  <= alloc_key_l2;
      entry_data <= alloc_data_l2;
    end

    assign key[i]  = entry_key;
    assign data[i] = entry_data;
  end

  // matched entry read
  logic [DATA_W-1:0] read_data;

  always_comb begin
    read_data = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      read_data = read_data | (data[i] & {DATA_W{match_now[i]}});
    end
  end

  // --------------------------------------------------------------------------
  // L3 registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_held_l3   <= 1'b0;
      alloc_full_l3   <= 1'b0;
      match_found_l3  <= 1'b0;
      match_missed_l3 <= 1'b0;
    end else begin
      alloc_held_l3   <= alloc_l2 && held;
      alloc_full_l3   <= alloc_l2 && !held && full;
      match_found_l3  <= found;
      match_missed_l3 <= match_l2 && !found;
    end
  end

  always_ff @(posedge clk) begin
    match_data_l3 <= pair ? alloc_data_l2 : read_data;
  end

endmodule
