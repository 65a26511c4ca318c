// Capture, comma alignment and 8b/10b decode for one PHY lane.
module lce_lane_frontend
  import lce_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            soft_rst,
  input  logic [39:0]     phy_data,
  input  logic            phy_valid,
  input  logic            phy_lock,
  output logic [1:0]      lane_valid,     // symbol k is valid and aligned
  output logic            lane_aligned,
  output lce_sym_t [1:0]  lane_sym,       // [0] first two code groups
  output logic [1:0]      sob_seen
);

  localparam int ERROR_WORDS = 8;

  logic [39:0] data_q;
  logic        valid_q;
  logic        lock_q;
  logic [39:0] prev_data;
  logic        prev_valid;

  logic [79:0] window;
  logic        comma_found;
  logic [6:0]  comma_position;
  logic [5:0]  comma_offset;
  logic [1:0]  comma_symbols;
  logic        aligned;
  logic        aligned_next;
  logic [5:0]  offset;
  logic [5:0]  word_offset;
  logic [2:0]  error_run;
  logic        rd;
  logic        rd_known;

  logic [39:0] word;
  logic        word_ok;
  logic [1:0]  sym_valid;
  logic [7:0]  value [4];
  logic [3:0]  is_k;
  logic [3:0]  valid_minus;
  logic [3:0]  valid_plus;
  logic [1:0]  sets_plus [4];
  logic [1:0]  sets_minus [4];
  logic [1:0]  bad_plus [4];
  logic [1:0]  bad_minus [4];
  logic        rd_after;
  logic        known_after;
  logic [3:0]  code_bad;
  logic [3:0]  disp_bad;
  lce_sym_t [1:0] sym;
  logic [1:0]  sym_code_err;
  logic        word_code_err;

  // PIN REGISTERS
  // No reset or enable here, so that each pin drives its flop and nothing else.
  always_ff @(posedge clk) begin
    data_q <= phy_data;
    valid_q <= phy_valid;
    lock_q <= phy_lock;
  end

  // A word with valid low is skipped, so the window always holds the last two
  // valid words and the code groups run on across it.
  always_ff @(posedge clk) begin
    if (valid_q) begin
      prev_data <= data_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || soft_rst || !lock_q) begin
      prev_valid <= 1'b0;
    end else if (valid_q) begin
      prev_valid <= 1'b1;
    end
  end

  assign word_ok = valid_q && lock_q;

  // COMMA SEARCH
  // The search covers every comma that ends in this word, from bit 34 of the
  // previous word on. A comma in the previous word counts only if that word
  // was valid since lock rose. The offset puts the comma on a symbol start,
  // and the symbols before it in this word are not decoded.
  assign window = {data_q, prev_data};

  always_comb begin
    comma_found = 1'b0;
    comma_position = 7'd73;
    for (int s = 73; s >= 34; s--) begin
      if ((s >= 40 || prev_valid) && (window[s +: 7] == 7'b1111100 || window[s +: 7] == 7'b0000011)) begin
        comma_found = 1'b1;
        comma_position = 7'(s);
      end
    end
    if (comma_position <= 7'd40) begin
      comma_offset = 6'(comma_position);
      comma_symbols = 2'b11;
    end else if (comma_position <= 7'd60) begin
      comma_offset = 6'(comma_position - 7'd20);
      comma_symbols = 2'b10;
    end else begin
      comma_offset = 6'(comma_position - 7'd40);
      comma_symbols = 2'b00;
    end
  end

  // ALIGNMENT
  always_comb begin
    aligned_next = aligned;
    if (!aligned && word_ok && comma_found) begin
      aligned_next = 1'b1;
    end
    if (|sym_valid && word_code_err && error_run == 3'(ERROR_WORDS - 1)) begin
      aligned_next = 1'b0;
    end
    if (!lock_q) begin
      aligned_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || soft_rst) begin
      aligned <= 1'b0;
      offset <= 6'd40;
      error_run <= 3'd0;
    end else begin
      aligned <= aligned_next;
      if (!aligned) begin
        offset <= comma_offset;
      end
      if (!lock_q) begin
        error_run <= 3'd0;
      end else if (|sym_valid) begin
        error_run <= word_code_err ? error_run + 3'd1 : 3'd0;
      end
    end
  end

  // WORD SHIFT
  // Symbol 0 takes bits offset to offset+19 of the window, symbol 1 the next 20.
  assign word_offset = aligned ? offset : comma_offset;
  assign word = 40'(window >> word_offset);

  always_comb begin
    if (!word_ok) begin
      sym_valid = 2'b00;
    end else if (aligned) begin
      sym_valid = 2'b11;
    end else if (comma_found) begin
      sym_valid = comma_symbols;
    end else begin
      sym_valid = 2'b00;
    end
  end

  // DECODE
  for (genvar g = 0; g < 4; g++) begin : g_group
    lce_8b10b_decode u_decode (
      .code        (word[10*g +: 10]),
      .value       (value[g]),
      .is_k        (is_k[g]),
      .valid_minus (valid_minus[g]),
      .valid_plus  (valid_plus[g]),
      .sets_plus   (sets_plus[g]),
      .sets_minus  (sets_minus[g]),
      .bad_plus    (bad_plus[g]),
      .bad_minus   (bad_minus[g])
    );
  end

  // RUNNING DISPARITY
  // The disparity is taken after each sub-block, and each sub-block is judged
  // against the disparity before it. After an alignment it is unknown until a
  // sub-block sets it, and until then nothing is judged. Symbols that are not
  // decoded leave it alone, so it runs on across words with valid low.
  always_comb begin
    logic disparity;
    logic known;
    logic mid;
    logic mid_known;
    disparity = rd;
    known = rd_known && aligned;
    for (int g = 0; g < 4; g++) begin
      code_bad[g] = !valid_plus[g] && !valid_minus[g];
      mid = sets_plus[g][0] ? 1'b1 : sets_minus[g][0] ? 1'b0 : disparity;
      mid_known = known || sets_plus[g][0] || sets_minus[g][0];
      disp_bad[g] = (known && (disparity ? bad_plus[g][0] : bad_minus[g][0]))
                 || (mid_known && (mid ? bad_plus[g][1] : bad_minus[g][1]));
      if (sym_valid[g / 2]) begin
        disparity = sets_plus[g][1] ? 1'b1 : sets_minus[g][1] ? 1'b0 : mid;
        known = mid_known || sets_plus[g][1] || sets_minus[g][1];
      end
    end
    rd_after = disparity;
    known_after = known;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || soft_rst) begin
      rd <= 1'b0;
      rd_known <= 1'b0;
    end else if (|sym_valid) begin
      rd <= rd_after;
      rd_known <= known_after;
    end
  end

  // SYMBOLS
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      sym[k].ctrl = is_k[2*k];
      sym[k].data = {value[2*k], value[2*k+1]};
      sym[k].code_err = code_bad[2*k] || code_bad[2*k+1] || is_k[2*k+1];
      sym[k].disp_err = disp_bad[2*k] || disp_bad[2*k+1];
      sym_code_err[k] = sym_valid[k] && sym[k].code_err;
    end
  end

  assign word_code_err = |sym_code_err;

  always_ff @(posedge clk) begin
    if (!rst_n || soft_rst) begin
      lane_valid <= 2'b00;
      lane_aligned <= 1'b0;
      sob_seen <= 2'b00;
    end else begin
      lane_valid <= sym_valid;
      lane_aligned <= aligned_next;
      for (int k = 0; k < 2; k++) begin
        sob_seen[k] <= sym_valid[k] && sym[k].ctrl && !sym[k].code_err && (sym[k].data == {K28_5, SOB_CODE});
      end
    end
  end

  always_ff @(posedge clk) begin
    lane_sym <= sym;
  end

endmodule
