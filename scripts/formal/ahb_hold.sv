// ============================================================================
// ahb_hold.sv              Counter-read timing proof of the register slave
// ============================================================================

// Bound into dirchk_ahb. cnt_value is registered on core_clk from cnt_link,
// so at a fab_clk edge it holds the count of the current link only if
// cnt_link did not change at the fab_clk edge before, which leaves the
// path three core cycles (the multicycle path of the top's constraints).
// Any other cnt_value is left free, and every counter read that ends with
// OKAY must still return the count of its own link.
module dirchk_ahb_hold (
  input logic        clk,
  input logic        rst,
  input logic        in_count,
  input logic        count_sum,
  input logic        hresp,
  input logic [2:0]  cnt_link,
  input logic [31:0] cnt_value,
  input logic [31:0] hrdata
);

  logic [1:0]  edges = 2'd0;
  logic [2:0]  link_before;
  logic        count_before;
  logic        rst_before;
  logic [31:0] count;

  always_ff @(posedge clk) begin
    if (edges != 2'd3)
      edges <= edges + 2'd1;
    link_before  <= cnt_link;
    count_before <= in_count;
    rst_before   <= rst;
  end

  // A reset of three fab_clk cycles also drops a held transfer left from
  // power-up, so the slave's state is known after it
  always_comb begin
    if (edges != 2'd3)
      assume (rst);
  end

  // A count that differs for every link
  assign count = {29'd0, cnt_link} * 32'h9e37_79b1 + 32'h0001_0001;

  always_comb begin
    if (cnt_link == link_before)
      assume (cnt_value == count);
  end

  always_ff @(posedge clk) begin
    if (edges == 2'd3 && count_before && !in_count && !rst_before && !hresp)
      assert (hrdata == (count_sum ? count + count : count));
  end

  always_ff @(posedge clk) begin
    cover (edges == 2'd3 && count_before && !in_count && !rst_before && !hresp && count_sum);
  end

endmodule

bind dirchk_ahb dirchk_ahb_hold u_hold (
  .clk       (clk),
  .rst       (rst),
  .in_count  (phase == DP_COUNT),
  .count_sum (count_sum),
  .hresp     (hresp),
  .cnt_link  (cnt_link),
  .cnt_value (cnt_value),
  .hrdata    (hrdata)
);
