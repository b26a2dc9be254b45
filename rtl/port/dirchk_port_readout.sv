// ============================================================================
// dirchk_port_readout.sv   Counter readout in the core domain
// ============================================================================

module dirchk_port_readout
  import dirchk_pkg::*;
(
  input  logic                             clk,
  input  logic [COUNTERS-1:0][CNT_W-1:0]   counter_gray,
  input  logic [3:0]                       cnt_sel,
  output logic [CNT_W-1:0]                 cnt_data
);

  localparam int BLOCK_W = 4;
  localparam int BLOCKS  = CNT_W / BLOCK_W;

  logic [COUNTERS-1:0][CNT_W-1:0]  counter_sync;
  logic [CNT_W-1:0]                selected;
  logic [CNT_W-1:0]                block_suffix;
  logic [CNT_W-1:0]                block_suffix_q;
  logic [BLOCKS-1:0]               block_parity;
  logic [BLOCKS-1:0]               parity_above;
  logic [CNT_W-1:0]                binary;

  // every bit alone, which is safe because a counter moves one code a cycle
  dirchk_sync #(.WIDTH(COUNTERS * CNT_W)) u_sync (
    .clk      (clk),
    .async_in (counter_gray),
    .sync_out (counter_sync)
  );

  // select
  always_comb begin
    if (cnt_sel < 4'(COUNTERS)) begin
      selected = counter_sync[cnt_sel];
    end else begin
      selected = '0;
    end
  end

  // The Gray to binary conversion is split over the two stages in 4-bit
  // blocks, so that synthesis cannot fold it into one 32-deep XOR chain.
  // The first stage takes the suffix XOR inside each block.
  always_comb begin
    for (int b = 0; b < BLOCKS; b++) begin
      logic parity;
      parity = 1'b0;
      for (int k = BLOCK_W - 1; k >= 0; k--) begin
        parity = parity ^ selected[b * BLOCK_W + k];
        block_suffix[b * BLOCK_W + k] = parity;
      end
    end
  end

  always_ff @(posedge clk) begin
    block_suffix_q <= block_suffix;
  end

  // second stage, log-depth suffix XOR of the block parities
  always_comb begin
    for (int b = 0; b < BLOCKS; b++) begin
      block_parity[b] = block_suffix_q[b * BLOCK_W];
    end
    parity_above = block_parity >> 1;
    // spans of 1, 2, 4 and so on
    for (int span = 1; span < BLOCKS; span++) begin
      if ((span & (span - 1)) == 0) begin
        parity_above = parity_above ^ (parity_above >> span);
      end
    end
    for (int i = 0; i < CNT_W; i++) begin
      binary[i] = block_suffix_q[i] ^ parity_above[i / BLOCK_W];
    end
  end

  always_ff @(posedge clk) begin
    cnt_data <= binary;
  end

endmodule
