// Data-link frame decoder for one direction of the link.
module lce_dl_decoder
  import lce_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  lce_pair_t   in_pair,
  input  logic [47:0] timestamp,

  input  logic        peer_ack_valid,
  input  lce_ack_t    peer_ack,
  output logic        own_ack_valid,
  output lce_ack_t    own_ack,

  input  logic [7:0]  fb_rd_ptr0,       // oldest TC0 word the formatter still needs
  input  logic [7:0]  fb_rd_ptr1,
  input  logic        desc_room_ok,     // formatter can queue the frames in flight
  output logic [1:0]  fb_wr_en,
  output logic [7:0]  fb_wr_addr,
  output logic [63:0] fb_wr_data,

  output logic        desc_valid,
  output lce_desc_t   desc,

  output logic [1:0]  pl_valid,
  output logic        pl_tc,
  output logic [15:0] pl_data0,
  output logic [15:0] pl_data1,
  output logic        pl_first,

  output logic        verdict_valid,
  output logic        verdict_tc,
  output lce_flags_t  verdict_flags,
  output logic [4:0]  verdict_fsn,
  output logic [8:0]  verdict_length,

  output logic        cnt_frames_ok,
  output logic        cnt_crc_err,
  output logic        cnt_seq_err,
  output logic        cnt_replay,
  output logic        cnt_nak_marked,
  output logic [1:0]  cnt_code_err,     // symbols with an error in this pair
  output logic        cnt_fb_drop,

  output logic        hist_ce,
  output logic        hist_we,
  output logic [4:0]  hist_addr,
  output logic [45:0] hist_wdata,
  input  logic [45:0] hist_rdata
);

  // LOCAL TYPES
  localparam logic [2:0] M_IDLE = 3'd0;
  localparam logic [2:0] M_DATA = 3'd1;
  localparam logic [2:0] M_DCRC = 3'd2;
  localparam logic [2:0] M_AFC = 3'd3;
  localparam logic [2:0] M_CCRC = 3'd4;

  localparam logic [7:0] MAX_SYMBOLS = 8'd144;
  localparam logic [7:0] ROOM_WORDS = 8'd36;

  typedef struct packed {
    logic [2:0] mode;
    logic       tc;           // data frame being received or closed
    logic [1:0] open;         // frame of each TC between SOF and EOF
    logic       ctrl_tc;
  } frame_state_t;

  typedef struct packed {
    logic       crc_en;
    logic [1:0] crc_ctx;      // 0 TC0, 1 TC1, 2 control frame
    logic       crc_init;
    logic       payload;
    logic       sof;
    logic       restart;      // SOF found its TC still open
    logic       eof;
    logic       eof_odd;
    logic [4:0] eof_fsn;
    logic       data_crc;
    logic       data_miss;    // control symbol where the data CRC was due
    logic       ctrl_last;    // last symbol under a control frame CRC
    logic       ctrl_nac;
    logic       ctrl_tc;
    logic       ctrl_crc;
    logic       ctrl_miss;
    logic       tc;
    logic       err;          // code, disparity or framing error
    logic       frame_err;    // err inside a data frame of tc
  } sym_info_t;

  typedef struct packed {
    frame_state_t state;
    sym_info_t    info;
  } step_t;

  // Frame end on its way to the verdict
  typedef struct packed {
    logic        restarted;   // no EOF: a new SOF of its TC came first
    logic        tc;
    logic [4:0]  fsn;
    logic [8:0]  length;
    logic        truncated;
    logic        admitted;
    logic [7:0]  start;
    logic [47:0] ts;
    logic        code_err;
    logic        eof_clean;   // FSN of the EOF symbol can be trusted
  } frame_end_t;

  typedef struct packed {
    logic        accepted;
    logic [4:0]  fsn;
    logic [15:0] crc;
    logic [8:0]  length;
    logic [14:0] ts;
  } hist_entry_t;

  // History read on its way to the verdict, with later writes to its entry
  typedef struct packed {
    logic        active;
    logic [4:0]  addr;
    logic        issued;
    logic        fwd;
    hist_entry_t fwd_data;
  } hist_track_t;

  function automatic step_t frame_step(input frame_state_t state, input lce_sym_t sym);
    step_t      result;
    logic       is_dl;
    logic       reserved;
    logic [2:0] kind;
    logic       sym_tc;
    result.state = state;
    result.info = '0;
    is_dl = sym.ctrl && (sym.data[15:8] == ESC_DL);
    kind = sym.data[7:5];
    reserved = kind[2] & kind[1];
    sym_tc = sym.data[0];
    result.info.err = sym.code_err | sym.disp_err | (is_dl & reserved);

    if (!sym.ctrl) begin
      case (state.mode)
        M_DATA: begin
          result.info.payload = 1'b1;
          result.info.crc_en = 1'b1;
          result.info.crc_ctx = {1'b0, state.tc};
        end
        M_DCRC: begin
          result.info.data_crc = 1'b1;
          result.state.mode = M_IDLE;
        end
        M_AFC: begin
          result.info.ctrl_last = 1'b1;
          result.info.ctrl_tc = state.ctrl_tc;
          result.info.crc_en = 1'b1;
          result.info.crc_ctx = 2'd2;
          result.state.mode = M_CCRC;
        end
        M_CCRC: begin
          result.info.ctrl_crc = 1'b1;
          result.state.mode = M_IDLE;
        end
        default: begin
        end
      endcase
    end else if (is_dl && !reserved) begin
      result.info.data_miss = state.mode == M_DCRC;
      result.info.ctrl_miss = state.mode == M_CCRC;
      result.state.mode = M_IDLE;
      case (kind)
        DL_SOF: begin
          result.info.sof = 1'b1;
          result.info.restart = state.open[sym_tc];
          result.info.crc_en = 1'b1;
          result.info.crc_ctx = {1'b0, sym_tc};
          result.info.crc_init = 1'b1;
          result.state.open[sym_tc] = 1'b1;
          result.state.mode = M_DATA;
          result.state.tc = sym_tc;
        end
        DL_COF: begin
          if (state.open[sym_tc]) begin
            result.state.mode = M_DATA;
            result.state.tc = sym_tc;
          end
        end
        DL_EOF_EVEN, DL_EOF_ODD: begin
          if (state.mode == M_DATA) begin
            result.info.eof = 1'b1;
            result.info.eof_odd = kind[0];
            result.info.eof_fsn = sym.data[4:0];
            result.info.crc_en = 1'b1;
            result.info.crc_ctx = {1'b0, state.tc};
            result.state.open[state.tc] = 1'b0;
            result.state.mode = M_DCRC;
          end
        end
        DL_AFC: begin
          result.info.crc_en = 1'b1;
          result.info.crc_ctx = 2'd2;
          result.info.crc_init = 1'b1;
          result.state.ctrl_tc = sym_tc;
          result.state.mode = M_AFC;
        end
        default: begin
          result.info.ctrl_last = 1'b1;
          result.info.ctrl_nac = 1'b1;
          result.info.crc_en = 1'b1;
          result.info.crc_ctx = 2'd2;
          result.info.crc_init = 1'b1;
          result.state.mode = M_CCRC;
        end
      endcase
    end

    result.info.tc = result.state.tc;
    result.info.frame_err = result.info.err && (result.state.mode == M_DATA || result.state.mode == M_DCRC);
    return result;
  endfunction

  // STAGE A: DELINEATION ON THE ELASTIC BUFFER OUTPUT

  frame_state_t state_q;
  step_t        step0;
  step_t        step1;
  sym_info_t    info0;
  sym_info_t    info1;

  assign step0 = frame_step(state_q, in_pair.sym0);
  assign step1 = frame_step(step0.state, in_pair.sym1);
  assign info0 = step0.info;
  assign info1 = step1.info;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= '0;
    end else if (in_valid) begin
      state_q <= step1.state;
    end
  end

  // CRC selects for stage B, per context
  logic [2:0] crc_upd;
  logic [2:0] crc_init;
  logic [2:0] crc_two;
  logic [2:0] crc_alt;

  always_comb begin
    for (int ctx = 0; ctx < 3; ctx++) begin
      logic cover0;
      logic cover1;
      cover0 = info0.crc_en && (info0.crc_ctx == 2'(ctx));
      cover1 = info1.crc_en && (info1.crc_ctx == 2'(ctx));
      crc_upd[ctx] = in_valid && (cover0 || cover1);
      crc_alt[ctx] = !cover0 || (cover1 && info1.crc_init);
      crc_two[ctx] = cover0 && cover1 && !info1.crc_init;
      crc_init[ctx] = crc_alt[ctx] ? (cover1 && info1.crc_init) : info0.crc_init;
    end
  end

  // Pair summary for the frame buffer side of stage B
  typedef struct packed {
    logic [1:0] pay;          // payload symbol in slot
    logic       pay_tc;
    logic       pay_fresh;    // a SOF of pay_tc comes first in the pair
    logic [1:0] sof;          // per TC
    logic [1:0] sof_rewind;   // per TC: the first SOF restarts an open frame
    logic [1:0] restart;      // per slot
    logic       restart_tc1;  // TC of the slot 1 restart
    logic       restart_empty; // slot 1 restarts the frame opened in slot 0
    logic       restart_after_pay; // slot 1 restarts the frame of the slot 0 payload
    logic       eof;
    logic       eof_tc;
    logic       eof_fresh;    // SOF of eof_tc in slot 0, EOF in slot 1
    logic       eof_after_pay;
    logic       eof_slot;
    logic       eof_odd;
    logic       eof_err;      // the EOF symbol itself had an error
    logic [4:0] eof_fsn;
    logic       sof_after_eof; // SOF of eof_tc in slot 1 after the EOF in slot 0
    logic [1:0] err_old;      // per TC: error in the frame open before the pair
    logic [1:0] err_new;      // per TC: error at or after a SOF of the TC
  } pair_sum_t;

  pair_sum_t sum;

  always_comb begin
    sum = '0;
    sum.pay = {info1.payload, info0.payload};
    sum.pay_tc = info0.payload ? info0.tc : info1.tc;
    sum.pay_fresh = info0.sof && info1.payload && !info0.payload;
    sum.restart = {info1.restart, info0.restart};
    sum.restart_tc1 = info1.tc;
    sum.restart_empty = info0.sof && info1.restart && info0.tc == info1.tc;
    sum.restart_after_pay = info0.payload && info1.restart && info0.tc == info1.tc;
    sum.eof = info0.eof || info1.eof;
    sum.eof_tc = info0.eof ? info0.tc : info1.tc;
    sum.eof_fresh = info0.sof && info1.eof;
    sum.eof_after_pay = info0.payload && info1.eof;
    sum.eof_slot = !info0.eof;
    sum.eof_odd = info0.eof ? info0.eof_odd : info1.eof_odd;
    sum.eof_err = info0.eof ? info0.err : info1.err;
    sum.sof_after_eof = info0.eof && info1.sof && info1.tc == info0.tc;
    sum.eof_fsn = info0.eof ? info0.eof_fsn : info1.eof_fsn;
    for (int t = 0; t < 2; t++) begin
      logic sof0;
      logic sof1;
      sof0 = info0.sof && info0.tc == 1'(t);
      sof1 = info1.sof && info1.tc == 1'(t);
      sum.sof[t] = sof0 || sof1;
      sum.sof_rewind[t] = sof0 ? info0.restart : (sof1 && info1.restart);
      sum.err_old[t] = (info0.frame_err && info0.tc == 1'(t) && !sof0) ||
                       (info1.frame_err && info1.tc == 1'(t) && !sof0 && !sof1);
      sum.err_new[t] = (info0.frame_err && sof0) || (info1.frame_err && info1.tc == 1'(t) && (sof0 || sof1));
    end
    if (!in_valid) begin
      sum = '0;
    end
  end

  // Stage A to stage B register
  logic [15:0] s1_data0;
  logic [15:0] s1_data1;
  sym_info_t   s1_info0;
  sym_info_t   s1_info1;
  logic [47:0] s1_ts;
  logic [2:0]  s1_crc_upd;
  logic [2:0]  s1_crc_init;
  logic [2:0]  s1_crc_two;
  logic [2:0]  s1_crc_alt;
  pair_sum_t   s1_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_info0 <= '0;
      s1_info1 <= '0;
      s1_crc_upd <= '0;
      s1_sum <= '0;
    end else begin
      s1_sum <= sum;
      s1_info0 <= in_valid ? info0 : '0;
      s1_info1 <= in_valid ? info1 : '0;
      s1_crc_upd <= crc_upd;
    end
  end

  // The symbols also reach the frame buffer write data in idle cycles. The pair input changes only
  // with in_valid, and the register loads in reset as well, so those pins still follow the pair.
  always_ff @(posedge clk) begin
    if (!rst_n || in_valid) begin
      s1_data0 <= in_pair.sym0.data;
      s1_data1 <= in_pair.sym1.data;
      s1_ts <= timestamp;
      s1_crc_init <= crc_init;
      s1_crc_two <= crc_two;
      s1_crc_alt <= crc_alt;
    end
  end

  // STAGE B: CRC CONTEXTS

  logic [15:0] crc_q [3];
  logic [15:0] crc_d [3];

  for (genvar ctx = 0; ctx < 3; ctx++) begin : g_crc
    lce_crc16 u_crc (
      .crc_in     (s1_crc_init[ctx] ? CRC_INIT : crc_q[ctx]),
      .sym_first  (s1_crc_alt[ctx] ? s1_data1 : s1_data0),
      .sym_second (s1_data1),
      .two        (s1_crc_two[ctx]),
      .crc_out    (crc_d[ctx])
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        crc_q[ctx] <= CRC_INIT;
      end else if (s1_crc_upd[ctx]) begin
        crc_q[ctx] <= crc_d[ctx];
      end
    end
  end

  // STAGE B: FRAME BUFFER, PAYLOAD AND FRAME ENDS

  logic [7:0]  fr_start [2];
  logic        fr_admit [2];
  logic [7:0]  fr_count [2];     // payload symbols, held at 145 once over
  logic        fr_full [2];      // count reached 144
  logic        fr_near [2];      // count reached 143
  logic [47:0] fr_ts [2];
  logic        fr_cerr [2];
  logic [7:0]  fr_front [2];     // next word to write
  logic [63:0] fr_pack [2];
  logic [1:0]  fr_pos [2];       // symbols in the packing word

  // A new frame starts at the front held in the registers. The only words written ahead of a
  // SOF in its pair are the flush below and a word of the frame that the SOF restarts and rewinds.
  logic [7:0]  base_front [2];
  logic [7:0]  room [2];
  logic        admit_new [2];

  logic [7:0]  front_after_flush [2];

  // An EOF whose CRC is missing can share its pair with the next SOF, so its flush counts here.
  for (genvar t = 0; t < 2; t++) begin : g_front
    assign front_after_flush[t] = (s1_sum.sof_after_eof && s1_sum.eof_tc == 1'(t) && fr_pos[t] != 2'd0 && fr_admit[t]) ?
                                  fr_front[t] + 8'd1 : fr_front[t];
    assign base_front[t] = (s1_sum.sof_rewind[t] && fr_admit[t]) ? fr_start[t] : front_after_flush[t];
  end
  assign room[0] = fb_rd_ptr0 - base_front[0] - 8'd1;
  assign room[1] = fb_rd_ptr1 - base_front[1] - 8'd1;
  assign admit_new[0] = room[0] >= ROOM_WORDS && desc_room_ok;
  assign admit_new[1] = room[1] >= ROOM_WORDS && desc_room_ok;

  // Payload placement
  logic        p_tc;
  logic [1:0]  p_pos;
  logic [7:0]  p_count;
  logic [63:0] p_pack;
  logic        p_admit;
  logic [15:0] p_first_sym;
  logic        p_keep_first;
  logic        p_keep_second;
  logic [63:0] p_word;
  logic        p_complete;
  logic [63:0] p_pack_after;
  logic [1:0]  p_pos_after;
  logic [7:0]  p_count_after;
  logic [1:0]  p_symbols;

  assign p_tc = s1_sum.pay_tc;
  assign p_pos = s1_sum.pay_fresh ? 2'd0 : fr_pos[p_tc];
  assign p_count = s1_sum.pay_fresh ? 8'd0 : fr_count[p_tc];
  assign p_pack = s1_sum.pay_fresh ? 64'd0 : fr_pack[p_tc];
  assign p_admit = fr_admit[p_tc];
  assign p_first_sym = s1_sum.pay[0] ? s1_data0 : s1_data1;
  assign p_keep_first = (s1_sum.pay != 2'b00) && (s1_sum.pay_fresh || !fr_full[p_tc]);
  assign p_keep_second = (s1_sum.pay == 2'b11) && !fr_near[p_tc];
  assign p_symbols = {1'b0, s1_sum.pay[0]} + {1'b0, s1_sum.pay[1]};
  assign p_count_after = (p_count + {6'd0, p_symbols} > MAX_SYMBOLS + 8'd1) ? MAX_SYMBOLS + 8'd1 : p_count + {6'd0, p_symbols};

  always_comb begin
    p_word = p_pack;
    case (p_pos)
      2'd0: p_word[63:48] = p_first_sym;
      2'd1: p_word[47:32] = p_first_sym;
      2'd2: p_word[31:16] = p_first_sym;
      default: p_word[15:0] = p_first_sym;
    endcase
    if (p_keep_second) begin
      case (p_pos)
        2'd0: p_word[47:32] = s1_data1;
        2'd1: p_word[31:16] = s1_data1;
        2'd2: p_word[15:0] = s1_data1;
        default: begin
        end
      endcase
    end
    p_complete = p_keep_first && (p_pos == 2'd3 || (p_pos == 2'd2 && p_keep_second));
    p_pack_after = p_keep_first ? p_word : p_pack;
    if (p_complete) begin
      p_pack_after = (p_pos == 2'd3 && p_keep_second) ? {s1_data1, 48'd0} : 64'd0;
    end
    p_pos_after = p_pos + {1'b0, p_keep_first} + {1'b0, p_keep_second};
  end

  // Frame end
  logic        e_tc;
  logic [1:0]  e_pos;
  logic [63:0] e_pack;
  logic [7:0]  e_count;
  logic        e_admit;
  logic [7:0]  e_start;
  logic        e_flush;
  logic [8:0]  e_kept;

  assign e_tc = s1_sum.eof_tc;
  assign e_pos = s1_sum.eof_after_pay ? p_pos_after : (s1_sum.eof_fresh ? 2'd0 : fr_pos[e_tc]);
  assign e_pack = s1_sum.eof_after_pay ? p_pack_after : fr_pack[e_tc];
  assign e_count = s1_sum.eof_after_pay ? p_count_after : (s1_sum.eof_fresh ? 8'd0 : fr_count[e_tc]);
  assign e_admit = s1_sum.eof_fresh ? admit_new[e_tc] : fr_admit[e_tc];
  assign e_start = s1_sum.eof_fresh ? base_front[e_tc] : fr_start[e_tc];
  assign e_flush = s1_sum.eof && e_pos != 2'd0;
  assign e_kept = (e_count > MAX_SYMBOLS) ? 9'd288 : {e_count, 1'b0};

  // One word at most a pair: a completed word and a flush never meet.
  logic        wr_valid;
  logic        wr_tc;
  logic [7:0]  wr_addr;
  logic [63:0] wr_data;

  assign wr_tc = e_flush ? e_tc : p_tc;
  assign wr_valid = (e_flush && e_admit) || (p_complete && p_admit);
  assign wr_addr = fr_front[wr_tc];
  assign wr_data = e_flush ? e_pack : p_word;

  logic        eof_valid;
  frame_end_t  eof_end;
  logic        eof_slot;

  always_comb begin
    eof_valid = s1_sum.eof;
    eof_slot = s1_sum.eof_slot;
    eof_end = '0;
    eof_end.tc = e_tc;
    eof_end.fsn = s1_sum.eof_fsn;
    eof_end.length = (s1_sum.eof_odd && e_count != 8'd0 && e_count <= MAX_SYMBOLS) ? e_kept - 9'd1 : e_kept;
    eof_end.truncated = e_count > MAX_SYMBOLS;
    eof_end.admitted = e_admit;
    eof_end.start = e_start;
    eof_end.ts = s1_sum.eof_fresh ? s1_ts : fr_ts[e_tc];
    eof_end.code_err = s1_sum.eof_fresh ? s1_sum.err_new[e_tc] : fr_cerr[e_tc] || s1_sum.err_old[e_tc];
    eof_end.eof_clean = !s1_sum.eof_err;
  end

  // Restarted frames, in slot order
  logic [1:0]  abort_valid;
  frame_end_t  abort_end [2];

  always_comb begin
    logic       t0;
    logic       t1;
    logic [7:0] count1;
    t0 = s1_info0.tc;
    t1 = s1_sum.restart_tc1;
    abort_valid = s1_sum.restart;
    abort_end[0] = '0;
    abort_end[0].restarted = 1'b1;
    abort_end[0].tc = t0;
    abort_end[0].length = (fr_count[t0] > MAX_SYMBOLS) ? 9'd288 : {fr_count[t0], 1'b0};
    abort_end[0].truncated = fr_count[t0] > MAX_SYMBOLS;
    abort_end[0].ts = fr_ts[t0];
    abort_end[0].code_err = 1'b1;
    count1 = s1_sum.restart_empty ? 8'd0 : (s1_sum.restart_after_pay ? p_count_after : fr_count[t1]);
    abort_end[1] = '0;
    abort_end[1].restarted = 1'b1;
    abort_end[1].tc = t1;
    abort_end[1].length = (count1 > MAX_SYMBOLS) ? 9'd288 : {count1, 1'b0};
    abort_end[1].truncated = count1 > MAX_SYMBOLS;
    abort_end[1].ts = s1_sum.restart_empty ? s1_ts : fr_ts[t1];
    abort_end[1].code_err = 1'b1;
  end

  // Per TC state update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int t = 0; t < 2; t++) begin
        fr_front[t] <= '0;
        fr_start[t] <= '0;
        fr_admit[t] <= 1'b0;
        fr_count[t] <= '0;
        fr_full[t] <= 1'b0;
        fr_near[t] <= 1'b0;
        fr_pos[t] <= '0;
        fr_cerr[t] <= 1'b0;
      end
    end else begin
      for (int t = 0; t < 2; t++) begin
        if (s1_sum.sof[t]) begin
          fr_start[t] <= base_front[t];
          fr_admit[t] <= admit_new[t];
          fr_cerr[t] <= s1_sum.err_new[t];
        end else begin
          fr_cerr[t] <= fr_cerr[t] || s1_sum.err_old[t];
        end
        if (s1_sum.sof[t]) begin
          fr_front[t] <= base_front[t];
        end else if (wr_valid && wr_tc == 1'(t)) begin
          fr_front[t] <= fr_front[t] + 8'd1;
        end
        if (s1_sum.pay != 2'b00 && p_tc == 1'(t) && !s1_sum.restart_after_pay) begin
          fr_count[t] <= p_count_after;
          fr_full[t] <= p_count_after >= MAX_SYMBOLS;
          fr_near[t] <= p_count_after >= MAX_SYMBOLS - 8'd1;
        end else if (s1_sum.sof[t]) begin
          fr_count[t] <= '0;
          fr_full[t] <= 1'b0;
          fr_near[t] <= 1'b0;
        end
        if (s1_sum.eof && e_tc == 1'(t)) begin
          fr_pos[t] <= '0;
        end else if (s1_sum.pay != 2'b00 && p_tc == 1'(t) && !s1_sum.restart_after_pay) begin
          fr_pos[t] <= p_pos_after;
        end else if (s1_sum.sof[t]) begin
          fr_pos[t] <= '0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 2; t++) begin
      if (s1_sum.sof[t]) begin
        fr_ts[t] <= s1_ts;
      end
      if ((s1_sum.eof && e_tc == 1'(t)) || (s1_sum.sof[t] && !s1_sum.pay_fresh)) begin
        fr_pack[t] <= '0;
      end else if (s1_sum.pay != 2'b00 && p_tc == 1'(t)) begin
        fr_pack[t] <= p_pack_after;
      end
    end
  end

  logic [1:0] pay_valid;
  logic       pay_first;
  logic       fb_drop;
  logic [1:0] code_errs;

  assign pay_valid = {p_keep_second || (s1_sum.pay == 2'b10 && p_keep_first), s1_sum.pay[0] && p_keep_first};
  assign pay_first = p_keep_first && p_count == 8'd0;
  assign fb_drop = (s1_sum.sof[0] && !admit_new[0]) || (s1_sum.sof[1] && !admit_new[1]);
  assign code_errs = {s1_info1.err, s1_info0.err};

  // Frame buffer and payload outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fb_wr_en <= '0;
      pl_valid <= '0;
      pl_first <= 1'b0;
      cnt_fb_drop <= 1'b0;
      cnt_code_err <= '0;
    end else begin
      fb_wr_en <= {wr_valid & wr_tc, wr_valid & ~wr_tc};
      pl_valid <= pay_valid;
      pl_first <= pay_first;
      cnt_fb_drop <= fb_drop;
      cnt_code_err <= {1'b0, code_errs[0]} + {1'b0, code_errs[1]};
    end
  end

  always_ff @(posedge clk) begin
    fb_wr_data <= wr_data;
    pl_tc <= p_tc;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || s1_sum.pay != 2'b00 || s1_sum.eof) begin
      fb_wr_addr <= wr_addr;
      pl_data0 <= s1_data0;
      pl_data1 <= s1_data1;
    end
  end

  // HISTORY PORT: READ AT EOF, WRITE BUFFER, FORWARDING

  logic        wb_valid [2];    // entry 0 is the older
  logic [4:0]  wb_addr [2];
  hist_entry_t wb_data [2];
  logic        wb_enter;
  logic [4:0]  wb_enter_addr;
  hist_entry_t wb_enter_data;
  logic        s3_valid;

  logic        rd_req;
  logic        rd_tc;
  logic [4:0]  rd_fsn;
  logic [4:0]  rd_addr;
  logic        rd_replay;
  logic        rd_allowed;
  logic        rd_issue;
  logic        retire;

  // A replay reads at EOF, and so does any other frame while the write buffer is empty, since a
  // peer AFC before its verdict can still make it a replay. No retire is pending then, so the
  // extra read displaces nothing. A frame whose reference is still in flight gets it from that
  // frame's verdict write.
  assign rd_req = in_valid && (info0.eof || info1.eof) && (rd_replay || !wb_valid[0]);
  assign rd_tc = info0.eof ? info0.tc : info1.tc;
  assign rd_fsn = info0.eof ? info0.eof_fsn : info1.eof_fsn;
  assign rd_addr = {rd_tc, rd_fsn[3:0]};

  // A read waits only when a verdict write meets a full buffer.
  assign rd_allowed = !(wb_valid[0] && wb_valid[1] && wb_enter);
  assign rd_issue = rd_req && rd_allowed;
  assign retire = !rd_issue && wb_valid[0];

  assign hist_ce = rd_issue || retire;
  assign hist_we = !rd_issue;
  assign hist_addr = rd_issue ? rd_addr : wb_addr[0];
  assign hist_wdata = wb_data[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid[0] <= 1'b0;
      wb_valid[1] <= 1'b0;
    end else begin
      case ({wb_enter, retire})
        2'b01: begin
          wb_valid[0] <= wb_valid[1];
          wb_valid[1] <= 1'b0;
        end
        2'b10: begin
          wb_valid[0] <= 1'b1;
          wb_valid[1] <= wb_valid[0];
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case ({wb_enter, retire})
      2'b01: begin
        wb_addr[0] <= wb_addr[1];
        wb_data[0] <= wb_data[1];
      end
      2'b10: begin
        if (wb_valid[0]) begin
          wb_addr[1] <= wb_enter_addr;
          wb_data[1] <= wb_enter_data;
        end else begin
          wb_addr[0] <= wb_enter_addr;
          wb_data[0] <= wb_enter_data;
        end
      end
      2'b11: begin
        if (wb_valid[1]) begin
          wb_addr[0] <= wb_addr[1];
          wb_data[0] <= wb_data[1];
          wb_addr[1] <= wb_enter_addr;
          wb_data[1] <= wb_enter_data;
        end else begin
          wb_addr[0] <= wb_enter_addr;
          wb_data[0] <= wb_enter_data;
        end
      end
      default: begin
      end
    endcase
  end

  // Read tracking: the newest write to the entry wins over the macro data.
  hist_track_t track_issue;
  hist_track_t track1;
  hist_track_t track2;
  hist_track_t track2_now;

  function automatic hist_track_t snoop(input hist_track_t track, input logic enter,
                                        input logic [4:0] addr, input hist_entry_t data);
    hist_track_t result;
    result = track;
    if (track.active && enter && addr == track.addr) begin
      result.fwd = 1'b1;
      result.fwd_data = data;
    end
    return result;
  endfunction

  always_comb begin
    track_issue = '0;
    track_issue.active = in_valid && (info0.eof || info1.eof);
    track_issue.addr = rd_addr;
    track_issue.issued = rd_issue;
    if (wb_valid[0] && wb_addr[0] == rd_addr) begin
      track_issue.fwd = 1'b1;
      track_issue.fwd_data = wb_data[0];
    end
    if (wb_valid[1] && wb_addr[1] == rd_addr) begin
      track_issue.fwd = 1'b1;
      track_issue.fwd_data = wb_data[1];
    end
  end

  hist_track_t track_enter;

  assign track_enter = snoop(track_issue, wb_enter, wb_enter_addr, wb_enter_data);

  // Only the active bit is reset, because the rest is read under it.
  always_ff @(posedge clk) begin
    if (!rst_n || in_valid) begin
      track1.addr <= track_enter.addr;
      track1.issued <= track_enter.issued;
      track1.fwd <= track_enter.fwd;
      track1.fwd_data <= track_enter.fwd_data;
    end
  end

  // STAGE C: CRC COMPARE

  logic        s2_valid;
  frame_end_t  s2_end;
  logic        s2_got;          // CRC symbol came with the EOF
  logic        s2_miss;
  logic [15:0] s2_crc;
  logic        s2_crc_err;
  logic        s2_ready;
  logic        s2_crc_ok;
  logic [15:0] s2_rx_crc;
  logic        s2_rx_err;
  logic        s1_crc_now;
  logic        s1_miss_now;

  assign s1_crc_now = s1_info0.data_crc || (!s1_info0.data_miss && s1_info1.data_crc);
  assign s1_miss_now = s1_info0.data_miss || (!s1_info0.data_crc && s1_info1.data_miss);
  assign s2_ready = s2_valid && (s2_got || s2_miss || s1_crc_now || s1_miss_now);
  assign s2_rx_crc = s2_got ? s2_crc : (s1_info0.data_crc ? s1_data0 : s1_data1);
  assign s2_rx_err = s2_got ? s2_crc_err : (s1_info0.data_crc ? s1_info0.err : s1_info1.err);
  assign s2_crc_ok = (s2_got ? !s2_miss : s1_crc_now) && !s2_rx_err && (crc_q[{1'b0, s2_end.tc}] == ~s2_rx_crc);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      track1.active <= 1'b0;
      track2 <= '0;
    end else begin
      s2_valid <= eof_valid || (s2_valid && !s2_ready);
      track1.active <= track_enter.active;
      if (track1.active) begin
        track2 <= snoop(track1, wb_enter, wb_enter_addr, wb_enter_data);
      end else begin
        track2 <= track2_now;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (eof_valid) begin
      s2_end <= eof_end;
      s2_got <= (eof_slot == 1'b0) && s1_info1.data_crc;
      s2_miss <= (eof_slot == 1'b0) && s1_info1.data_miss;
      s2_crc <= s1_data1;
      s2_crc_err <= s1_info1.err;
    end
  end

  // Restarted frames wait here for a free verdict slot.
  logic       ab_valid [2];
  frame_end_t ab_end [2];
  logic       ab_take;

  assign ab_take = !s2_ready && ab_valid[0];

  logic       queue_valid [3];
  frame_end_t queue_end [3];

  always_comb begin
    int fill;
    fill = 0;
    for (int entry = 0; entry < 3; entry++) begin
      queue_valid[entry] = 1'b0;
      queue_end[entry] = abort_end[0];
    end
    if (ab_valid[0] && !ab_take) begin
      queue_valid[fill] = 1'b1;
      queue_end[fill] = ab_end[0];
      fill = fill + 1;
    end
    if (ab_valid[1]) begin
      queue_valid[fill] = 1'b1;
      queue_end[fill] = ab_end[1];
      fill = fill + 1;
    end
    for (int slot = 0; slot < 2; slot++) begin
      if (abort_valid[slot] && fill < 3) begin
        queue_valid[fill] = 1'b1;
        queue_end[fill] = abort_end[slot];
        fill = fill + 1;
      end
    end
  end

  // A third waiting restart is dropped. Only garbled framing gives two restarts in one pair.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ab_valid[0] <= 1'b0;
      ab_valid[1] <= 1'b0;
    end else begin
      ab_valid[0] <= queue_valid[0];
      ab_valid[1] <= queue_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || ab_valid[0] || ab_valid[1] || abort_valid != 2'b00) begin
      ab_end[0] <= queue_end[0];
      ab_end[1] <= queue_end[1];
    end
  end

  // Stage C to verdict register
  frame_end_t  s3_end;
  logic        s3_crc_ok;
  logic [15:0] s3_rx_crc;
  hist_entry_t s3_hist;
  logic        s3_hist_known;

  assign track2_now = snoop(track2, wb_enter, wb_enter_addr, wb_enter_data);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_ready || ab_take;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_ready) begin
      s3_rx_crc <= s2_rx_crc;
      s3_hist <= track2_now.fwd ? track2_now.fwd_data : hist_rdata;
    end
  end

  // The enable comes from registers alone, since s2_ready is late for a clock gate. The frame fields
  // also load in reset, so that they are known before the first frame.
  always_ff @(posedge clk) begin
    if (!rst_n || s2_valid || ab_valid[0]) begin
      if (s2_ready) begin
        s3_end <= s2_end;
        s3_end.code_err <= s2_end.code_err || s2_rx_err;
        s3_crc_ok <= s2_crc_ok;
        s3_hist_known <= track2_now.issued || track2_now.fwd;
      end else begin
        s3_end <= ab_end[0];
        s3_crc_ok <= 1'b0;
        s3_hist_known <= 1'b0;
      end
    end
  end

  // CONTROL FRAMES: AFC AND NAC OF THIS DIRECTION

  logic        c2_valid;
  logic        c2_nac;
  logic        c2_tc;
  logic [4:0]  c2_fsn;
  logic        c2_got;
  logic [15:0] c2_crc;
  logic        c2_err;
  logic        c2_ready;
  logic        c1_last;
  logic        c1_slot;
  logic        c1_crc_now;
  logic        c1_miss_now;
  logic [15:0] c2_rx_crc;
  logic        c2_rx_err;

  assign c1_last = s1_info0.ctrl_last || s1_info1.ctrl_last;
  assign c1_slot = !s1_info0.ctrl_last;
  assign c1_crc_now = s1_info0.ctrl_crc || (!s1_info0.ctrl_miss && s1_info1.ctrl_crc);
  assign c1_miss_now = s1_info0.ctrl_miss || (!s1_info0.ctrl_crc && s1_info1.ctrl_miss);
  assign c2_ready = c2_valid && (c2_got || c1_crc_now || c1_miss_now);
  assign c2_rx_crc = c2_got ? c2_crc : (s1_info0.ctrl_crc ? s1_data0 : s1_data1);
  assign c2_rx_err = c2_got ? c2_err : (s1_info0.ctrl_crc ? s1_info0.err : s1_info1.err);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c2_valid <= 1'b0;
      own_ack_valid <= 1'b0;
    end else begin
      c2_valid <= c1_last || (c2_valid && !c2_ready);
      own_ack_valid <= c2_ready && c2_good;
    end
  end

  // A control frame CRC error that meets a data frame one waits a cycle in ctrl_bad_held.
  logic        c2_good;
  logic        ctrl_bad;
  logic        ctrl_bad_held;

  assign c2_good = (c2_got || c1_crc_now) && !c2_rx_err && (crc_q[2] == ~c2_rx_crc);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_bad <= 1'b0;
    end else begin
      ctrl_bad <= c2_ready && (c2_got || c1_crc_now) && !c2_good;
    end
  end

  always_ff @(posedge clk) begin
    if (c1_last) begin
      c2_nac <= c1_slot ? s1_info1.ctrl_nac : s1_info0.ctrl_nac;
      c2_tc <= c1_slot ? s1_info1.ctrl_tc : s1_info0.ctrl_tc;
      c2_fsn <= c1_slot ? s1_data1[4:0] : s1_data0[4:0];
      c2_got <= !c1_slot && s1_info1.ctrl_crc;
      c2_crc <= s1_data1;
      c2_err <= s1_info1.err;
    end
    own_ack.is_nac <= c2_nac;
    own_ack.tc <= c2_nac ? 1'b0 : c2_tc;
    own_ack.fsn <= c2_nac ? 5'd0 : c2_fsn;
  end

  // VERDICT: RECEIVER SEQUENCE RULES

  localparam logic [8:0] NO_REFERENCE = 9'h1FF;   // length of an entry written from a CRC-failed frame

  function automatic logic [4:0] fsn_max(input logic [4:0] a, input logic [4:0] b);
    logic [4:0] ahead;
    ahead = b - a;
    return (ahead >= 5'd1 && ahead <= 5'd15) ? b : a;
  endfunction

  function automatic logic passed(input logic [4:0] expected, input logic [4:0] high);
    logic [4:0] ahead;
    ahead = expected - high;
    return ahead >= 5'd1 && ahead <= 5'd16;
  endfunction

  // Sequence state per TC
  logic [4:0]  seq_e [2];
  logic [4:0]  seq_h [2];
  logic        seq_sync [2];
  logic        seq_window [2];

  // Replay at EOF, against the expected FSN before the verdicts still in flight
  logic [4:0]  rd_behind;

  assign rd_behind = seq_e[rd_tc] - rd_fsn;
  assign rd_replay = seq_sync[rd_tc] && rd_behind >= 5'd1 && rd_behind <= 5'd16;

  // Entry state per history index: the SRAM is not reset, so valid says what it holds.
  logic [31:0] ent_valid;
  logic [31:0] ent_fsn4;
  logic [31:0] ent_acked;
  logic [31:0] ent_naked;

  // Peer AFC and NAC are registered once and applied after the verdict of their cycle.
  logic        peer_valid_q;
  lce_ack_t    peer_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peer_valid_q <= 1'b0;
    end else begin
      peer_valid_q <= peer_ack_valid;
    end
  end

  always_ff @(posedge clk) begin
    peer_q <= peer_ack;
  end

  lce_flags_t  flags;
  logic        write_entry;
  logic [4:0]  write_index;
  logic [8:0]  write_length;
  logic [4:0]  v_e [2];
  logic [4:0]  v_h [2];
  logic        v_sync [2];
  logic        v_window [2];

  always_comb begin
    logic       t;
    logic [4:0] f;
    logic [4:0] behind;
    logic [4:0] high_lag;
    logic       good;
    logic       same_entry;
    logic       checked;
    t = s3_end.tc;
    f = s3_end.fsn;
    behind = seq_e[t] - f;
    high_lag = seq_h[t] - f;
    good = s3_crc_ok && !s3_end.code_err;
    same_entry = ent_valid[{t, f[3:0]}] && ent_fsn4[{t, f[3:0]}] == f[4];
    checked = same_entry && s3_hist_known && s3_hist.length != NO_REFERENCE;
    for (int tc = 0; tc < 2; tc++) begin
      v_e[tc] = seq_e[tc];
      v_h[tc] = seq_h[tc];
      v_sync[tc] = seq_sync[tc];
      v_window[tc] = seq_window[tc];
    end
    flags = '0;
    flags.truncated = s3_end.truncated;
    flags.code_err = s3_end.code_err;
    write_entry = 1'b0;
    write_length = s3_end.length;

    if (!s3_valid) begin
      flags = '0;
    end else if (s3_end.restarted || !good) begin
      // CRC failed: only a clean EOF places the frame, and E is never taken as its FSN
      flags.crc_err = 1'b1;
      if (!s3_end.restarted && s3_end.eof_clean && seq_sync[t]) begin
        v_h[t] = fsn_max(seq_h[t], f);
        write_entry = (f - seq_e[t]) <= 5'd15;
        write_length = NO_REFERENCE;
      end
    end else if (!seq_sync[t]) begin
      // first good frame after reset
      flags.accepted = 1'b1;
      v_e[t] = f + 5'd1;
      v_h[t] = f;
      v_sync[t] = 1'b1;
      v_window[t] = 1'b0;
      write_entry = 1'b1;
    end else if (behind == 5'd0) begin
      // expected frame
      flags.accepted = 1'b1;
      flags.replay = seq_window[t] && high_lag <= 5'd15;
      flags.naked = same_entry && ent_naked[{t, f[3:0]}];
      v_e[t] = f + 5'd1;
      v_h[t] = fsn_max(seq_h[t], f);
      if (passed(f + 5'd1, v_h[t])) begin
        v_window[t] = 1'b0;
      end
      write_entry = 1'b1;
    end else if (behind <= 5'd16) begin
      // replay, checked only against an entry written from a good copy
      flags.replay = 1'b1;
      flags.naked = same_entry && ent_naked[{t, f[3:0]}];
      flags.replay_mismatch = checked && (s3_hist.crc != s3_rx_crc || s3_hist.length != s3_end.length);
    end else begin
      // ahead of the expected FSN
      flags.discarded = 1'b1;
      v_h[t] = fsn_max(seq_h[t], f);
      write_entry = 1'b1;
    end
    write_index = {t, f[3:0]};
  end

  assign wb_enter = write_entry;
  assign wb_enter_addr = write_index;
  assign wb_enter_data = '{accepted: flags.accepted, fsn: s3_end.fsn, crc: s3_rx_crc,
                           length: write_length, ts: s3_end.ts[14:0]};

  // Peer acknowledge after the verdict
  logic [4:0]  n_e [2];
  logic [4:0]  n_h [2];
  logic        n_window [2];
  logic [31:0] n_valid;
  logic [31:0] n_fsn4;
  logic [31:0] n_acked;
  logic [31:0] n_naked;

  always_comb begin
    logic [4:0] stored;
    stored = '0;
    n_valid = ent_valid;
    n_fsn4 = ent_fsn4;
    n_acked = ent_acked;
    n_naked = ent_naked;
    if (write_entry) begin
      n_valid[write_index] = 1'b1;
      n_fsn4[write_index] = s3_end.fsn[4];
      n_acked[write_index] = 1'b0;
      n_naked[write_index] = 1'b0;
    end
    for (int tc = 0; tc < 2; tc++) begin
      n_e[tc] = v_e[tc];
      n_h[tc] = v_h[tc];
      n_window[tc] = v_window[tc];
    end

    if (peer_valid_q && !peer_q.is_nac) begin
      for (int i = 0; i < 16; i++) begin
        stored = {n_fsn4[{peer_q.tc, 4'(i)}], 4'(i)};
        if (n_valid[{peer_q.tc, 4'(i)}] && (peer_q.fsn - stored) <= 5'd15) begin
          n_acked[{peer_q.tc, 4'(i)}] = 1'b1;
        end
      end
      // the real receiver took frames up to F
      if (v_sync[peer_q.tc] && (peer_q.fsn - v_e[peer_q.tc]) <= 5'd15) begin
        n_e[peer_q.tc] = peer_q.fsn + 5'd1;
        n_h[peer_q.tc] = fsn_max(v_h[peer_q.tc], peer_q.fsn);
        if (passed(peer_q.fsn + 5'd1, n_h[peer_q.tc])) begin
          n_window[peer_q.tc] = 1'b0;
        end
      end
    end

    if (peer_valid_q && peer_q.is_nac) begin
      n_naked = n_naked | (n_valid & ~n_acked);
      for (int tc = 0; tc < 2; tc++) begin
        if (v_sync[tc]) begin
          n_window[tc] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int tc = 0; tc < 2; tc++) begin
        seq_sync[tc] <= 1'b0;
        seq_window[tc] <= 1'b0;
        seq_e[tc] <= '0;
        seq_h[tc] <= '0;
      end
      ent_valid <= '0;
      ent_acked <= '0;
      ent_naked <= '0;
    end else begin
      for (int tc = 0; tc < 2; tc++) begin
        seq_sync[tc] <= v_sync[tc];
        seq_window[tc] <= n_window[tc];
        seq_e[tc] <= n_e[tc];
        seq_h[tc] <= n_h[tc];
      end
      ent_valid <= n_valid;
      ent_acked <= n_acked;
      ent_naked <= n_naked;
    end
  end

  always_ff @(posedge clk) begin
    ent_fsn4 <= n_fsn4;
  end

  // VERDICT, DESCRIPTOR AND COUNTER OUTPUTS

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_valid <= 1'b0;
      desc_valid <= 1'b0;
      cnt_frames_ok <= 1'b0;
      cnt_crc_err <= 1'b0;
      cnt_seq_err <= 1'b0;
      cnt_replay <= 1'b0;
      cnt_nak_marked <= 1'b0;
      ctrl_bad_held <= 1'b0;
      verdict_flags <= '0;
      desc.flags <= '0;
      desc.admitted <= 1'b0;
    end else begin
      verdict_flags <= flags;
      desc.flags <= flags;
      desc.admitted <= s3_end.admitted;
      verdict_valid <= s3_valid;
      desc_valid <= s3_valid;
      cnt_frames_ok <= flags.accepted;
      cnt_crc_err <= flags.crc_err || ctrl_bad || ctrl_bad_held;
      ctrl_bad_held <= (flags.crc_err && ctrl_bad) || (flags.crc_err && ctrl_bad_held) || (ctrl_bad && ctrl_bad_held);
      cnt_seq_err <= flags.discarded;
      cnt_replay <= flags.replay;
      cnt_nak_marked <= flags.naked;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || s3_valid) begin
      verdict_tc <= s3_end.tc;
      verdict_fsn <= s3_end.restarted ? 5'd0 : s3_end.fsn;
      verdict_length <= s3_end.length;
      desc.tc <= s3_end.tc;
      desc.fsn <= s3_end.restarted ? 5'd0 : s3_end.fsn;
      desc.length <= s3_end.length;
      desc.start <= s3_end.start;
      desc.timestamp <= s3_end.ts;
    end
  end

endmodule
