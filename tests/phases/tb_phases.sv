// High and low phases at both front-end clock switch outputs over word clock stops and restarts.
`timescale 1ns/1ps

`ifdef PHASE_PROBES
`include "phase_probes.svh"
`else
`define FE_CLK_DN dut.u_switch_dn.fe_clk
`define FE_CLK_UP dut.u_switch_up.fe_clk
`endif

module tb_phases;

  localparam real MIN_PHASE_NS = 1.7;
  localparam real CORE_PERIOD_NS = 1.0;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RATE_B_NS = 3.4303;
  localparam real RUN_NS = 250.0;
  localparam int ROUNDS = 26;

  // ls_clk has 2.0 ns phases and the Rate B word clock 1.715 ns, so a high phase tells the branch.
  localparam real BRANCH_SPLIT_NS = 1.86;
  localparam real STOPPED_NS = 3.0;

  logic         core_clk = 1'b0;
  logic         ls_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         wclk[2];
  logic [127:0] trace_data;
  logic         trace_valid;
  logic         trig_out;
  logic [2:0]   trig_stage;
  logic [15:0]  ring_out_data;
  logic         ring_out_strobe;
  logic [7:0]   scan_out;

  initial begin
    wclk[0] = 1'b0;
    wclk[1] = 1'b0;
  end

  unipro_lce dut (
    .core_clk        (core_clk),
    .ls_clk          (ls_clk),
    .wclk_dn         (wclk[0]),
    .wclk_up         (wclk[1]),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (rst_n),
    .phy_dn_data0    (40'd0),
    .phy_dn_data1    (40'd0),
    .phy_dn_valid    (2'd0),
    .phy_dn_lock     (2'd0),
    .phy_up_data0    (40'd0),
    .phy_up_data1    (40'd0),
    .phy_up_valid    (2'd0),
    .phy_up_lock     (2'd0),
    .trace_data      (trace_data),
    .trace_valid     (trace_valid),
    .trace_ready     (1'b1),
    .trig_out        (trig_out),
    .trig_stage      (trig_stage),
    .ring_in_data    (16'd0),
    .ring_in_strobe  (1'b0),
    .ring_out_data   (ring_out_data),
    .ring_out_strobe (ring_out_strobe),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (8'h00),
    .scan_out        (scan_out)
  );

  // CLOCKS
  initial begin : core_and_ls
    int rises;
    rises = 0;
    forever begin
      core_clk = 1'b1;
      if (rises % 2 == 0) begin
        ls_clk = ~ls_clk;
      end
      rises++;
      #(CORE_PERIOD_NS / 2.0);
      core_clk = 1'b0;
      #(CORE_PERIOD_NS / 2.0);
    end
  end

  initial begin : ring
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // PHASE MONITOR
  // Every phase at the switch output is measured from its own edges, from the end of reset on.
  bit measuring = 1'b0;
  int round_of[2];
  real last_edge[2];
  logic last_level[2];
  real min_high[2];
  real min_low[2];
  int phases[2];
  int short_phases[2];
  int unknown[2];
  int entries[2];
  int exits[2];
  bit on_word[2];
  bit stopped[2];
  int bad_rounds[2][$];

  task automatic take_edge(input int dir, input logic level);
    real width;
    if (!measuring) begin
      last_level[dir] = level;
      last_edge[dir] = $realtime;
      return;
    end
    if ($isunknown(level)) begin
      unknown[dir]++;
      bad_rounds[dir].push_back(round_of[dir]);
      $display("FAIL %s: switch output unknown at %0.3f ns (round %0d)", dir ? "up" : "dn", $realtime, round_of[dir]);
      last_level[dir] = level;
      last_edge[dir] = $realtime;
      return;
    end
    if (level === last_level[dir]) begin
      return;
    end
    width = $realtime - last_edge[dir];
    phases[dir]++;
    if (level === 1'b0) begin
      if (width < min_high[dir]) begin
        min_high[dir] = width;
      end
      if (width < BRANCH_SPLIT_NS && !on_word[dir]) begin
        on_word[dir] = 1'b1;
        entries[dir]++;
      end else if (width >= BRANCH_SPLIT_NS && on_word[dir] && stopped[dir]) begin
        on_word[dir] = 1'b0;
        exits[dir]++;
      end
      stopped[dir] = 1'b0;
    end else begin
      if (width < min_low[dir]) begin
        min_low[dir] = width;
      end
      if (width > STOPPED_NS) begin
        stopped[dir] = 1'b1;
      end
    end
    if (width < MIN_PHASE_NS) begin
      short_phases[dir]++;
      bad_rounds[dir].push_back(round_of[dir]);
      $display("FAIL %s: %s phase of %0.4f ns ending at %0.3f ns (round %0d)", dir ? "up" : "dn",
               level === 1'b0 ? "high" : "low", width, $realtime, round_of[dir]);
    end
    last_level[dir] = level;
    last_edge[dir] = $realtime;
  endtask

  always @(`FE_CLK_DN) begin
    take_edge(0, `FE_CLK_DN);
  end

  always @(`FE_CLK_UP) begin
    take_edge(1, `FE_CLK_UP);
  end

  // WORD CLOCKS
  // A round runs the word clock, stops it low after a falling edge and restarts it after a gap.
  // Gaps sweep the exit of the switch, 16 to 17 core cycles after the last edge plus the
  // synchronizers, and end with the specification's shortest gap of 64 ns.
  function automatic real gap_of(input int dir, input int round);
    if (round == ROUNDS - 2) begin
      return 64.0;
    end
    if (round == ROUNDS - 1) begin
      return 200.0;
    end
    return 8.0 + 1.37 * real'(round) + (dir == 1 ? 0.61 : 0.0);
  endfunction

  task automatic word_rounds(input int dir);
    real start;
    for (int round = 0; round < ROUNDS; round++) begin
      round_of[dir] = round;
      start = $realtime;
      while ($realtime < start + RUN_NS) begin
        wclk[dir] = 1'b1;
        #(RATE_B_NS / 2.0);
        wclk[dir] = 1'b0;
        #(RATE_B_NS / 2.0);
      end
      #(gap_of(dir, round));
    end
    round_of[dir] = ROUNDS;
  endtask

  // SEQUENCE
  initial begin : run
    int passed;
    int failed;
    int long_gaps;
    for (int dir = 0; dir < 2; dir++) begin
      min_high[dir] = 1.0e9;
      min_low[dir] = 1.0e9;
      phases[dir] = 0;
      short_phases[dir] = 0;
      unknown[dir] = 0;
      entries[dir] = 0;
      exits[dir] = 0;
      on_word[dir] = 1'b0;
      stopped[dir] = 1'b0;
      round_of[dir] = -1;
    end
    #(40.0);
    rst_n = 1'b1;
    #(30.0);
    measuring = 1'b1;
    fork
      word_rounds(0);
      #(37.3) word_rounds(1);
    join
    #(200.0);
    measuring = 1'b0;

    // Every round is an item per direction. A round whose gap outlasts the exit must also show
    // one exit to ls_clk and one entry back.
    passed = 0;
    failed = 0;
    long_gaps = 0;
    for (int round = 0; round < ROUNDS; round++) begin
      if (gap_of(0, round) >= 30.0) begin
        long_gaps++;
      end
    end
    for (int dir = 0; dir < 2; dir++) begin
      for (int round = 0; round < ROUNDS; round++) begin
        bit bad;
        bad = 1'b0;
        for (int index = 0; index < bad_rounds[dir].size(); index++) begin
          if (bad_rounds[dir][index] == round) begin
            bad = 1'b1;
          end
        end
        if (bad) begin
          failed++;
        end else begin
          passed++;
        end
      end
      $display("%s: %0d phases, shortest high %0.4f ns, shortest low %0.4f ns, %0d entries, %0d exits, %0d short",
               dir ? "up" : "dn", phases[dir], min_high[dir], min_low[dir], entries[dir], exits[dir], short_phases[dir]);
      if (entries[dir] < long_gaps || exits[dir] < long_gaps) begin
        $display("FAIL %s: expected at least %0d entries and exits", dir ? "up" : "dn", long_gaps);
        failed++;
      end else begin
        passed++;
      end
    end
    $display("PHASES: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
