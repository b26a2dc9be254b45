// ============================================================================
// dirchk_port_write.sv     FIFO write end, rows and markers
// ============================================================================

module dirchk_port_write
  import dirchk_pkg::*;
#(
  parameter int ENTRY_W = 1 + 2 * SLOT_W,
  parameter int PTR_W   = 5
) (
  input  logic                                clk,
  input  logic                                test_enable,
  input  logic                                write_hold,
  input  logic                                write_clear,

  // L4 entry registers
  input  logic                                entry_events,
  input  logic                                entry_two,
  input  logic [SLOT_W-1:0]                   entry_first,
  input  logic [SLOT_W-1:0]                   entry_second,
  input  logic [TS_W-1:0]                     newest_ts,
  input  logic                                newest_valid,

  // pointers
  input  logic [PTR_W-1:0]                    rptr_gray,
  output logic [PTR_W-1:0]                    wptr_gray,

  // rows, read in the core domain
  output logic [FIFO_DEPTH-1:0][ENTRY_W-1:0]  rows,

  // drop counts
  output logic                                drop_first,
  output logic                                drop_second
);

  localparam int ADDR_W = PTR_W - 1;

  logic [PTR_W-1:0]  rptr_sync;
  logic [PTR_W-1:0]  wptr_bin;

  dirchk_sync #(.WIDTH(PTR_W)) u_rptr_sync (
    .clk      (clk),
    .async_in (rptr_gray),
    .sync_out (rptr_sync)
  );

  // --------------------------------------------------------------------------
  // L5 write decision
  // --------------------------------------------------------------------------

  logic              empty;
  logic              full;
  logic              advanced;
  logic              write;
  logic [TS_W-1:0]   sent_ts;
  logic              sent_valid;

  assign empty    = wptr_gray == rptr_sync;
  assign full     = wptr_gray == {~rptr_sync[PTR_W-1:PTR_W-2], rptr_sync[PTR_W-3:0]};
  assign advanced = !sent_valid || newest_ts != sent_ts;

  // a marker only into an empty FIFO, so a marker is never dropped
  assign write = !write_hold && (entry_events ? !full : newest_valid && empty && advanced);

  assign drop_first  = !write_hold && entry_events && full;
  assign drop_second = drop_first && entry_two;

  always_ff @(posedge clk) begin
    if (write_hold) begin
      sent_valid <= 1'b0;
    end else if (write) begin
      sent_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      sent_ts <= newest_ts;
    end
  end

  // --------------------------------------------------------------------------
  // Write pointer
  // --------------------------------------------------------------------------

  logic [PTR_W-1:0]  wptr_next;

  assign wptr_next = wptr_bin + 1'b1;

  always_ff @(posedge clk) begin
    if (write_clear) begin
      wptr_bin  <= '0;
      wptr_gray <= '0;
    end else if (write) begin
      wptr_bin  <= wptr_next;
      wptr_gray <= wptr_next ^ (wptr_next >> 1);
    end
  end

  // --------------------------------------------------------------------------
  // Rows
  // --------------------------------------------------------------------------

  logic [SLOT_W-1:0]   row_first;
  logic [ENTRY_W-1:0]  row_data;

  // a marker carries the newest timestamp and names line 0 of group 0
  assign row_first = entry_events ? entry_first : {EVT_MARKER, newest_ts, GROUP_W'(0), 4'b0001};

  assign row_data = {entry_two, entry_second, row_first};

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_row
    localparam logic [ADDR_W-1:0] ROW = ADDR_W'(i);

    logic                row_clk;
    logic [ENTRY_W-1:0]  row;

    dirchk_clk_gate u_gate (
      .clk         (clk),
      .enable      (write && wptr_bin[ADDR_W-1:0] == ROW),
      .test_enable (test_enable),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row <= row_data;
    end

    assign rows[i] = row;
  end

endmodule
