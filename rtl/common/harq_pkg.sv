// Shared sizes, packet fields and group format of Pearlite-HARQ.
package harq_pkg;

  // SIZES
  localparam int LANES = 16;                 // LLRs combined per cycle in a slice
  localparam int SLICES = 8;
  localparam int STREAMS = 4;
  localparam int BEAT_LLRS = 64;             // LLRs per ingress beat
  localparam int WORD_LLRS = 16;             // LLRs per LLR-buffer word and per eg_ word
  localparam int GROUP_LLRS = 8;
  localparam int GROUP_BITS = 34;
  localparam int BEAT_GROUPS = 15;           // groups per DRAM beat
  localparam int BANKS = 7;
  localparam int BANK_DEPTH = 256;
  localparam int NCB_MAX = 25344;
  localparam int NCB_MIN = 256;
  localparam int ZC_MAX = 384;
  localparam int UES = 32;
  localparam int STAGE_SLOTS = 64;           // staging ring slots of 15 groups (16 group places)
  localparam int INFLIGHT = 16;              // in-flight code blocks
  localparam int MAX_READS = 256;            // outstanding AXI reads
  localparam int MAX_WRITES = 256;           // outstanding AXI writes
  localparam int RESET_HOLD = 16;            // port gate stays closed this many edges after release
  localparam int LB_READ_LATENCY = 3;        // combiner read to cmb_rdata, in cycles

  // PACKET TYPES
  localparam logic [3:0] TYPE_CODE_BLOCK = 4'd1;
  localparam logic [3:0] TYPE_CFG_WRITE = 4'd2;
  localparam logic [3:0] TYPE_CFG_READ = 4'd3;
  localparam logic [3:0] TYPE_FLUSH = 4'd4;

  // EGRESS BEAT TYPES
  localparam logic [1:0] EG_HEADER = 2'd0;
  localparam logic [1:0] EG_LLRS = 2'd1;
  localparam logic [1:0] EG_REPLY = 2'd2;

  // HEADER FIELDS
  localparam int H_TYPE_LSB = 0;
  localparam int H_STATUS_LSB = 4;           // bit 4 prior, 5 page error, 6 length error
  localparam int H_PRIOR_BIT = 4;
  localparam int H_PAGE_ERROR_BIT = 5;
  localparam int H_LENGTH_ERROR_BIT = 6;
  localparam int H_UE_LSB = 8;
  localparam int H_CB_LSB = 16;
  localparam int H_BG_BIT = 24;
  localparam int H_FIRST_BIT = 25;
  localparam int H_RV_LSB = 26;
  localparam int H_QM_LSB = 28;
  localparam int H_ZC_LSB = 32;
  localparam int H_NCB_LSB = 48;
  localparam int H_K_LSB = 64;
  localparam int H_F_LSB = 80;
  localparam int H_E_LSB = 96;
  localparam int H_PLIST_BASE_LSB = 64;
  localparam int H_PLIST_LEN_LSB = 112;

  // REPLY FIELDS
  localparam int R_BLOCKS_DONE_LSB = 128;
  localparam int R_HEADER_ERRORS_LSB = 160;
  localparam int R_LENGTH_ERRORS_LSB = 176;
  localparam int R_PAGE_ERRORS_LSB = 192;
  localparam int R_BUS_ERRORS_LSB = 208;

  // SLICE PHASES
  localparam logic [2:0] PHASE_IDLE = 3'd0;
  localparam logic [2:0] PHASE_CLEAR = 3'd1;
  localparam logic [2:0] PHASE_DERATE = 3'd2;
  localparam logic [2:0] PHASE_DRAIN = 3'd3;
  localparam logic [2:0] PHASE_COMBINE = 3'd4;

  typedef struct packed {
    logic [31:0] e;
    logic [15:0] f;
    logic [15:0] k;
    logic [15:0] ncb;
    logic [15:0] zc;
    logic [3:0] qm;
    logic [1:0] rv;
    logic first;
    logic bg;
    logic [7:0] cb;
    logic [7:0] ue;
    logic [3:0] status;
    logic [3:0] kind;
  } header_t;

endpackage
