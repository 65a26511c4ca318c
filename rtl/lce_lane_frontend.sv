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
  logic [5:0]  comma_offset;
  logic        aligned;
  logic [5:0]  offset;
  logic [2:0]  error_run;
  logic        rd;
  logic        rd_valid;

  logic [39:0] word;
  logic [1:0]  sym_valid;
  logic [7:0]  value [4];
  logic [3:0]  is_k;
  logic [3:0]  valid_minus;
  logic [3:0]  valid_plus;
  logic [3:0]  heavy;
  logic [3:0]  light;
  logic [4:0]  rd_chain;
  logic [3:0]  code_bad;
  logic [3:0]  disp_bad;
  lce_sym_t [1:0] sym;
  logic [1:0]  sym_code_err;
  logic        word_code_err;
  logic        word_ok;

  // PIN REGISTERS
  // No reset or enable here, so that each pin drives its flop and nothing else.
  always_ff @(posedge clk) begin
    data_q <= phy_data;
    valid_q <= phy_valid;
    lock_q <= phy_lock;
  end

  always_ff @(posedge clk) begin
    prev_data <= data_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prev_valid <= 1'b0;
    end else begin
      prev_valid <= valid_q;
    end
  end

  // COMMA SEARCH
  // The window holds the last two words, and a code group may start at any
  // bit from 1 to 40 of it. A symbol starts 20 bits after a comma too, so a
  // comma in the first half maps to an offset from 21 to 40, which keeps the
  // aligned word ending in the current word. Offset 40 is the word as received.
  assign window = {data_q, prev_data};

  always_comb begin
    comma_found = 1'b0;
    comma_offset = 6'd40;
    for (int s = 40; s >= 1; s--) begin
      if (window[s +: 7] == 7'b1111100 || window[s +: 7] == 7'b0000011) begin
        comma_found = 1'b1;
        comma_offset = (s > 20) ? 6'(s) : 6'(s + 20);
      end
    end
  end

  // ALIGNMENT
  assign word_ok = valid_q && prev_valid && lock_q;

  always_ff @(posedge clk) begin
    if (!rst_n || soft_rst || !lock_q) begin
      aligned <= 1'b0;
      offset <= 6'd40;
      error_run <= 3'd0;
    end else if (!aligned) begin
      if (word_ok && comma_found) begin
        aligned <= 1'b1;
        offset <= comma_offset;
        error_run <= 3'd0;
      end
    end else if (|sym_valid) begin
      if (word_code_err) begin
        error_run <= error_run + 3'd1;
        if (error_run == 3'(ERROR_WORDS - 1)) begin
          aligned <= 1'b0;
        end
      end else begin
        error_run <= 3'd0;
      end
    end
  end

  // WORD SHIFT
  assign word = 40'(window >> offset);

  // Symbol 0 takes bits offset to offset+19 of the window, symbol 1 the next 20.
  assign sym_valid[0] = aligned && (offset >= 6'd40 || prev_valid) && (offset <= 6'd20 || valid_q);
  assign sym_valid[1] = aligned && (offset >= 6'd20 || prev_valid) && valid_q;

  // DECODE
  for (genvar g = 0; g < 4; g++) begin : g_group
    lce_8b10b_decode u_decode (
      .code        (word[10*g +: 10]),
      .value       (value[g]),
      .is_k        (is_k[g]),
      .valid_minus (valid_minus[g]),
      .valid_plus  (valid_plus[g]),
      .heavy       (heavy[g]),
      .light       (light[g])
    );
  end

  // RUNNING DISPARITY
  // Until the disparity is known after an alignment or a gap, a group that
  // fits either table passes, and the chain takes its weight.
  always_comb begin
    rd_chain[0] = rd;
    for (int g = 0; g < 4; g++) begin
      if (rd_chain[g]) begin
        code_bad[g] = !valid_plus[g] && !valid_minus[g];
        disp_bad[g] = rd_valid && !valid_plus[g] && valid_minus[g];
      end else begin
        code_bad[g] = !valid_minus[g] && !valid_plus[g];
        disp_bad[g] = rd_valid && !valid_minus[g] && valid_plus[g];
      end
      if (heavy[g]) begin
        rd_chain[g+1] = 1'b1;
      end else if (light[g]) begin
        rd_chain[g+1] = 1'b0;
      end else begin
        rd_chain[g+1] = rd_chain[g];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || soft_rst || !aligned) begin
      rd <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      rd <= rd_chain[4];
      rd_valid <= &sym_valid;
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
      lane_aligned <= aligned;
      for (int k = 0; k < 2; k++) begin
        sob_seen[k] <= sym_valid[k] && sym[k].ctrl && !sym[k].code_err && (sym[k].data == {K28_5, SOB_CODE});
      end
    end
  end

  always_ff @(posedge clk) begin
    lane_sym <= sym;
  end

endmodule
