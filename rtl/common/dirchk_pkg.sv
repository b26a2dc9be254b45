// ============================================================================
// dirchk_pkg.sv            Shared formats, sizes and encodings
// ============================================================================

package dirchk_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int TRACKER_ENTRIES  = 32;
  localparam int BI_ENTRIES       = 16;
  localparam int FIFO_DEPTH       = 16;
  localparam int LINKS            = 8;
  localparam int TS_W             = 40;
  localparam int LINE_W           = 46;
  localparam int TAG_W            = 16;
  localparam int BITAG_W          = 12;
  localparam int INDEX_W          = 13;
  localparam int BASE_W           = LINE_W - INDEX_W;
  localparam int CNT_W            = 32;

  // ---------------------------------------------------------------- scan ports
  localparam int PORT_LNK_CHAINS  = 8;
  localparam int PORT_CORE_CHAINS = 1;
  localparam int PORT_CHAINS      = PORT_LNK_CHAINS + PORT_CORE_CHAINS;
  localparam int TOP_CORE_CHAINS  = 6;
  localparam int TOP_FAB_CHAINS   = 1;
  localparam int TOP_OWN_CHAINS   = TOP_CORE_CHAINS + TOP_FAB_CHAINS;
  localparam int TOP_CHAINS       = LINKS * PORT_CHAINS + TOP_OWN_CHAINS;

  // ---------------------------------------------------------------- record fields
  localparam int REC_TS_LO        = 0;
  localparam int REC_CLASS_LO     = 40;
  localparam int REC_OPCODE_LO    = 43;
  localparam int REC_SNOOP_LO     = 47;
  localparam int REC_METAF_LO     = 50;
  localparam int REC_METAV_LO     = 52;
  localparam int REC_TAG_LO       = 54;
  localparam int REC_BITAG_LO     = 70;
  localparam int REC_LINE_LO      = 82;

  typedef enum logic [2:0] {
    CLASS_IDLE      = 3'd0,
    CLASS_M2S_REQ   = 3'd1,
    CLASS_M2S_RWD   = 3'd2,
    CLASS_M2S_BIRSP = 3'd3,
    CLASS_S2M_NDR   = 3'd4,
    CLASS_S2M_DRS   = 3'd5,
    CLASS_S2M_BISNP = 3'd6
  } rec_class_t;

  // M2S Req opcodes
  localparam logic [3:0] OP_MEM_INV        = 4'h0;
  localparam logic [3:0] OP_MEM_RD         = 4'h1;
  localparam logic [3:0] OP_MEM_RD_DATA    = 4'h2;
  localparam logic [3:0] OP_MEM_RD_FWD     = 4'h3;
  localparam logic [3:0] OP_MEM_WR_FWD     = 4'h4;
  localparam logic [3:0] OP_MEM_SPEC_RD    = 4'h8;
  localparam logic [3:0] OP_MEM_INV_NT     = 4'h9;
  localparam logic [3:0] OP_MEM_CLN_EVCT   = 4'hA;

  // M2S RwD opcodes
  localparam logic [3:0] OP_MEM_WR         = 4'h1;
  localparam logic [3:0] OP_MEM_WR_PTL     = 4'h2;
  localparam logic [3:0] OP_BI_CONFLICT    = 4'h4;

  // M2S BIRsp opcodes
  localparam logic [3:0] OP_BIRSP_I        = 4'h0;
  localparam logic [3:0] OP_BIRSP_S        = 4'h1;
  localparam logic [3:0] OP_BIRSP_E        = 4'h2;
  localparam logic [3:0] OP_BIRSP_I_BLK    = 4'h4;
  localparam logic [3:0] OP_BIRSP_S_BLK    = 4'h5;
  localparam logic [3:0] OP_BIRSP_E_BLK    = 4'h6;

  // S2M NDR opcodes
  localparam logic [3:0] OP_CMP            = 4'h0;
  localparam logic [3:0] OP_CMP_S          = 4'h1;
  localparam logic [3:0] OP_CMP_E          = 4'h2;
  localparam logic [3:0] OP_CMP_M          = 4'h3;
  localparam logic [3:0] OP_BI_CONFLICT_ACK = 4'h4;

  // snoop types
  localparam logic [2:0] SNP_NOOP          = 3'd0;
  localparam logic [2:0] SNP_DATA          = 3'd1;
  localparam logic [2:0] SNP_CUR           = 3'd2;
  localparam logic [2:0] SNP_INV           = 3'd3;

  // meta field and value
  localparam logic [1:0] META_FIELD_STATE  = 2'd0;
  localparam logic [1:0] META_FIELD_NOOP   = 2'd3;
  localparam logic [1:0] META_INVALID      = 2'd0;
  localparam logic [1:0] META_ANY          = 2'd2;
  localparam logic [1:0] META_SHARED       = 2'd3;

  // ---------------------------------------------------------------- events
  // The kinds that make a verdict fit vrd_kind, kind[2:0]; a marker makes none.
  typedef enum logic [3:0] {
    EVT_REQ_E   = 4'd0,
    EVT_GRANT_S = 4'd1,
    EVT_GRANT_E = 4'd2,
    EVT_BISNP   = 4'd3,
    EVT_BIRSP_I = 4'd4,
    EVT_BIRSP_S = 4'd5,
    EVT_EVICT   = 4'd6,
    EVT_BIRSP_E = 4'd7,
    EVT_MARKER  = 4'd8
  } evt_kind_t;

  // evt_data at the partition boundary: {kind, timestamp, line}
  localparam int EVT_W = 4 + TS_W + LINE_W;

  typedef struct packed {
    evt_kind_t          kind;
    logic [TS_W-1:0]    ts;
    logic [LINE_W-1:0]  line;
  } evt_t;

  // ---------------------------------------------------------------- partition FIFO slots
  // A slot holds one event as {kind, ts, group, lines}, where group is
  // line[45:2] and lines masks the lines of the group that the event covers.
  localparam int GROUP_W = LINE_W - 2;
  localparam int SLOT_W  = 4 + TS_W + GROUP_W + 4;

  // ---------------------------------------------------------------- partition counters
  localparam logic [3:0] CNT_DROP_SLOT0    = 4'd0;
  localparam logic [3:0] CNT_DROP_SLOT1    = 4'd1;
  localparam logic [3:0] CNT_UNTRACKED     = 4'd2;
  localparam logic [3:0] CNT_UNMATCHED     = 4'd3;
  localparam logic [3:0] CNT_TAG_REUSE     = 4'd4;
  localparam logic [3:0] CNT_BI_FULL       = 4'd5;
  localparam logic [3:0] CNT_BI_UNMATCHED  = 4'd6;
  localparam logic [3:0] CNT_ORDER_M2S     = 4'd7;
  localparam logic [3:0] CNT_ORDER_S2M     = 4'd8;
  localparam int         COUNTERS          = 9;

  // ---------------------------------------------------------------- directory formats
  // slot of a directory word: sharers [7:0], exclusive [8], pend_inv [16:9]
  localparam int DIR_SLOT_W   = 32;
  localparam int DIR_EXCL     = 8;
  localparam int DIR_PEND_LO  = 9;
  // slot of a pending-E word: valid [0], host [3:1]
  localparam int PEND_SLOT_W  = 4;

  // verdict classes
  localparam logic [1:0] VIOL_NONE         = 2'd0;
  localparam logic [1:0] VIOL_E_SHARED     = 2'd1;
  localparam logic [1:0] VIOL_S_OWNED      = 2'd2;

  // verdict flags
  localparam int FLAG_OUTSIDE     = 0;
  localparam int FLAG_LATE        = 1;
  localparam int FLAG_COMPETING   = 2;
  localparam int FLAG_UNSOLICITED = 3;
  localparam int FLAG_NOT_SHARER  = 4;
  localparam int FLAG_NO_SNOOP    = 5;
  localparam int FLAGS_W          = 6;

  // ---------------------------------------------------------------- timestamps
  // Timestamps wrap at 2**40, so order is the sign of the 40-bit difference.
  function automatic logic ts_older(input logic [TS_W-1:0] a, input logic [TS_W-1:0] b);
    logic [TS_W-1:0] diff;
    diff = a - b;
    return diff[TS_W-1];
  endfunction

endpackage
