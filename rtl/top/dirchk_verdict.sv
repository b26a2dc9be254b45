// ============================================================================
// dirchk_verdict.sv        Verdict and violation output registers
// ============================================================================

module dirchk_verdict
  import dirchk_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  input  logic                      bypass_valid,
  input  logic [2:0]                bypass_link,
  // Only a marker sets kind[3], and markers make no verdict.
  /* verilator lint_off UNUSEDSIGNAL */
  input  evt_kind_t                 bypass_kind,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [TS_W-1:0]           bypass_ts,
  input  logic [INDEX_W-1:0]        bypass_index,
  input  logic [FLAGS_W-1:0]        bypass_flags,

  input  logic [3:0][1:0]           bank_class,
  input  logic [3:0][2:0]           bank_other,
  input  logic [3:0][FLAGS_W-1:0]   bank_flags,

  output logic                      vrd_valid,
  output logic [2:0]                vrd_link,
  output logic [2:0]                vrd_kind,
  output logic [TS_W-1:0]           vrd_ts,
  output logic [INDEX_W-1:0]        vrd_index,
  output logic [1:0]                vrd_class,
  output logic [2:0]                vrd_other,
  output logic [FLAGS_W-1:0]        vrd_flags,

  output logic                      viol_valid,
  output logic [63:0]               viol_entry
);

  // ---------------------------------------------------------------- bank results
  // A bank drives zeros in every cycle without a verdict, and only one event
  // reaches this stage per cycle, so a plain OR merges the results.
  logic [1:0]         any_class;
  logic [2:0]         any_other;
  logic [FLAGS_W-1:0] any_flags;
  logic               violation;

  always_comb begin
    any_class = '0;
    any_other = '0;
    any_flags = bypass_flags;
    for (int bank = 0; bank < 4; bank++) begin
      any_class = any_class | bank_class[bank];
      any_other = any_other | bank_other[bank];
      any_flags = any_flags | bank_flags[bank];
    end
  end

  assign violation = bypass_valid & (any_class != VIOL_NONE);

  // ---------------------------------------------------------------- east pins
  always_ff @(posedge clk) begin
    if (rst) begin
      vrd_valid <= 1'b0;
    end else begin
      vrd_valid <= bypass_valid;
    end
    vrd_link  <= bypass_link;
    vrd_kind  <= bypass_kind[2:0];
    vrd_ts    <= bypass_ts;
    vrd_index <= bypass_index;
    vrd_class <= any_class;
    vrd_other <= any_other;
    vrd_flags <= any_flags;
  end

  // ---------------------------------------------------------------- violation log entry
  always_ff @(posedge clk) begin
    if (rst) begin
      viol_valid <= 1'b0;
    end else begin
      viol_valid <= violation;
    end
    viol_entry <= {3'b000, any_other, any_class, bypass_link, bypass_index, bypass_ts};
  end

endmodule
