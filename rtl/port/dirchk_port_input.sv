// ============================================================================
// dirchk_port_input.sv     Link input registers and record decode
// ============================================================================

module dirchk_port_input
  import dirchk_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                test_enable,

  // west pins
  input  logic                m2s_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]        m2s_rec,
  input  logic                s2m_valid,
  input  logic [127:0]        s2m_rec,
  /* verilator lint_on UNUSEDSIGNAL */

  // L1 keys for the table searches
  output logic [TAG_W-1:0]    m2s_tag_l1,
  output logic [BITAG_W-1:0]  m2s_bitag_l1,
  output logic [TAG_W-1:0]    s2m_tag_l1,
  output logic [BITAG_W-1:0]  s2m_bitag_l1,

  // L2 M2S record
  output logic                m2s_valid_l2,
  output logic [TS_W-1:0]     m2s_ts_l2,
  output logic [LINE_W-1:0]   m2s_line_l2,
  output logic [3:0]          m2s_lines_l2,
  output logic [TAG_W-1:0]    m2s_tag_l2,
  output logic                m2s_alloc_l2,
  output logic                m2s_req_e_l2,
  output logic                m2s_evict_l2,
  output logic                m2s_birsp_l2,
  output logic                m2s_birsp_i_l2,
  output logic                m2s_birsp_e_l2,

  // L2 S2M record
  output logic                s2m_valid_l2,
  output logic [TS_W-1:0]     s2m_ts_l2,
  output logic [GROUP_W-1:0]  s2m_group_l2,
  output logic [3:0]          s2m_lines_l2,
  output logic                s2m_block_l2,
  output logic [BITAG_W-1:0]  s2m_bitag_l2,
  output logic                s2m_cmp_l2,
  output logic                s2m_grant_l2,
  output logic                s2m_grant_e_l2,
  output logic                s2m_bisnp_l2
);

  // --------------------------------------------------------------------------
  // L1 input registers
  // --------------------------------------------------------------------------

  logic                m2s_valid_l1;
  logic [TS_W-1:0]     m2s_ts_l1;
  logic [2:0]          m2s_class_l1;
  logic [3:0]          m2s_opcode_l1;
  logic [2:0]          m2s_snoop_l1;
  logic [1:0]          m2s_metaf_l1;
  logic [1:0]          m2s_metav_l1;
  logic [LINE_W-1:0]   m2s_line_l1;

  logic                s2m_valid_l1;
  logic [TS_W-1:0]     s2m_ts_l1;
  logic [2:0]          s2m_class_l1;
  logic [3:0]          s2m_opcode_l1;
  logic [LINE_W-1:0]   s2m_line_l1;

  always_ff @(posedge clk) begin
    if (rst) begin
      m2s_valid_l1 <= 1'b0;
      s2m_valid_l1 <= 1'b0;
    end else begin
      m2s_valid_l1 <= m2s_valid;
      s2m_valid_l1 <= s2m_valid;
    end
  end

  // M2S sends an Idle record in every empty cycle, so only its timestamp and
  // class load on every record. The other fields load only with a record
  // that carries them, and the S2M fields only with a valid record. The S2M
  // snoop and meta fields carry nothing that the partition uses, so they
  // have no register.
  logic m2s_l1_clk;
  logic s2m_l1_clk;

  always_ff @(posedge clk) begin
    m2s_ts_l1    <= m2s_rec[REC_TS_LO    +: TS_W];
    m2s_class_l1 <= m2s_rec[REC_CLASS_LO +: 3];
  end

  dirchk_clk_gate u_m2s_l1_gate (
    .clk         (clk),
    .enable      (m2s_valid && m2s_rec[REC_CLASS_LO +: 3] != CLASS_IDLE),
    .test_enable (test_enable),
    .gated_clk   (m2s_l1_clk)
  );

  dirchk_clk_gate u_s2m_l1_gate (
    .clk         (clk),
    .enable      (s2m_valid),
    .test_enable (test_enable),
    .gated_clk   (s2m_l1_clk)
  );

  always_ff @(posedge m2s_l1_clk) begin
    m2s_opcode_l1 <= m2s_rec[REC_OPCODE_LO +: 4];
    m2s_snoop_l1  <= m2s_rec[REC_SNOOP_LO +: 3];
    m2s_metaf_l1  <= m2s_rec[REC_METAF_LO +: 2];
    m2s_metav_l1  <= m2s_rec[REC_METAV_LO +: 2];
    m2s_tag_l1    <= m2s_rec[REC_TAG_LO   +: TAG_W];
    m2s_bitag_l1  <= m2s_rec[REC_BITAG_LO +: BITAG_W];
    m2s_line_l1   <= m2s_rec[REC_LINE_LO  +: LINE_W];
  end

  always_ff @(posedge s2m_l1_clk) begin
    s2m_ts_l1     <= s2m_rec[REC_TS_LO    +: TS_W];
    s2m_class_l1  <= s2m_rec[REC_CLASS_LO +: 3];
    s2m_opcode_l1 <= s2m_rec[REC_OPCODE_LO +: 4];
    s2m_tag_l1    <= s2m_rec[REC_TAG_LO   +: TAG_W];
    s2m_bitag_l1  <= s2m_rec[REC_BITAG_LO +: BITAG_W];
    s2m_line_l1   <= s2m_rec[REC_LINE_LO  +: LINE_W];
  end

  // --------------------------------------------------------------------------
  // L2 decode
  // --------------------------------------------------------------------------

  logic m2s_req;
  logic m2s_req_opcode;
  logic m2s_tracked_snoop;
  logic m2s_write_invalid;
  logic m2s_birsp_opcode;
  logic m2s_block_opcode;
  logic s2m_cmp_opcode;
  logic s2m_bisnp_opcode;
  logic s2m_block_opcode;

  // opcodes that the partition decodes
  always_comb begin
    case (m2s_opcode_l1)
      OP_MEM_INV, OP_MEM_RD, OP_MEM_RD_DATA, OP_MEM_RD_FWD, OP_MEM_WR_FWD,
      OP_MEM_SPEC_RD, OP_MEM_INV_NT, OP_MEM_CLN_EVCT:
        m2s_req_opcode = 1'b1;
      default:
        m2s_req_opcode = 1'b0;
    endcase

    case (m2s_opcode_l1)
      OP_BIRSP_I, OP_BIRSP_S, OP_BIRSP_E, OP_BIRSP_I_BLK, OP_BIRSP_S_BLK, OP_BIRSP_E_BLK:
        m2s_birsp_opcode = 1'b1;
      default:
        m2s_birsp_opcode = 1'b0;
    endcase

    case (m2s_opcode_l1)
      OP_BIRSP_I_BLK, OP_BIRSP_S_BLK, OP_BIRSP_E_BLK:
        m2s_block_opcode = 1'b1;
      default:
        m2s_block_opcode = 1'b0;
    endcase

    case (s2m_opcode_l1)
      OP_CMP, OP_CMP_S, OP_CMP_E, OP_CMP_M:
        s2m_cmp_opcode = 1'b1;
      default:
        s2m_cmp_opcode = 1'b0;
    endcase

    // BISnp opcodes follow the BIRsp numbering
    case (s2m_opcode_l1)
      4'd0, 4'd1, 4'd2, 4'd4, 4'd5, 4'd6:
        s2m_bisnp_opcode = 1'b1;
      default:
        s2m_bisnp_opcode = 1'b0;
    endcase

    // block BISnps
    case (s2m_opcode_l1)
      4'd4, 4'd5, 4'd6:
        s2m_block_opcode = 1'b1;
      default:
        s2m_block_opcode = 1'b0;
    endcase
  end

  assign m2s_req           = m2s_valid_l1 && m2s_class_l1 == CLASS_M2S_REQ && m2s_req_opcode;
  assign m2s_tracked_snoop   = m2s_snoop_l1 == SNP_DATA || m2s_snoop_l1 == SNP_INV;
  assign m2s_write_invalid = (m2s_opcode_l1 == OP_MEM_WR || m2s_opcode_l1 == OP_MEM_WR_PTL)
                             && m2s_metaf_l1 == META_FIELD_STATE
                             && m2s_metav_l1 == META_INVALID;

  // --------------------------------------------------------------------------
  // L2 lines of the group
  // --------------------------------------------------------------------------

  logic [3:0] m2s_lines;
  logic [3:0] s2m_lines;
  logic       s2m_block;

  // A block BIRsp names all four lines, every other M2S record the one line
  // that line[1:0] gives, which is LowAddr in a line BIRsp.
  assign m2s_lines = m2s_class_l1 == CLASS_M2S_BIRSP && m2s_block_opcode
                     ? 4'b1111
                     : 4'b0001 << m2s_line_l1[1:0];

  // A block BISnp with code 00 snoops line 0 alone and makes a line entry.
  assign s2m_block = s2m_block_opcode && s2m_line_l1[1:0] != 2'b00;

  always_comb begin
    s2m_lines = 4'b0001 << s2m_line_l1[1:0];
    if (s2m_block) begin
      case (s2m_line_l1[1:0])
        2'b01:   s2m_lines = 4'b0011;
        2'b10:   s2m_lines = 4'b1100;
        default: s2m_lines = 4'b1111;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // L2 registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      m2s_valid_l2 <= 1'b0;
      m2s_alloc_l2 <= 1'b0;
      m2s_req_e_l2 <= 1'b0;
      m2s_evict_l2 <= 1'b0;
      m2s_birsp_l2 <= 1'b0;
      s2m_valid_l2 <= 1'b0;
      s2m_cmp_l2   <= 1'b0;
      s2m_grant_l2 <= 1'b0;
      s2m_bisnp_l2 <= 1'b0;
    end else begin
      m2s_valid_l2 <= m2s_valid_l1;
      m2s_alloc_l2 <= m2s_req && m2s_tracked_snoop;
      m2s_req_e_l2 <= m2s_req && m2s_snoop_l1 == SNP_INV && m2s_opcode_l1 != OP_MEM_CLN_EVCT;
      m2s_evict_l2 <= (m2s_req && m2s_opcode_l1 == OP_MEM_CLN_EVCT)
                      || (m2s_valid_l1 && m2s_class_l1 == CLASS_M2S_RWD && m2s_write_invalid);
      m2s_birsp_l2 <= m2s_valid_l1 && m2s_class_l1 == CLASS_M2S_BIRSP && m2s_birsp_opcode;
      s2m_valid_l2 <= s2m_valid_l1;
      s2m_cmp_l2   <= s2m_valid_l1 && s2m_class_l1 == CLASS_S2M_NDR && s2m_cmp_opcode;
      s2m_grant_l2 <= s2m_valid_l1 && s2m_class_l1 == CLASS_S2M_NDR
                      && (s2m_opcode_l1 == OP_CMP_S || s2m_opcode_l1 == OP_CMP_E);
      s2m_bisnp_l2 <= s2m_valid_l1 && s2m_class_l1 == CLASS_S2M_BISNP && s2m_bisnp_opcode;
    end
  end

  logic m2s_l2_clk;
  logic s2m_l2_clk;

  always_ff @(posedge clk) begin
    m2s_ts_l2 <= m2s_ts_l1;
  end

  dirchk_clk_gate u_m2s_l2_gate (
    .clk         (clk),
    .enable      (m2s_valid_l1 && m2s_class_l1 != CLASS_IDLE),
    .test_enable (test_enable),
    .gated_clk   (m2s_l2_clk)
  );

  dirchk_clk_gate u_s2m_l2_gate (
    .clk         (clk),
    .enable      (s2m_valid_l1),
    .test_enable (test_enable),
    .gated_clk   (s2m_l2_clk)
  );

  always_ff @(posedge m2s_l2_clk) begin
    m2s_line_l2    <= m2s_line_l1;
    m2s_lines_l2   <= m2s_lines;
    m2s_tag_l2     <= m2s_tag_l1;
    m2s_birsp_i_l2 <= m2s_opcode_l1 == OP_BIRSP_I || m2s_opcode_l1 == OP_BIRSP_I_BLK;
    m2s_birsp_e_l2 <= m2s_opcode_l1 == OP_BIRSP_E || m2s_opcode_l1 == OP_BIRSP_E_BLK;
  end

  always_ff @(posedge s2m_l2_clk) begin
    s2m_ts_l2      <= s2m_ts_l1;
    s2m_group_l2   <= s2m_line_l1[LINE_W-1:2];
    s2m_lines_l2   <= s2m_lines;
    s2m_block_l2   <= s2m_block;
    s2m_bitag_l2   <= s2m_bitag_l1;
    s2m_grant_e_l2 <= s2m_opcode_l1 == OP_CMP_E;
  end

endmodule
