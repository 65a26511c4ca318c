// Lane deskew on the start-of-burst marker and symbol pair forming.
module lce_deskew
  import lce_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 soft_rst,
  input  logic [1:0][1:0]      lane_valid,     // [lane][symbol]
  input  logic [1:0]           lane_aligned,
  input  lce_sym_t [1:0][1:0]  lane_sym,       // [lane][symbol]
  input  logic [1:0][1:0]      sob_seen,       // [lane][symbol]
  input  logic                 clock_word,     // core domain, switch on the word clock
  output logic                 wr_valid,
  output lce_pair_t [1:0]      wr_pair,        // [0] pair A, [1] pair B
  output logic [1:0]           wr_pair_valid,
  output logic                 burst
);

  // Each lane keeps its last two valid words and shows them with the current
  // one as six symbols, index 0 the newest. A lane moves on only with a valid
  // word, so words with valid low pause it. head is the index of the lane's
  // oldest symbol not yet paired, so a lane that runs ahead of the other holds
  // up to four symbols, which covers two words of skew.
  localparam int TAPS = 6;
  localparam int MAX_DELAY = TAPS - 2;

  lce_sym_t [1:0][1:0] prev1_sym;
  lce_sym_t [1:0][1:0] prev2_sym;
  lce_sym_t [1:0][TAPS-1:0] tap_sym;
  logic [1:0]      word_in;

  logic [1:0][TAPS-1:0] marker_held;   // [lane][tap]
  logic [1:0][TAPS-1:0] marker_map;
  logic [1:0][TAPS-1:0] marker_left;
  logic [1:0]      marker_now;
  logic [1:0][2:0] marker_age;
  logic [1:0]      later_now;
  logic [1:0][2:0] later_age;
  logic [1:0]      later_next;
  logic            start_twice;
  logic [1:0]      block_now;
  logic [1:0][2:0] block_age;
  logic [2:0]      min_age;
  logic [1:0][2:0] new_delay;
  logic            skew_ok;
  logic            clock_word_sync;
  logic            clock_word_last;
  logic            clock_change;
  logic            start;
  logic            active;
  logic [1:0][2:0] head;
  logic [1:0][2:0] use_head;
  logic [1:0][2:0] next_index;
  logic [1:0][2:0] head_next;
  logic [1:0][2:0] lowest;

  lce_sym_t [1:0][1:0] out_sym;   // [lane][0 earlier, 1 later]
  logic [1:0][1:0]     out_ready;
  logic [1:0][1:0]     out_before_marker;
  logic [1:0]          pair_ok;
  logic [1:0]          pair_write;
  lce_pair_t [1:0]     pair;

  function automatic lce_sym_t marker_to_filler(input lce_sym_t sym);
    lce_sym_t result;
    result = sym;
    if (sym.ctrl && sym.data == {K28_5, SOB_CODE}) begin
      result.data = {K28_5, FILLER_CODE};
    end
    return result;
  endfunction

  function automatic logic [2:0] oldest_tap(input logic [TAPS-1:0] map);
    logic [2:0] index;
    index = 3'd0;
    for (int t = 0; t < TAPS; t++) begin
      if (map[t]) begin
        index = 3'(t);
      end
    end
    return index;
  endfunction

  // DELAY LINES
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      word_in[l] = |lane_valid[l];
      tap_sym[l] = {prev2_sym[l][0], prev2_sym[l][1], prev1_sym[l][0], prev1_sym[l][1], lane_sym[l][0], lane_sym[l][1]};
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (word_in[l]) begin
        prev1_sym[l] <= lane_sym[l];
        prev2_sym[l] <= prev1_sym[l];
      end
    end
  end

  // MARKER AGES
  // Every marker stays held while it is inside the delay line and no start has
  // taken it, and a start takes the oldest of each lane. A lane's next marker
  // can come before the other lane's last one, even in the start cycle, and
  // the markers still pair in order. A marker pair inside a burst starts the
  // lanes again, because lane valid may fall a word apart at the end of a
  // burst that lock outlasts.
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      marker_map[l] = marker_held[l] | {{(TAPS-2){1'b0}}, sob_seen[l][0], sob_seen[l][1]};
      marker_now[l] = |marker_map[l];
      marker_age[l] = oldest_tap(marker_map[l]);
      later_now[l] = |(marker_map[l] & ~(TAPS'(1) << marker_age[l]));
      later_age[l] = oldest_tap(marker_map[l] & ~(TAPS'(1) << marker_age[l]));
    end
    min_age = (marker_age[0] < marker_age[1]) ? marker_age[0] : marker_age[1];
    for (int l = 0; l < 2; l++) begin
      new_delay[l] = marker_age[l] - min_age;
    end
  end

  assign skew_ok = (new_delay[0] <= 3'(MAX_DELAY)) && (new_delay[1] <= 3'(MAX_DELAY));

  // CLOCK CHANGE
  // A change of the switch's clock ends the burst. The line state has ended
  // its own at the change and gives a burst start only where this flag rises,
  // so the flag must fall before the next marker pair. A start in the change
  // cycle waits a cycle with its markers held.
  lce_sync u_clock_word_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (clock_word),
    .q     (clock_word_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clock_word_last <= 1'b0;
    end else begin
      clock_word_last <= clock_word_sync;
    end
  end

  assign clock_change = clock_word_sync ^ clock_word_last;
  assign start = (&marker_now) && skew_ok && !clock_change;
  assign active = (burst && !clock_change) || start;

  // A second marker right behind the first on both lanes leaves in pair B of
  // the start cycle, as a second start at the same skew, because at two words
  // of skew the leading lane's would leave the delay line before a start of
  // its own.
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      later_next[l] = later_now[l] && (later_age[l] + 3'd1 == marker_age[l]);
    end
    start_twice = start && (&later_next);
    for (int l = 0; l < 2; l++) begin
      marker_left[l] = marker_map[l];
      if (start) begin
        marker_left[l][marker_age[l]] = 1'b0;
      end
      if (start_twice) begin
        marker_left[l][later_age[l]] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || soft_rst) begin
      marker_held <= '0;
    end else begin
      for (int l = 0; l < 2; l++) begin
        marker_held[l] <= word_in[l] ? {marker_left[l][TAPS-3:0], 2'b00} : marker_left[l];
      end
    end
  end

  // PAIRS
  // A symbol is ready when it is in the delay line or in this cycle's word.
  // Pair A takes each lane's head symbol, pair B the one after it. While a
  // lane's marker waits for the other lane's, that lane pairs only the symbols
  // ahead of its marker, so that nothing from the marker on leaves before the
  // start sets the heads to the markers. In the start cycle the lane's next
  // held marker bounds it in the same way.
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      block_now[l] = start ? later_now[l] && !start_twice : marker_now[l];
      block_age[l] = start ? later_age[l] : marker_age[l];
      use_head[l] = start ? marker_age[l] : head[l];
      next_index[l] = (use_head[l] == 3'd0) ? 3'd0 : use_head[l] - 3'd1;
      lowest[l] = word_in[l] ? 3'd0 : 3'd2;
      out_sym[l][0] = marker_to_filler(tap_sym[l][use_head[l]]);
      out_sym[l][1] = marker_to_filler(tap_sym[l][next_index[l]]);
      out_ready[l][0] = use_head[l] >= lowest[l];
      out_ready[l][1] = use_head[l] >= lowest[l] + 3'd1;
      out_before_marker[l][0] = !block_now[l] || use_head[l] > block_age[l];
      out_before_marker[l][1] = !block_now[l] || use_head[l] > block_age[l] + 3'd1;
    end
    for (int p = 0; p < 2; p++) begin
      pair[p].sym0 = out_sym[0][p];
      pair[p].sym1 = out_sym[1][p];
      pair_ok[p] = active && out_ready[0][p] && out_ready[1][p] &&
                   out_before_marker[0][p] && out_before_marker[1][p];
      pair_write[p] = pair_ok[p] && !(is_filler(pair[p].sym0) && is_filler(pair[p].sym1));
    end
    for (int l = 0; l < 2; l++) begin
      if (word_in[l] && use_head[l] + 3'd2 - {2'd0, pair_ok[0]} - {2'd0, pair_ok[1]} > 3'(TAPS - 1)) begin
        head_next[l] = 3'(TAPS - 1);
      end else begin
        head_next[l] = use_head[l] + (word_in[l] ? 3'd2 : 3'd0) - {2'd0, pair_ok[0]} - {2'd0, pair_ok[1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || soft_rst) begin
      head <= '0;
    end else if (active) begin
      head <= head_next;
    end
  end

  // BURST
  always_ff @(posedge clk) begin
    if (!rst_n || soft_rst) begin
      burst <= 1'b0;
      wr_valid <= 1'b0;
      wr_pair_valid <= 2'b00;
    end else begin
      burst <= active && (&lane_aligned);
      wr_valid <= |pair_write;
      wr_pair_valid <= pair_write;
    end
  end

  always_ff @(posedge clk) begin
    wr_pair <= pair;
  end

endmodule
