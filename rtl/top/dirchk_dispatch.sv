// ============================================================================
// dirchk_dispatch.sv       Root release, bank select and bypass
// ============================================================================

module dirchk_dispatch
  import dirchk_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  hold,
  input  logic [BASE_W-1:0]     window_base,
  input  logic                  window_write,

  input  logic                  root_valid,
  input  logic [2:0]            root_link,
  input  evt_t                  root_event,
  output logic                  root_pop,
  output logic                  idle,

  output logic [3:0]            bank_valid,
  output evt_kind_t             bank_kind,
  output logic [2:0]            bank_host,
  output logic [INDEX_W-1:2]    bank_index,

  output logic                  bypass_valid,
  output logic [2:0]            bypass_link,
  output evt_kind_t             bypass_kind,
  output logic [TS_W-1:0]       bypass_ts,
  output logic [INDEX_W-1:0]    bypass_index,
  output logic [FLAGS_W-1:0]    bypass_flags
);

  // Four stages behind the root output register match B0 to B2 and the
  // bank verdict register.
  localparam int BYPASS_STAGES = 4;

  typedef struct packed {
    logic [2:0]         link;
    evt_kind_t          kind;
    logic [TS_W-1:0]    ts;
    logic [INDEX_W-1:0] index;
    logic               late;
    logic               outside;
  } release_t;

  // ---------------------------------------------------------------- window base
  // The base is sampled with its write, so an event chosen in the cycle of
  // window_write still sees the old window.
  logic [BASE_W-1:0] base;

  always_ff @(posedge clk) begin
    if (rst | window_write) begin
      base <= window_base;
    end
  end

  // ---------------------------------------------------------------- choice
  logic [1:0]      head_bank;
  logic [3:0]      bank_taken;
  logic            choose;
  logic            in_window;
  logic            late;
  logic            newest_valid;
  logic [TS_W-1:0] newest_ts;

  // The hold applies to the bank bits of every event, inside the window or
  // not, so that the choice waits for neither compare.
  assign head_bank = root_event.line[1:0];
  assign choose    = root_valid & ~hold & ~bank_taken[head_bank];
  assign root_pop  = choose;
  assign in_window = root_event.line[LINE_W-1:INDEX_W] == base;
  assign late      = newest_valid & ts_older(root_event.ts, newest_ts);

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_taken <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        bank_taken[bank] <= choose & (head_bank == 2'(bank));
      end
    end
  end

  // newest released timestamp
  // A late event leaves newest_ts as it is, so that the events queued behind
  // it on a rejoining link are flagged as well.
  always_ff @(posedge clk) begin
    if (rst) begin
      newest_valid <= 1'b0;
    end else if (choose) begin
      newest_valid <= 1'b1;
    end
    if (choose & ~late) begin
      newest_ts <= root_event.ts;
    end
  end

  // ---------------------------------------------------------------- root output register
  // Data registers from here to the east pins load in every cycle and are
  // qualified by their valid bits, which saves an enable mux on each bit.
  logic     out_valid;
  release_t out_release;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid  <= 1'b0;
      bank_valid <= '0;
    end else begin
      out_valid <= choose;
      for (int bank = 0; bank < 4; bank++) begin
        bank_valid[bank] <= choose & in_window & ~late & (head_bank == 2'(bank));
      end
    end
    out_release.link    <= root_link;
    out_release.kind    <= root_event.kind;
    out_release.ts      <= root_event.ts;
    out_release.index   <= root_event.line[INDEX_W-1:0];
    out_release.late    <= late;
    out_release.outside <= ~in_window;
  end

  assign idle       = ~out_valid;
  assign bank_kind  = out_release.kind;
  assign bank_host  = out_release.link;
  assign bank_index = out_release.index[INDEX_W-1:2];

  // ---------------------------------------------------------------- bypass
  // Every event takes the bypass, which carries its fields to the verdict
  // register. A bank that checks the event adds its result there.
  logic     [BYPASS_STAGES-1:0] stage_valid;
  release_t [BYPASS_STAGES-1:0] stage_release;
  release_t                     last_release;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[BYPASS_STAGES-2:0], out_valid};
    end
    stage_release <= {stage_release[BYPASS_STAGES-2:0], out_release};
  end

  assign last_release = stage_release[BYPASS_STAGES-1];
  assign bypass_valid = stage_valid[BYPASS_STAGES-1];
  assign bypass_link  = last_release.link;
  assign bypass_kind  = last_release.kind;
  assign bypass_ts    = last_release.ts;
  assign bypass_index = last_release.index;

  always_comb begin
    bypass_flags               = '0;
    bypass_flags[FLAG_OUTSIDE] = last_release.outside;
    bypass_flags[FLAG_LATE]    = last_release.late;
  end

endmodule
