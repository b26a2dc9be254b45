// ============================================================================
// dirchk_ahb.sv            AHB-Lite register slave on fab_clk
// ============================================================================

module dirchk_ahb
  import dirchk_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  // AHB-Lite
  input  logic              hsel,
  input  logic [11:0]       haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]        htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              hwrite,
  input  logic [2:0]        hsize,
  input  logic              hready,
  input  logic [31:0]       hwdata,
  output logic [31:0]       hrdata,
  output logic              hreadyout,
  output logic              hresp,

  // registers
  output logic [BASE_W-1:0] window_base,
  output logic              window_toggle,
  output logic              clear_toggle,

  // core_clk state
  input  logic              core_rst,
  input  logic              sweep_running,
  input  logic [LINKS-1:0]  lnk_live,
  input  logic [CNT_W-1:0]  log_count,

  // counter reads
  output logic [3:0]        cnt_sel,
  output logic [2:0]        cnt_link,
  input  logic [CNT_W-1:0]  cnt_value,

  // log reads
  output logic              log_req,
  output logic [7:0]        log_index,
  output logic              log_hi,
  input  logic              log_done,
  input  logic [31:0]       log_data
);

  typedef enum logic [2:0] {
    DP_IDLE,
    DP_WRITE,
    DP_CORE,
    DP_COUNT,
    DP_LOG,
    DP_ERROR
  } phase_t;

  phase_t      phase;
  logic [10:2] address;
  logic        count_sum;
  logic [1:0]  count_step;
  logic        live_lost;
  logic [31:0] window_lo;
  logic        window_hi;

  logic [2:0]  word;
  logic        aligned;
  logic        low_rw;
  logic        low_ro;
  logic        in_count;
  logic        write_ok;
  logic        read_ok;
  logic        accept;
  logic        write_lo;
  logic        write_hi;
  logic        write_control;
  logic [31:0] window_lo_next;
  logic        window_hi_next;
  logic [31:0] local_data;
  logic [31:0] status;
  logic        link_live;
  logic        finish;
  logic        fail;

  // ---------------------------------------------------------------- address decode
  assign word     = haddr[4:2];
  assign aligned  = (hsize == 3'd2) && (haddr[1:0] == 2'd0);
  assign low_rw   = (haddr[11:5] == 7'd0) && (word <= 3'd2);
  assign low_ro   = (haddr[11:5] == 7'd0) && ((word == 3'd3) || (word == 3'd4));
  assign in_count = (haddr[11:8] == 4'd1) && (word != 3'd7);
  assign write_ok = aligned && hwrite && low_rw;
  assign read_ok  = aligned && !hwrite && (low_rw || low_ro || in_count || haddr[11]);

  // hreadyout is high only in a cycle that can end a data phase
  assign accept = hsel && hready && htrans[1] && hreadyout;

  // ---------------------------------------------------------------- data phase
  assign link_live = lnk_live[cnt_link];

  always_comb begin
    finish = 1'b0;
    fail   = 1'b0;
    case (phase)
      DP_CORE: begin
        finish = 1'b1;
        fail   = core_rst;
      end
      DP_COUNT: begin
        finish = (count_step == 2'd2) || ((count_step == 2'd1) && !count_sum);
        fail   = live_lost || !link_live;
      end
      DP_LOG: begin
        finish = core_rst || log_done;
        fail   = core_rst;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase     <= DP_IDLE;
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
      log_req   <= 1'b0;
    end else if (hreadyout) begin
      phase     <= DP_IDLE;
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
      if (accept) begin
        if (!(write_ok || read_ok)) begin
          phase     <= DP_ERROR;
          hreadyout <= 1'b0;
          hresp     <= 1'b1;
        end else if (hwrite) begin
          phase     <= DP_WRITE;
        end else if (low_ro) begin
          phase     <= DP_CORE;
          hreadyout <= 1'b0;
        end else if (in_count) begin
          phase     <= DP_COUNT;
          hreadyout <= 1'b0;
        end else if (haddr[11]) begin
          phase     <= DP_LOG;
          hreadyout <= 1'b0;
          log_req   <= 1'b1;
        end
      end
    end else if (phase == DP_ERROR) begin
      phase     <= DP_IDLE;
      hreadyout <= 1'b1;
    end else if (finish) begin
      hreadyout <= !fail;
      hresp     <= fail;
      log_req   <= 1'b0;
      if (fail)
        phase <= DP_ERROR;
      else
        phase <= DP_IDLE;
    end
  end

  // ---------------------------------------------------------------- transfer fields
  always_ff @(posedge clk) begin
    if (accept) begin
      address    <= haddr[10:2];
      cnt_sel    <= {1'b0, word} + {3'd0, word != 3'd0};
      count_sum  <= (word == 3'd0) || (word == 3'd6);
      count_step <= 2'd0;
      live_lost  <= 1'b0;
    end else if (phase == DP_COUNT) begin
      count_step <= count_step + 2'd1;
      live_lost  <= live_lost || !link_live;
      if (count_step == 2'd0 && count_sum)
        cnt_sel <= cnt_sel + 4'd1;
    end
  end

  assign cnt_link  = address[7:5];
  assign log_index = address[10:3];
  assign log_hi    = address[2];

  // ---------------------------------------------------------------- registers
  assign write_lo       = (phase == DP_WRITE) && (address[3:2] == 2'd0);
  assign write_hi       = (phase == DP_WRITE) && (address[3:2] == 2'd1);
  assign write_control  = (phase == DP_WRITE) && (address[3:2] == 2'd2);
  assign window_lo_next = write_lo ? hwdata : window_lo;
  assign window_hi_next = write_hi ? hwdata[0] : window_hi;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_lo     <= '0;
      window_hi     <= 1'b0;
      window_toggle <= 1'b0;
      clear_toggle  <= 1'b0;
    end else begin
      window_lo <= window_lo_next;
      window_hi <= window_hi_next;
      if (write_lo || write_hi)
        window_toggle <= !window_toggle;
      if (write_control && hwdata[0])
        clear_toggle <= !clear_toggle;
    end
  end

  assign window_base = {window_hi, window_lo};

  // ---------------------------------------------------------------- read data
  // A local read takes the value that a write ending in the same cycle leaves.
  assign local_data = word[1] ? 32'd0 : (word[0] ? {31'd0, window_hi_next} : window_lo_next);
  assign status     = {16'd0, lnk_live, 7'd0, sweep_running};

  always_ff @(posedge clk) begin
    case (phase)
      DP_CORE:  hrdata <= address[4] ? log_count : status;
      DP_COUNT: hrdata <= cnt_value + (count_step[1] ? hrdata : 32'd0);
      DP_LOG:   hrdata <= log_data;
      default: begin
        if (accept)
          hrdata <= local_data;
      end
    endcase
  end

endmodule
