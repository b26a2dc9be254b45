// ============================================================================
// dirchk_merge.sv          Eight-link timestamp merge tree
// ============================================================================

module dirchk_merge
  import dirchk_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  input  logic [LINKS-1:0]      evt_valid,
  input  evt_t [LINKS-1:0]      evt_data,
  output logic [LINKS-1:0]      evt_pop,
  input  logic [LINKS-1:0]      lnk_live,

  output logic                  root_valid,
  output logic [2:0]            root_link,
  output evt_t                  root_event,
  input  logic                  root_pop
);

  localparam int LEAVES = LINKS / 2;
  localparam int IDLE_W = 8;

  // ---------------------------------------------------------------- leaf inputs
  logic [LINKS-1:0]              head_valid;
  logic [LINKS-1:0]              head_marker;
  logic [LINKS-1:0]              shown;
  logic [LINKS-1:0]              idle_expired;
  logic [LINKS-1:0]              bound_inf;
  logic [LINKS-1:0]              bound_none;
  logic [LINKS-1:0][TS_W-1:0]    bound_ts;
  logic [LINKS-1:0][IDLE_W-1:0]  idle_count;

  for (genvar link = 0; link < LINKS; link++) begin : g_link
    assign head_valid[link]   = evt_valid[link] & lnk_live[link] & ~rst;
    assign head_marker[link]  = evt_data[link].kind == EVT_MARKER;
    assign idle_expired[link] = &idle_count[link];
    assign bound_inf[link]    = ~lnk_live[link] | idle_expired[link];
    assign bound_none[link]   = ~shown[link] & ~bound_inf[link];

    // A link that has shown nothing since reset or since lnk_live rose
    // blocks the others until it delivers or has been idle for 256 cycles.
    always_ff @(posedge clk) begin
      if (rst | ~lnk_live[link]) begin
        shown[link]      <= 1'b0;
        idle_count[link] <= '0;
      end else if (head_valid[link]) begin
        shown[link]      <= 1'b1;
        idle_count[link] <= '0;
      end else if (!idle_expired[link]) begin
        idle_count[link] <= idle_count[link] + 1'b1;
      end
    end

    // The stored bound follows the head while it is valid and is used only
    // once the head has gone, so it needs no term from the late evt_pop.
    always_ff @(posedge clk) begin
      if (head_valid[link]) begin
        bound_ts[link] <= evt_data[link].ts;
      end
    end
  end

  // ---------------------------------------------------------------- leaf nodes
  logic [LEAVES-1:0]            leaf_valid;
  logic [LEAVES-1:0][2:0]       leaf_link;
  evt_t [LEAVES-1:0]            leaf_event;
  logic [LEAVES-1:0]            leaf_pop;
  logic [LEAVES-1:0][TS_W-1:0]  leaf_bound_ts;
  logic [LEAVES-1:0]            leaf_bound_inf;
  logic [LEAVES-1:0]            leaf_bound_none;

  for (genvar leaf = 0; leaf < LEAVES; leaf++) begin : g_leaf
    dirchk_merge_node #(
      .LEAF           (1'b1)
    ) u_node (
      .clk            (clk),
      .rst            (rst),
      .a_valid        (head_valid[2*leaf]),
      .a_marker       (head_marker[2*leaf]),
      .a_link         (3'(2*leaf)),
      .a_event        (evt_data[2*leaf]),
      .a_bound_ts     (bound_ts[2*leaf]),
      .a_bound_inf    (bound_inf[2*leaf]),
      .a_bound_none   (bound_none[2*leaf]),
      .a_pop          (evt_pop[2*leaf]),
      .b_valid        (head_valid[2*leaf+1]),
      .b_marker       (head_marker[2*leaf+1]),
      .b_link         (3'(2*leaf+1)),
      .b_event        (evt_data[2*leaf+1]),
      .b_bound_ts     (bound_ts[2*leaf+1]),
      .b_bound_inf    (bound_inf[2*leaf+1]),
      .b_bound_none   (bound_none[2*leaf+1]),
      .b_pop          (evt_pop[2*leaf+1]),
      .out_valid      (leaf_valid[leaf]),
      .out_link       (leaf_link[leaf]),
      .out_event      (leaf_event[leaf]),
      .out_pop        (leaf_pop[leaf]),
      .out_bound_ts   (leaf_bound_ts[leaf]),
      .out_bound_inf  (leaf_bound_inf[leaf]),
      .out_bound_none (leaf_bound_none[leaf])
    );
  end

  // ---------------------------------------------------------------- middle nodes
  // Each parent rebuilds a child's link number from the child's position and
  // its choice bits. The upper bits of a child's output link are constant,
  // and synthesis removes those registers.
  logic [1:0]                   middle_valid;
  logic [1:0][2:0]              middle_link;
  evt_t [1:0]                   middle_event;
  logic [1:0]                   middle_pop;
  logic [1:0][TS_W-1:0]         middle_bound_ts;
  logic [1:0]                   middle_bound_inf;
  logic [1:0]                   middle_bound_none;

  for (genvar middle = 0; middle < 2; middle++) begin : g_middle
    dirchk_merge_node u_node (
      .clk            (clk),
      .rst            (rst),
      .a_valid        (leaf_valid[2*middle]),
      .a_marker       (1'b0),
      .a_link         ({2'(2*middle), leaf_link[2*middle][0]}),
      .a_event        (leaf_event[2*middle]),
      .a_bound_ts     (leaf_bound_ts[2*middle]),
      .a_bound_inf    (leaf_bound_inf[2*middle]),
      .a_bound_none   (leaf_bound_none[2*middle]),
      .a_pop          (leaf_pop[2*middle]),
      .b_valid        (leaf_valid[2*middle+1]),
      .b_marker       (1'b0),
      .b_link         ({2'(2*middle+1), leaf_link[2*middle+1][0]}),
      .b_event        (leaf_event[2*middle+1]),
      .b_bound_ts     (leaf_bound_ts[2*middle+1]),
      .b_bound_inf    (leaf_bound_inf[2*middle+1]),
      .b_bound_none   (leaf_bound_none[2*middle+1]),
      .b_pop          (leaf_pop[2*middle+1]),
      .out_valid      (middle_valid[middle]),
      .out_link       (middle_link[middle]),
      .out_event      (middle_event[middle]),
      .out_pop        (middle_pop[middle]),
      .out_bound_ts   (middle_bound_ts[middle]),
      .out_bound_inf  (middle_bound_inf[middle]),
      .out_bound_none (middle_bound_none[middle])
    );
  end

  // ---------------------------------------------------------------- root node
  // The root has no parent, so its bound outputs stay open.
  /* verilator lint_off PINCONNECTEMPTY */
  dirchk_merge_node u_root (
    .clk            (clk),
    .rst            (rst),
    .a_valid        (middle_valid[0]),
    .a_marker       (1'b0),
    .a_link         ({1'b0, middle_link[0][1:0]}),
    .a_event        (middle_event[0]),
    .a_bound_ts     (middle_bound_ts[0]),
    .a_bound_inf    (middle_bound_inf[0]),
    .a_bound_none   (middle_bound_none[0]),
    .a_pop          (middle_pop[0]),
    .b_valid        (middle_valid[1]),
    .b_marker       (1'b0),
    .b_link         ({1'b1, middle_link[1][1:0]}),
    .b_event        (middle_event[1]),
    .b_bound_ts     (middle_bound_ts[1]),
    .b_bound_inf    (middle_bound_inf[1]),
    .b_bound_none   (middle_bound_none[1]),
    .b_pop          (middle_pop[1]),
    .out_valid      (root_valid),
    .out_link       (root_link),
    .out_event      (root_event),
    .out_pop        (root_pop),
    .out_bound_ts   (),
    .out_bound_inf  (),
    .out_bound_none ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
