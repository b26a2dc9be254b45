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

  typedef enum logic [3:0] {
    DP_IDLE,
    DP_WRITE,
    DP_CORE,
    DP_COUNT,
    DP_LOG,
    DP_ERROR,
    DP_ERROR_END,
    DP_HELD,
    DP_HELD_LATE
  } phase_t;

  phase_t      phase;
  phase_t      phase_next;
  phase_t      start_phase;
  phase_t      held_phase;
  logic        hold_started;
  logic [10:2] address;
  logic        count_sum;
  logic [1:0]  count_step;
  logic [31:0] count_other;
  logic        live_lost;
  logic [31:0] window_lo;
  logic        window_hi;

  logic [2:0]  word;
  logic        aligned;
  logic        low_rw;
  logic        low_ro;
  logic        in_count;
  logic        in_log;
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
  assign in_log   = haddr[11];
  assign write_ok = aligned && hwrite && low_rw;
  assign read_ok  = aligned && !hwrite && (low_rw || low_ro || in_count || in_log);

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
        finish = (count_step == 2'd3) || ((count_step == 2'd1) && !count_sum);
        fail   = live_lost || !link_live;
      end
      DP_LOG: begin
        finish = core_rst || log_done;
        fail   = core_rst;
      end
      default: ;
    endcase
  end

  always_comb begin
    start_phase = DP_IDLE;
    if (!(write_ok || read_ok))
      start_phase = DP_ERROR;
    else if (hwrite)
      start_phase = DP_WRITE;
    else if (low_ro)
      start_phase = DP_CORE;
    else if (in_count)
      start_phase = DP_COUNT;
    else if (in_log)
      start_phase = DP_LOG;
  end

  // A transfer that starts in the two cycles after fab_rst_n rises meets the
  // synchronized reset, so it is held with HREADYOUT low until the reset ends.
  // A hold that meets a third reset edge did not come from that window and
  // is dropped. The reset branch reads only the bus and hold_started, because
  // phase and hreadyout have no reset value and would keep each other unknown
  // from power-up in a four-state simulation.
  always_comb begin
    phase_next = phase;
    if (rst) begin
      if (accept)
        phase_next = DP_HELD;
      else if (hold_started)
        phase_next = DP_HELD_LATE;
      else
        phase_next = DP_IDLE;
    end else if (hreadyout) begin
      if (accept)
        phase_next = start_phase;
      else
        phase_next = DP_IDLE;
    end else if ((phase == DP_HELD) || (phase == DP_HELD_LATE)) begin
      phase_next = held_phase;
    end else if (phase == DP_ERROR) begin
      phase_next = DP_ERROR_END;
    end else if (finish) begin
      if (fail)
        phase_next = DP_ERROR;
      else
        phase_next = DP_IDLE;
    end
  end

  always_ff @(posedge clk) begin
    phase        <= phase_next;
    hold_started <= rst && accept;
    hreadyout    <= (phase_next == DP_IDLE) || (phase_next == DP_WRITE) || (phase_next == DP_ERROR_END);
    hresp        <= (phase_next == DP_ERROR) || (phase_next == DP_ERROR_END);
    log_req      <= (phase_next == DP_LOG);
    if (accept)
      held_phase <= start_phase;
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

  // A core_clk flop gives a fab_clk flop only 1 ns, too little for the
  // 32-bit add, so the second counter is registered here first.
  always_ff @(posedge clk) begin
    count_other <= cnt_value;
  end

  always_ff @(posedge clk) begin
    case (phase)
      DP_CORE: begin
        hrdata <= address[4] ? log_count : status;
      end
      DP_COUNT: begin
        if (count_step == 2'd1)
          hrdata <= cnt_value;
        else if (count_step == 2'd3)
          hrdata <= hrdata + count_other;
      end
      DP_LOG: begin
        hrdata <= log_data;
      end
      DP_HELD, DP_HELD_LATE: begin
        hrdata <= '0;
      end
      default: begin
        if (accept)
          hrdata <= local_data;
      end
    endcase
  end

endmodule
