// ============================================================================
// dirchk_bank.sv           Directory bank read-modify-write pipeline
// ============================================================================

module dirchk_bank
  import dirchk_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  input  logic                      in_valid,
  input  evt_kind_t                 in_kind,
  input  logic [2:0]                in_host,
  input  logic [INDEX_W-1:2]        in_index,

  input  logic                      sweep_active,
  input  logic [7:0]                sweep_addr,
  output logic                      busy,

  output logic [1:0]                vrd_class,
  output logic [2:0]                vrd_other,
  output logic [FLAGS_W-1:0]        vrd_flags,

  output logic [1:0]                dir_ce,
  output logic [1:0]                dir_we,
  output logic [1:0][7:0]           dir_addr,
  output logic [1:0][127:0]         dir_wdata,
  input  logic [1:0][127:0]         dir_rdata,

  output logic                      pend_ce,
  output logic                      pend_we,
  output logic [6:0]                pend_addr,
  output logic [63:0]               pend_wdata,
  input  logic [63:0]               pend_rdata
);

  localparam int DIR_SLOTS  = 4;
  localparam int PEND_SLOTS = 16;
  localparam int SLOT_USED  = DIR_PEND_LO + 8;

  typedef logic [DIR_SLOTS-1:0][DIR_SLOT_W-1:0]   dir_word_t;
  typedef logic [PEND_SLOTS-1:0][PEND_SLOT_W-1:0] pend_word_t;

  // ==========================================================================
  // B0: dispatch register and SRAM read
  // ==========================================================================
  logic               b0_valid;
  evt_kind_t          b0_kind;
  logic [2:0]         b0_host;
  logic [INDEX_W-1:2] b0_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      b0_valid <= 1'b0;
    end else begin
      b0_valid <= in_valid;
    end
    b0_kind  <= in_kind;
    b0_host  <= in_host;
    b0_index <= in_index;
  end

  // previous event's words
  // The forward compare runs here because the previous event has always
  // left B0 by now, while in B1 the register would already hold this event.
  logic       prev_valid;
  logic [8:0] prev_dir_word;
  logic [6:0] prev_pend_word;
  logic       same_dir;
  logic       same_pend;

  always_ff @(posedge clk) begin
    if (rst | sweep_active) begin
      prev_valid <= 1'b0;
    end else if (b0_valid) begin
      prev_valid <= 1'b1;
    end
    if (b0_valid) begin
      prev_dir_word  <= b0_index[12:4];
      prev_pend_word <= b0_index[12:6];
    end
  end

  assign same_dir  = prev_valid & (b0_index[12:4] == prev_dir_word);
  assign same_pend = prev_valid & (b0_index[12:6] == prev_pend_word);

  // ==========================================================================
  // B1: SRAM data out, decode for B2
  // ==========================================================================
  logic               b1_valid;
  evt_kind_t          b1_kind;
  logic [2:0]         b1_host;
  logic [INDEX_W-1:2] b1_index;
  logic               b1_same_dir;
  logic               b1_same_pend;

  always_ff @(posedge clk) begin
    if (rst) begin
      b1_valid <= 1'b0;
    end else begin
      b1_valid <= b0_valid;
    end
    b1_kind      <= b0_kind;
    b1_host      <= b0_host;
    b1_index     <= b0_index;
    b1_same_dir  <= same_dir;
    b1_same_pend <= same_pend;
  end

  // read registers
  logic       read_clk;
  dir_word_t  read_dir;
  pend_word_t read_pend;

  dirchk_clk_gate u_read_gate (
    .clk         (clk),
    .enable      (b1_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_dir  <= b1_index[4] ? dir_rdata[1] : dir_rdata[0];
    read_pend <= pend_rdata;
  end

  // slot picks
  // Each pick selects one slot of either the SRAM word or the write buffer,
  // so that B2 extracts its slot in a single AND-OR.
  logic [DIR_SLOTS-1:0]  dir_slot;
  logic [PEND_SLOTS-1:0] pend_slot;

  for (genvar slot = 0; slot < DIR_SLOTS; slot++) begin : g_dir_slot
    assign dir_slot[slot] = b1_index[3:2] == 2'(slot);
  end

  for (genvar slot = 0; slot < PEND_SLOTS; slot++) begin : g_pend_slot
    assign pend_slot[slot] = b1_index[5:2] == 4'(slot);
  end

  // ==========================================================================
  // B2: forward, check and update
  // ==========================================================================
  logic                  b2_valid;
  logic [2:0]            b2_host;
  logic [7:0]            b2_host_bit;
  logic [INDEX_W-1:4]    b2_index;
  logic                  b2_req_e;
  logic                  b2_grant_s;
  logic                  b2_grant_e;
  logic                  b2_bisnp;
  logic                  b2_birsp_i;
  logic                  b2_birsp_s;
  logic                  b2_birsp_e;
  logic                  b2_evict;
  logic                  b2_same_dir;
  logic                  b2_same_pend;
  logic [DIR_SLOTS-1:0]  b2_dir_slot;
  logic [DIR_SLOTS-1:0]  b2_dir_pick_read;
  logic [DIR_SLOTS-1:0]  b2_dir_pick_buffer;
  logic [PEND_SLOTS-1:0] b2_pend_slot;
  logic [PEND_SLOTS-1:0] b2_pend_pick_read;
  logic [PEND_SLOTS-1:0] b2_pend_pick_buffer;

  always_ff @(posedge clk) begin
    if (rst) begin
      b2_valid   <= 1'b0;
      b2_req_e   <= 1'b0;
      b2_grant_s <= 1'b0;
      b2_grant_e <= 1'b0;
      b2_bisnp   <= 1'b0;
      b2_birsp_i <= 1'b0;
      b2_birsp_s <= 1'b0;
      b2_birsp_e <= 1'b0;
      b2_evict   <= 1'b0;
    end else begin
      b2_valid   <= b1_valid;
      b2_req_e   <= b1_valid & (b1_kind == EVT_REQ_E);
      b2_grant_s <= b1_valid & (b1_kind == EVT_GRANT_S);
      b2_grant_e <= b1_valid & (b1_kind == EVT_GRANT_E);
      b2_bisnp   <= b1_valid & (b1_kind == EVT_BISNP);
      b2_birsp_i <= b1_valid & (b1_kind == EVT_BIRSP_I);
      b2_birsp_s <= b1_valid & (b1_kind == EVT_BIRSP_S);
      b2_birsp_e <= b1_valid & (b1_kind == EVT_BIRSP_E);
      b2_evict   <= b1_valid & (b1_kind == EVT_EVICT);
    end
    b2_host             <= b1_host;
    b2_host_bit         <= 8'b1 << b1_host;
    b2_index            <= b1_index[12:4];
    b2_same_dir         <= b1_same_dir;
    b2_same_pend        <= b1_same_pend;
    b2_dir_slot         <= dir_slot;
    b2_dir_pick_read    <= dir_slot & {DIR_SLOTS{~b1_same_dir}};
    b2_dir_pick_buffer  <= dir_slot & {DIR_SLOTS{b1_same_dir}};
    b2_pend_slot        <= pend_slot;
    b2_pend_pick_read   <= pend_slot & {PEND_SLOTS{~b1_same_pend}};
    b2_pend_pick_buffer <= pend_slot & {PEND_SLOTS{b1_same_pend}};
  end

  // forward and slot extract
  dir_word_t                              buffer_dir;
  pend_word_t                             buffer_pend;
  logic [DIR_SLOTS-1:0][SLOT_USED-1:0]    entry_term;
  logic [PEND_SLOTS-1:0][PEND_SLOT_W-1:0] pending_term;
  logic [SLOT_USED-1:0]                   entry;
  logic [PEND_SLOT_W-1:0]                 pending;

  for (genvar slot = 0; slot < DIR_SLOTS; slot++) begin : g_dir_pick
    logic [SLOT_USED-1:0] from_read;
    logic [SLOT_USED-1:0] from_buffer;

    assign from_read        = read_dir[slot][SLOT_USED-1:0];
    assign from_buffer      = buffer_dir[slot][SLOT_USED-1:0];
    assign entry_term[slot] = (from_read & {SLOT_USED{b2_dir_pick_read[slot]}})
                            | (from_buffer & {SLOT_USED{b2_dir_pick_buffer[slot]}});
  end

  for (genvar slot = 0; slot < PEND_SLOTS; slot++) begin : g_pend_pick
    assign pending_term[slot] = (read_pend[slot] & {PEND_SLOT_W{b2_pend_pick_read[slot]}})
                              | (buffer_pend[slot] & {PEND_SLOT_W{b2_pend_pick_buffer[slot]}});
  end

  always_comb begin
    entry = '0;
    for (int slot = 0; slot < DIR_SLOTS; slot++) begin
      entry = entry | entry_term[slot];
    end
    pending = '0;
    for (int slot = 0; slot < PEND_SLOTS; slot++) begin
      pending = pending | pending_term[slot];
    end
  end

  // check
  logic [7:0] sharers;
  logic       exclusive;
  logic [7:0] snooped;
  logic       pend_valid;
  logic [2:0] pend_host;
  logic [7:0] others;
  logic       any_other;
  logic [2:0] lowest_other;
  logic       is_sharer;
  logic       is_snooped;
  logic       pend_is_host;
  logic       e_shared;
  logic       s_owned;

  assign sharers      = entry[7:0];
  assign exclusive    = entry[DIR_EXCL];
  assign snooped      = entry[DIR_PEND_LO +: 8];
  assign pend_valid   = pending[0];
  assign pend_host    = pending[3:1];
  assign others       = sharers & ~b2_host_bit;
  assign any_other    = |others;
  assign is_sharer    = |(sharers & b2_host_bit);
  assign is_snooped   = |(snooped & b2_host_bit);
  assign pend_is_host = pend_valid & (pend_host == b2_host);
  assign e_shared     = b2_grant_e & any_other;
  assign s_owned      = b2_grant_s & exclusive & any_other;

  always_comb begin
    lowest_other = '0;
    for (int host = 7; host >= 0; host--) begin
      if (others[host]) begin
        lowest_other = 3'(host);
      end
    end
  end

  // slot update
  logic [7:0]             sharer_set;
  logic [7:0]             sharer_clear;
  logic [7:0]             snoop_set;
  logic [7:0]             snoop_clear;
  logic                   birsp;
  logic                   exclusive_clear;
  logic [DIR_SLOT_W-1:0]  new_entry;
  logic [PEND_SLOT_W-1:0] new_pending;

  assign birsp           = b2_birsp_i | b2_birsp_s | b2_birsp_e;
  assign sharer_set      = b2_host_bit & {8{b2_grant_e | b2_grant_s}};
  assign sharer_clear    = b2_grant_e ? 8'hFF : b2_host_bit & {8{b2_birsp_i | b2_evict}};
  assign snoop_set       = b2_host_bit & {8{b2_bisnp}};
  assign snoop_clear     = b2_host_bit & {8{birsp}};

  // While the exclusive flag is set the owner is the only sharer, so
  // is_sharer stands for the owner.
  assign exclusive_clear = b2_grant_s | ((b2_birsp_i | b2_birsp_s | b2_evict) & is_sharer);

  always_comb begin
    new_entry                   = '0;
    new_entry[7:0]              = sharer_set | (sharers & ~sharer_clear);
    new_entry[DIR_EXCL]         = b2_grant_e | (exclusive & ~exclusive_clear);
    new_entry[DIR_PEND_LO +: 8] = snoop_set | (snooped & ~snoop_clear);
  end

  always_comb begin
    new_pending = pending;
    if (b2_req_e & ~pend_valid) begin
      new_pending = {b2_host, 1'b1};
    end else if (b2_grant_e & pend_is_host) begin
      new_pending = '0;
    end
  end

  // word merge
  dir_word_t  new_dir;
  pend_word_t new_pend;

  always_comb begin
    for (int slot = 0; slot < DIR_SLOTS; slot++) begin
      if (b2_dir_slot[slot]) begin
        new_dir[slot] = new_entry;
      end else if (b2_same_dir) begin
        new_dir[slot] = buffer_dir[slot];
      end else begin
        new_dir[slot] = read_dir[slot];
      end
    end
    for (int slot = 0; slot < PEND_SLOTS; slot++) begin
      if (b2_pend_slot[slot]) begin
        new_pend[slot] = new_pending;
      end else if (b2_same_pend) begin
        new_pend[slot] = buffer_pend[slot];
      end else begin
        new_pend[slot] = read_pend[slot];
      end
    end
  end

  // verdict register
  logic [FLAGS_W-1:0] check_flags;

  always_comb begin
    check_flags                   = '0;
    check_flags[FLAG_COMPETING]   = b2_req_e & pend_valid & ~pend_is_host;
    check_flags[FLAG_UNSOLICITED] = b2_grant_e & ~pend_is_host;
    check_flags[FLAG_NOT_SHARER]  = b2_bisnp & ~is_sharer;
    check_flags[FLAG_NO_SNOOP]    = birsp & ~is_snooped;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      vrd_class <= VIOL_NONE;
      vrd_other <= '0;
      vrd_flags <= '0;
    end else begin
      vrd_class <= e_shared ? VIOL_E_SHARED : s_owned ? VIOL_S_OWNED : VIOL_NONE;
      vrd_other <= (e_shared | s_owned) ? lowest_other : 3'd0;
      vrd_flags <= check_flags;
    end
  end

  // ==========================================================================
  // B3: write buffer
  // ==========================================================================
  // The buffer keeps its words after the write, because the next event of
  // the bank can read the SRAM before this write and must forward from here.
  logic       buffer_clk;
  logic       buffer_dir_sram;
  logic [7:0] buffer_dir_addr;
  logic [6:0] buffer_pend_addr;
  logic       dir_pending;
  logic       pend_pending;

  dirchk_clk_gate u_buffer_gate (
    .clk         (clk),
    .enable      (b2_valid),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer_dir       <= new_dir;
    buffer_pend      <= new_pend;
    buffer_dir_sram  <= b2_index[4];
    buffer_dir_addr  <= b2_index[12:5];
    buffer_pend_addr <= b2_index[12:6];
  end

  // A REQ_E leaves the directory word as it was, and only REQ_E and
  // GRANT_E can change the pending-E word, so other writes are skipped.
  always_ff @(posedge clk) begin
    if (rst) begin
      dir_pending  <= 1'b0;
      pend_pending <= 1'b0;
    end else if (b2_valid) begin
      dir_pending  <= ~b2_req_e;
      pend_pending <= b2_req_e | b2_grant_e;
    end else if (!b0_valid) begin
      dir_pending  <= 1'b0;
      pend_pending <= 1'b0;
    end
  end

  assign busy = b0_valid | b1_valid | b2_valid | dir_pending | pend_pending;

  // ==========================================================================
  // SRAM ports
  // ==========================================================================
  // Reads in B0 have the port first, and a sweep runs only on a drained bank,
  // whose write data lines then carry zeros.
  logic       write_slot;
  logic [1:0] dir_read;
  logic [1:0] dir_write;
  logic       pend_write;

  assign write_slot = ~b0_valid;

  for (genvar sram = 0; sram < 2; sram++) begin : g_dir_port
    logic buffer_here;

    assign buffer_here     = buffer_dir_sram == 1'(sram);
    assign dir_read[sram]  = b0_valid & (b0_index[4] == 1'(sram));
    assign dir_write[sram] = sweep_active | (write_slot & dir_pending & buffer_here);
    assign dir_ce[sram]    = dir_read[sram] | dir_write[sram];
    assign dir_we[sram]    = dir_write[sram];
    assign dir_addr[sram]  = b0_valid     ? b0_index[12:5]
                           : sweep_active ? sweep_addr
                           :                buffer_dir_addr;
    assign dir_wdata[sram] = buffer_dir & {128{~sweep_active}};
  end

  assign pend_write = (sweep_active & ~sweep_addr[7]) | (write_slot & pend_pending);
  assign pend_ce    = b0_valid | pend_write;
  assign pend_we    = pend_write;
  assign pend_addr  = b0_valid     ? b0_index[12:6]
                    : sweep_active ? sweep_addr[6:0]
                    :                buffer_pend_addr;
  assign pend_wdata = buffer_pend & {64{~sweep_active}};

endmodule
