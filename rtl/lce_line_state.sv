// Line state of both directions: bursts, power-mode frames, clock selection.
module lce_line_state
  import lce_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic [1:0]      in_valid,          // [0] dn, [1] up
  input  lce_pair_t [1:0] in_pair,
  input  logic [1:0]      fe_burst,          // front-end domains
  input  logic [1:0]      soft_reset,        // CTRL front-end soft reset bits
  input  logic [1:0]      word_active,
  input  logic [1:0]      clock_is_word,
  output logic [1:0]      sel_word,
  output logic [1:0]      clock_word,        // registered clock_is_word, to the front-end domains
  output logic            ls_event_valid,
  output lce_event_t      ls_event,
  output logic [1:0]      status_burst,
  output logic [1:0][2:0] status_mode,
  output logic [1:0][2:0] status_gear,
  output logic            status_series,
  output logic [1:0]      line_reset
);

  localparam logic [2:0] MODE_SLOW = 3'd2;
  localparam logic [2:0] MODE_UNCHANGED = 3'd7;
  localparam logic [2:0] GEAR_ONE = 3'd1;
  localparam int KINDS = 6;

  typedef enum logic [1:0] {
    P_IDLE,
    P_BEGIN,
    P_FUNCTION,
    P_PARAMETER
  } parse_t;

  typedef enum logic [1:0] {
    C_SKIP,
    C_BEGIN,
    C_DATA,
    C_OTHER
  } class_t;

  function automatic logic [15:0] crc_update(input logic [15:0] crc, input logic [15:0] data);
    logic [15:0] result;
    logic        feedback;
    result = crc;
    for (int i = 15; i >= 0; i--) begin
      feedback = result[15] ^ data[i];
      result = {result[14:0], 1'b0};
      if (feedback) begin
        result = result ^ CRC_POLY;
      end
    end
    return result;
  endfunction

  function automatic class_t classify(input lce_sym_t sym);
    if (sym.code_err || sym.disp_err) begin
      return C_OTHER;
    end else if (!sym.ctrl) begin
      return C_DATA;
    end else if (sym.data == {K28_5, FILLER_CODE}) begin
      return C_SKIP;
    end else if (sym.data == {ESC_PA, PACP_BEGIN}) begin
      return C_BEGIN;
    end else begin
      return C_OTHER;
    end
  endfunction

  localparam logic [15:0] CRC_AFTER_BEGIN = crc_update(CRC_INIT, {ESC_PA, PACP_BEGIN});

  // SYNCHRONIZERS
  logic [1:0] burst;
  logic [1:0] burst_last;
  logic [1:0] clock_word_last;
  logic [1:0] burst_rise;
  logic [1:0] burst_fall;
  logic [1:0] clock_change;
  logic [1:0] burst_open;

  for (genvar d = 0; d < 2; d++) begin : g_sync
    lce_sync u_burst_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (fe_burst[d]),
      .q     (burst[d])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_last <= 2'b00;
      clock_word_last <= 2'b00;
      sel_word <= 2'b00;
      line_reset <= 2'b00;
    end else begin
      burst_last <= burst;
      clock_word_last <= clock_is_word;
      sel_word <= word_active;
      line_reset <= soft_reset;
    end
  end

  assign clock_word = clock_word_last;

  // BURSTS
  // A clock change ends the burst at once, and the pick order puts its burst
  // end record ahead of the clock record. The deskew's burst flag falls a few
  // cycles later, and that fall gives no second record.
  assign burst_rise = burst & ~burst_last;
  assign burst_fall = ~burst & burst_last;
  assign clock_change = clock_is_word ^ clock_word_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_open <= 2'b00;
    end else begin
      burst_open <= ~clock_change & (burst_rise | (burst_open & ~burst_fall));
    end
  end

  assign status_burst = burst_open;

  // PACP FRAMES
  class_t [1:0][1:0] sym_class;       // [dir][symbol]
  logic [1:0][1:0][15:0] sym_data;
  logic [1:0] sym_valid;
  parse_t [1:0] parse;
  logic [1:0][15:0] pacp_function;
  logic [1:0][15:0] pacp_parameter;
  logic [1:0][15:0] pacp_crc;
  logic [1:0] pacp_complete;
  logic [1:0][15:0] crc_expected;
  logic [1:0][15:0] check_function;
  logic [1:0][15:0] check_parameter;
  logic [1:0][15:0] check_crc;
  logic [1:0] check_valid;
  logic [1:0] pacp_good;

  // Symbols are classified in a register stage ahead of the parser.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sym_valid <= 2'b00;
    end else begin
      sym_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < 2; d++) begin
      sym_class[d][0] <= classify(in_pair[d].sym0);
      sym_class[d][1] <= classify(in_pair[d].sym1);
      sym_data[d][0] <= in_pair[d].sym0.data;
      sym_data[d][1] <= in_pair[d].sym1.data;
    end
  end

  // Two symbols a cycle, the earlier first.
  always_ff @(posedge clk) begin
    for (int d = 0; d < 2; d++) begin
      parse_t state;
      state = parse[d];
      pacp_complete[d] <= 1'b0;
      if (!rst_n) begin
        parse[d] <= P_IDLE;
      end else if (sym_valid[d]) begin
        for (int k = 0; k < 2; k++) begin
          case (sym_class[d][k])
            C_BEGIN: state = P_BEGIN;
            C_OTHER: state = P_IDLE;
            C_DATA: begin
              case (state)
                P_BEGIN: begin
                  pacp_function[d] <= sym_data[d][k];
                  state = P_FUNCTION;
                end
                P_FUNCTION: begin
                  pacp_parameter[d] <= sym_data[d][k];
                  state = P_PARAMETER;
                end
                P_PARAMETER: begin
                  pacp_crc[d] <= sym_data[d][k];
                  pacp_complete[d] <= 1'b1;
                  state = P_IDLE;
                end
                default: state = P_IDLE;
              endcase
            end
            default: ;
          endcase
        end
        parse[d] <= state;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < 2; d++) begin
      crc_expected[d] <= ~crc_update(crc_update(CRC_AFTER_BEGIN, pacp_function[d]), pacp_parameter[d]);
      check_function[d] <= pacp_function[d];
      check_parameter[d] <= pacp_parameter[d];
      check_crc[d] <= pacp_crc[d];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 2'b00;
    end else begin
      check_valid <= pacp_complete;
    end
  end

  always_comb begin
    for (int d = 0; d < 2; d++) begin
      pacp_good[d] = check_valid[d] && (check_crc[d] == crc_expected[d]);
    end
  end

  // POWER MODE STATUS
  // A frame of one direction gives that direction's mode in its tx fields
  // and the other direction's in its rx fields. The confirmation applies them.
  logic [1:0][2:0] frame_mode;
  logic [1:0][2:0] frame_gear;
  logic [1:0]      frame_series;
  logic [1:0][KINDS-1:0] pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_mode <= {MODE_SLOW, MODE_SLOW};
      status_gear <= {GEAR_ONE, GEAR_ONE};
      status_series <= 1'b0;
    end else begin
      for (int d = 0; d < 2; d++) begin
        if (pacp_good[d] && check_function[d] == PACP_PWR_CNF) begin
          if (check_parameter[d][9:7] != MODE_UNCHANGED) begin
            status_mode[d] <= check_parameter[d][9:7];
            status_gear[d] <= check_parameter[d][6:4];
          end
          if (check_parameter[d][15:13] != MODE_UNCHANGED) begin
            status_mode[1-d] <= check_parameter[d][15:13];
            status_gear[1-d] <= check_parameter[d][12:10];
          end
          status_series <= check_parameter[d][3];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < 2; d++) begin
      if (pacp_good[d]) begin
        frame_mode[d] <= check_parameter[d][9:7];
        frame_gear[d] <= check_parameter[d][6:4];
        frame_series[d] <= check_parameter[d][3];
      end
    end
  end

  // EVENTS
  logic [1:0][KINDS-1:0] raised;
  logic        found;
  logic        pick_dir;
  logic [2:0]  pick_what;

  always_comb begin
    for (int d = 0; d < 2; d++) begin
      raised[d] = '0;
      raised[d][LS_BURST_START] = burst_rise[d];
      raised[d][LS_BURST_END] = (burst_open[d] || burst_rise[d]) && (burst_fall[d] || clock_change[d]);
      raised[d][LS_PWR_REQ] = pacp_good[d] && (check_function[d] == PACP_PWR_REQ);
      raised[d][LS_PWR_CNF] = pacp_good[d] && (check_function[d] == PACP_PWR_CNF);
      raised[d][LS_TO_WORD] = clock_is_word[d] && !clock_word_last[d];
      raised[d][LS_TO_LS] = !clock_is_word[d] && clock_word_last[d];
    end
  end

  always_comb begin
    found = 1'b0;
    pick_dir = 1'b0;
    pick_what = 3'd0;
    for (int w = KINDS - 1; w >= 0; w--) begin
      for (int d = 1; d >= 0; d--) begin
        if (pending[d][w]) begin
          found = 1'b1;
          pick_dir = 1'(d);
          pick_what = 3'(w);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      ls_event_valid <= 1'b0;
    end else begin
      for (int d = 0; d < 2; d++) begin
        for (int w = 0; w < KINDS; w++) begin
          if (raised[d][w]) begin
            pending[d][w] <= 1'b1;
          end else if (found && pick_dir == 1'(d) && pick_what == 3'(w)) begin
            pending[d][w] <= 1'b0;
          end
        end
      end
      ls_event_valid <= found;
    end
  end

  always_ff @(posedge clk) begin
    if (found) begin
      ls_event <= '0;
      ls_event[3:0] <= EV_LINE;
      ls_event[4] <= pick_dir;
      ls_event[7:5] <= pick_what;
      if (pick_what == LS_PWR_REQ || pick_what == LS_PWR_CNF) begin
        ls_event[10:8] <= frame_mode[pick_dir];
        ls_event[13:11] <= frame_gear[pick_dir];
        ls_event[14] <= frame_series[pick_dir];
      end else begin
        ls_event[10:8] <= status_mode[pick_dir];
        ls_event[13:11] <= status_gear[pick_dir];
        ls_event[14] <= status_series;
      end
    end
  end

endmodule
