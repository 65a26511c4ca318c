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
  output logic                 wr_valid,
  output lce_pair_t [1:0]      wr_pair,        // [0] pair A, [1] pair B
  output logic [1:0]           wr_pair_valid,
  output logic                 burst,
  output logic                 lanes_aligned
);

  // Each lane keeps its last three words as six symbols, index 0 the newest.
  // A lane delayed by d symbols gives symbol d+1 as the earlier and symbol d
  // as the later of its output pair, so four symbols of skew are covered.
  localparam int TAPS = 6;
  localparam int MAX_DELAY = TAPS - 2;

  lce_sym_t [1:0][1:0] prev1_sym;
  lce_sym_t [1:0][1:0] prev2_sym;
  logic [1:0][1:0]     prev1_valid;
  logic [1:0][1:0]     prev2_valid;
  lce_sym_t [1:0][TAPS-1:0] tap_sym;
  logic [1:0][TAPS-1:0]     tap_valid;

  logic [1:0]      marker_held;
  logic [1:0][2:0] marker_age_q;
  logic [1:0]      marker_now;
  logic [1:0][2:0] marker_age;
  logic [2:0]      min_age;
  logic [1:0][2:0] new_delay;
  logic            skew_ok;
  logic            start;
  logic [1:0][2:0] delay;
  logic [1:0][2:0] use_delay;
  logic            active;

  lce_sym_t [1:0][1:0] out_sym;   // [lane][0 earlier, 1 later]
  logic [1:0][1:0]     out_valid;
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

  // DELAY LINES
  always_ff @(posedge clk) begin
    prev1_sym <= lane_sym;
    prev2_sym <= prev1_sym;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || soft_rst) begin
      prev1_valid <= '0;
      prev2_valid <= '0;
    end else begin
      prev1_valid <= lane_valid;
      prev2_valid <= prev1_valid;
    end
  end

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      tap_sym[l] = {prev2_sym[l][0], prev2_sym[l][1], prev1_sym[l][0], prev1_sym[l][1], lane_sym[l][0], lane_sym[l][1]};
      tap_valid[l] = {prev2_valid[l][0], prev2_valid[l][1], prev1_valid[l][0], prev1_valid[l][1], lane_valid[l][0], lane_valid[l][1]};
    end
  end

  // MARKER AGES
  // The first marker of each lane is kept while it stays inside the delay
  // line, and the lanes start together once both have one.
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      if (marker_held[l] && marker_age_q[l] <= 3'(MAX_DELAY - 1)) begin
        marker_now[l] = 1'b1;
        marker_age[l] = marker_age_q[l] + 3'd2;
      end else if (|sob_seen[l]) begin
        marker_now[l] = 1'b1;
        marker_age[l] = sob_seen[l][0] ? 3'd1 : 3'd0;
      end else begin
        marker_now[l] = 1'b0;
        marker_age[l] = 3'd0;
      end
    end
    min_age = (marker_age[0] < marker_age[1]) ? marker_age[0] : marker_age[1];
    for (int l = 0; l < 2; l++) begin
      new_delay[l] = marker_age[l] - min_age;
    end
  end

  assign skew_ok = (new_delay[0] <= 3'(MAX_DELAY)) && (new_delay[1] <= 3'(MAX_DELAY));
  assign start = !burst && (&marker_now) && skew_ok;
  assign active = burst || start;
  assign use_delay = start ? new_delay : delay;

  always_ff @(posedge clk) begin
    if (!rst_n || soft_rst) begin
      marker_held <= 2'b00;
      marker_age_q <= '0;
      delay <= '0;
    end else if (start || burst) begin
      marker_held <= 2'b00;
      if (start) begin
        delay <= new_delay;
      end
    end else begin
      marker_held <= marker_now;
      marker_age_q <= marker_age;
    end
  end

  // PAIRS
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      out_sym[l][0] = marker_to_filler(tap_sym[l][use_delay[l] + 3'd1]);
      out_sym[l][1] = marker_to_filler(tap_sym[l][use_delay[l]]);
      out_valid[l][0] = tap_valid[l][use_delay[l] + 3'd1];
      out_valid[l][1] = tap_valid[l][use_delay[l]];
    end
    for (int p = 0; p < 2; p++) begin
      pair[p].sym0 = out_sym[0][p];
      pair[p].sym1 = out_sym[1][p];
      pair_ok[p] = out_valid[0][p] && out_valid[1][p];
    end
    pair_write[0] = active && pair_ok[0] && !(is_filler(pair[0].sym0) && is_filler(pair[0].sym1));
    pair_write[1] = active && (&pair_ok) && !(is_filler(pair[1].sym0) && is_filler(pair[1].sym1));
  end

  always_ff @(posedge clk) begin
    if (!rst_n || soft_rst) begin
      burst <= 1'b0;
      wr_valid <= 1'b0;
      wr_pair_valid <= 2'b00;
      lanes_aligned <= 1'b0;
    end else begin
      burst <= active && (&pair_ok);
      wr_valid <= |pair_write;
      wr_pair_valid <= pair_write;
      lanes_aligned <= &lane_aligned;
    end
  end

  always_ff @(posedge clk) begin
    wr_pair <= pair;
  end

endmodule
