// ============================================================================
// dirchk_log.sv            Violation log, count and log SRAM port
// ============================================================================

module dirchk_log
  import dirchk_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             clear,

  // violations
  input  logic             viol_valid,
  input  logic [63:0]      viol_entry,
  output logic [CNT_W-1:0] log_count,

  // reads
  input  logic             read_req,
  input  logic [7:0]       read_index,
  input  logic             read_hi,
  output logic             read_done,
  output logic [31:0]      read_data,

  // log SRAM
  output logic             sram_ce,
  output logic             sram_we,
  output logic [7:0]       sram_addr,
  output logic [63:0]      sram_wdata,
  input  logic [63:0]      sram_rdata
);

  logic        log_full;
  logic        accept;
  logic        entry_valid;
  logic [63:0] entry;
  logic [7:0]  entry_slot;
  logic        read_issue;
  logic        read_busy;
  logic        read_hit;

  // ---------------------------------------------------------------- count
  assign log_full = |log_count[CNT_W-1:8];

  always_ff @(posedge clk) begin
    if (rst)
      log_count <= '0;
    else if (clear)
      log_count <= {{(CNT_W-1){1'b0}}, viol_valid};
    else if (viol_valid && !(&log_count))
      log_count <= log_count + 1'b1;
  end

  // ---------------------------------------------------------------- queue
  // One entry is enough: writes have priority over reads, so the entry is
  // always written in the cycle after it is taken. A violation that arrives
  // with a clear is the first of the new log.
  assign accept = viol_valid & (clear | ~log_full);

  always_ff @(posedge clk) begin
    if (rst)
      entry_valid <= 1'b0;
    else
      entry_valid <= accept;
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      entry      <= viol_entry;
      entry_slot <= clear ? 8'd0 : log_count[7:0];
    end
  end

  // ---------------------------------------------------------------- SRAM port
  assign read_issue = read_req & ~read_busy & ~read_done & ~entry_valid & ~clear;
  assign sram_ce    = entry_valid | read_issue;
  assign sram_we    = entry_valid;
  assign sram_addr  = entry_valid ? entry_slot : read_index;
  assign sram_wdata = entry;

  // ---------------------------------------------------------------- reads
  // read_done holds until the fab side drops read_req, so the slower clock
  // always sees it.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_busy <= 1'b0;
      read_done <= 1'b0;
    end else begin
      read_busy <= read_issue;
      read_done <= read_req & (read_done | read_busy);
    end
  end

  // Slots at or above the count hold words from before the last clear.
  always_ff @(posedge clk) begin
    if (read_issue)
      read_hit <= log_full | (read_index < log_count[7:0]);
    if (read_busy)
      read_data <= read_hit ? (read_hi ? sram_rdata[63:32] : sram_rdata[31:0]) : 32'd0;
  end

  // ---------------------------------------------------------------- checks
  // overflow: a held entry must be written in the same cycle
  always @(posedge clk) begin
    if (!rst)
      assert (!entry_valid || (sram_ce && sram_we));
  end

endmodule
