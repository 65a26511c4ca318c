// Shared types and codes of the UniPro link capture engine.
package lce_pkg;

  // SYMBOLS
  typedef struct packed {
    logic        ctrl;      // first byte was a K code
    logic [15:0] data;
    logic        code_err;
    logic        disp_err;
  } lce_sym_t;

  typedef struct packed {
    lce_sym_t sym0;         // lane 0, earlier symbol
    lce_sym_t sym1;         // lane 1, later symbol
  } lce_pair_t;

  // MARKER BYTES
  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] K28_3 = 8'h7C;
  localparam logic [7:0] K28_1 = 8'h3C;
  localparam logic [7:0] MK0 = K28_5;
  localparam logic [7:0] ESC_DL = K28_3;
  localparam logic [7:0] ESC_PA = K28_1;
  localparam logic [7:0] FILLER_CODE = 8'h00;
  localparam logic [7:0] SOB_CODE = 8'h80;
  localparam logic [7:0] PACP_BEGIN = 8'h01;

  function automatic logic is_filler(input lce_sym_t sym);
    return sym.ctrl && (sym.data == {K28_5, FILLER_CODE}) && !sym.code_err && !sym.disp_err;
  endfunction

  // DATA LINK CONTROL SYMBOL TYPES
  localparam logic [2:0] DL_SOF = 3'd0;
  localparam logic [2:0] DL_COF = 3'd1;
  localparam logic [2:0] DL_EOF_EVEN = 3'd2;
  localparam logic [2:0] DL_EOF_ODD = 3'd3;
  localparam logic [2:0] DL_AFC = 3'd4;
  localparam logic [2:0] DL_NAC = 3'd5;

  // PACP
  localparam logic [15:0] PACP_PWR_REQ = 16'h0001;
  localparam logic [15:0] PACP_PWR_CNF = 16'h0002;

  // CRC-16
  localparam logic [15:0] CRC_POLY = 16'h1021;
  localparam logic [15:0] CRC_INIT = 16'hFFFF;

  // FRAME LIMITS
  localparam int MAX_FRAME_BYTES = 288;
  localparam int FB_WORDS_PER_FRAME = 36;

  // TRACE RECORD TYPES
  localparam logic [3:0] REC_FRAME = 4'd1;
  localparam logic [3:0] REC_CMD = 4'd2;
  localparam logic [3:0] REC_LINE = 4'd3;
  localparam logic [3:0] REC_MARK = 4'd4;
  localparam logic [3:0] REC_LOSS = 4'd5;

  // EVENT KINDS
  localparam logic [3:0] EV_FRAME = 4'd1;
  localparam logic [3:0] EV_LINE = 4'd2;

  // LINE STATE CHANGES
  localparam logic [2:0] LS_BURST_START = 3'd0;
  localparam logic [2:0] LS_BURST_END = 3'd1;
  localparam logic [2:0] LS_PWR_REQ = 3'd2;
  localparam logic [2:0] LS_PWR_CNF = 3'd3;
  localparam logic [2:0] LS_TO_WORD = 3'd4;
  localparam logic [2:0] LS_TO_LS = 3'd5;

  // FRAME FLAGS
  typedef struct packed {
    logic accepted;
    logic crc_err;
    logic replay;
    logic replay_mismatch;
    logic discarded;
    logic naked;
    logic code_err;
    logic truncated;        // over 288 bytes, cut
  } lce_flags_t;

  // FRAME DESCRIPTOR, DECODER TO FORMATTER
  typedef struct packed {
    logic        tc;
    logic [4:0]  fsn;
    logic [8:0]  length;    // payload bytes
    lce_flags_t  flags;
    logic        admitted;  // payload is in the frame buffer
    logic [7:0]  start;     // first frame buffer word
    logic [47:0] timestamp; // SOF pair
  } lce_desc_t;

  // COMMAND PACKET, REASSEMBLY TO FORMATTER
  typedef struct packed {
    logic [2:0]  slot;
    logic [4:0]  cport;
    logic [7:0]  length;    // message bytes, 0 to 128
    logic        lost;      // no free slot
    logic        truncated; // message over 128 bytes
    logic [47:0] timestamp; // message end
  } lce_pkt_t;

  // PEER ACKNOWLEDGE, DECODER TO THE OTHER DIRECTION'S DECODER
  typedef struct packed {
    logic       is_nac;
    logic       tc;
    logic [4:0] fsn;
  } lce_ack_t;

  // TRIGGER EVENT
  typedef logic [127:0] lce_event_t;

endpackage
