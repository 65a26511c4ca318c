// Glitch-free switch of a front-end clock between the word clock and ls_clk.
module lce_clock_switch (
  input  logic wclk,          // test-muxed word clock
  input  logic ls_clk,        // test-muxed ls_clk
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic ls_rst_n,
  input  logic test_mode,
  input  logic sel_word,      // core domain request
  output logic fe_clk,
  output logic fe_rst_n,
  output logic word_active,   // core domain, word clock seen running
  output logic sel_is_word    // core domain, word branch selected
);

  typedef enum logic [1:0] {
    S_LS,
    S_LS_OFF,
    S_WORD,
    S_WORD_OFF
  } state_t;

  localparam logic [4:0] IDLE_LIMIT = 5'd16;

  state_t state;
  logic ls_request;
  logic word_request;
  logic word_hold;
  logic word_rst_n;
  logic word_toggle;
  logic word_enable_sync;
  logic ls_enable_sync;
  logic toggle_core;
  logic toggle_last;
  logic word_ack;
  logic ls_ack;
  logic word_edge;
  logic [4:0] idle_count;
  logic stopped;
  logic edge_seen;
  logic word_enable;
  logic gclk_word;
  logic gclk_ls;

  // WORD CLOCK DOMAIN
  lce_sync #(.RESET_MODE(1'b1)) u_word_rst (
    .clk   (wclk),
    .rst_n (core_rst_n),
    .d     (1'b1),
    .q     (word_rst_n)
  );

  always_ff @(posedge wclk) begin
    if (!word_rst_n) begin
      word_toggle <= 1'b0;
    end else begin
      word_toggle <= ~word_toggle;
    end
  end

  lce_sync u_word_enable_sync (
    .clk   (wclk),
    .rst_n (word_rst_n),
    .d     (word_request),
    .q     (word_enable_sync)
  );

  // LS CLOCK DOMAIN
  lce_sync #(.RESET_VALUE(1'b1)) u_ls_enable_sync (
    .clk   (ls_clk),
    .rst_n (ls_rst_n),
    .d     (ls_request),
    .q     (ls_enable_sync)
  );

  // ACTIVITY DETECTOR
  lce_sync u_toggle_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (word_toggle),
    .q     (toggle_core)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      toggle_last <= 1'b0;
    end else begin
      toggle_last <= toggle_core;
    end
  end

  assign word_edge = toggle_core ^ toggle_last;
  assign stopped = (idle_count == IDLE_LIMIT);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      idle_count <= IDLE_LIMIT;
    end else if (word_edge) begin
      idle_count <= 5'd0;
    end else if (!stopped) begin
      idle_count <= idle_count + 5'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      edge_seen <= 1'b0;
      word_active <= 1'b0;
    end else if (word_edge) begin
      edge_seen <= 1'b1;
      if (edge_seen) begin
        word_active <= 1'b1;
      end
    end else if (stopped) begin
      edge_seen <= 1'b0;
      word_active <= 1'b0;
    end
  end

  // BRANCH ACKNOWLEDGES
  lce_sync u_word_ack_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (word_enable_sync),
    .q     (word_ack)
  );

  lce_sync #(.RESET_VALUE(1'b1)) u_ls_ack_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (ls_enable_sync),
    .q     (ls_ack)
  );

  // SELECTION
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state <= S_LS;
      ls_request <= 1'b1;
      word_request <= 1'b0;
      word_hold <= 1'b0;
    end else begin
      case (state)
        S_LS: begin
          if (sel_word && word_active && ls_ack) begin
            state <= S_LS_OFF;
            ls_request <= 1'b0;
          end
        end
        S_LS_OFF: begin
          if (stopped || !sel_word) begin
            state <= S_LS;
            ls_request <= 1'b1;
          end else if (!ls_ack && !word_ack) begin
            state <= S_WORD;
            word_request <= 1'b1;
            word_hold <= 1'b1;
          end
        end
        S_WORD: begin
          // The word clock has stopped low, so its gate latch is open and
          // the enable is cleared at once instead of through the word domain.
          if (stopped) begin
            state <= S_LS;
            ls_request <= 1'b1;
            word_request <= 1'b0;
            word_hold <= 1'b0;
          end else if (!sel_word) begin
            state <= S_WORD_OFF;
            word_request <= 1'b0;
          end
        end
        default: begin
          if (stopped || !word_ack) begin
            state <= S_LS;
            ls_request <= 1'b1;
            word_hold <= 1'b0;
          end
        end
      endcase
    end
  end

  assign sel_is_word = (state == S_WORD);

  // CLOCK PATH
  assign word_enable = word_enable_sync & word_hold & ~test_mode;

  lce_clock_gate u_gate_word (
    .clk         (wclk),
    .enable      (word_enable),
    .test_enable (1'b0),
    .gated_clk   (gclk_word)
  );

  // In test mode the ls branch passes core_clk through the test muxes ahead.
  lce_clock_gate u_gate_ls (
    .clk         (ls_clk),
    .enable      (ls_enable_sync),
    .test_enable (test_mode),
    .gated_clk   (gclk_ls)
  );

  // The word clock has the narrower phases, so it takes pin B, whose
  // falling delay lies nearer its rising one.
  OR2x2_ASAP7_75t_R u_or (
    .A (gclk_ls),
    .B (gclk_word),
    .Y (fe_clk)
  );

  // FRONT-END RESET
  lce_sync #(.RESET_MODE(1'b1)) u_fe_rst (
    .clk   (fe_clk),
    .rst_n (core_rst_n),
    .d     (1'b1),
    .q     (fe_rst_n)
  );

endmodule
