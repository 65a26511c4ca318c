// High and low phases at both front-end clock switch outputs over word clock stops and restarts.
`timescale 1ns/1ps

`ifdef PHASE_PROBES
`include "phase_probes.svh"
`else
`define FE_CLK_DN dut.u_switch_dn.fe_clk
`define FE_CLK_UP dut.u_switch_up.fe_clk
`define WORD_ENABLE_DN dut.u_switch_dn.u_gate_word.enable
`define WORD_ENABLE_UP dut.u_switch_up.u_gate_word.enable
`define LS_ENABLE_DN dut.u_switch_dn.u_gate_ls.enable
`define LS_ENABLE_UP dut.u_switch_up.u_gate_ls.enable
`define WORD_GATED_DN dut.u_switch_dn.u_gate_word.gated_clk
`define WORD_GATED_UP dut.u_switch_up.u_gate_word.gated_clk
`define LS_GATED_DN dut.u_switch_dn.u_gate_ls.gated_clk
`define LS_GATED_UP dut.u_switch_up.u_gate_ls.gated_clk
`endif

module tb_phases;

  localparam real MIN_PHASE_NS = 1.7;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RUN_NS = 250.0;
  localparam int ROUNDS = 26;
  localparam real LONG_GAP_CYCLES = 30.0;   // a gap this long always ends in an exit

  localparam int LS = 0;
  localparam int WORD = 1;
  localparam int CHANGE = 2;                // low phase between the two branches
  localparam int NONE = 3;

  // Periods in ns, from +core_period_ns, +ls_period_ns, +word_period_dn_ns and +word_period_up_ns
  real core_period_ns;
  real ls_period_ns;
  real word_period_ns[2];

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

  // PERIODS
  bit periods_given;

  initial begin : periods
    periods_given = $value$plusargs("core_period_ns=%f", core_period_ns)
                    && $value$plusargs("ls_period_ns=%f", ls_period_ns)
                    && $value$plusargs("word_period_dn_ns=%f", word_period_ns[0])
                    && $value$plusargs("word_period_up_ns=%f", word_period_ns[1]);
    if (!periods_given) begin
      $display("FAIL: the periods were not given (+core_period_ns, +ls_period_ns, +word_period_dn_ns, +word_period_up_ns)");
      $display("PHASES: 0 passed, 1 failed");
      $finish;
    end
    $display("periods: core_clk %0.4f ns, ls_clk %0.4f ns, wclk_dn %0.4f ns, wclk_up %0.4f ns",
             core_period_ns, ls_period_ns, word_period_ns[0], word_period_ns[1]);
  end

  // CLOCKS
  // Each edge is placed at its own multiple of the half period, so rounding to the time precision
  // does not add up over the run, and ls_clk rises with core_clk when its period is four of core's.
  task automatic wait_until(input real time_ns);
    if (time_ns > $realtime) begin
      #(time_ns - $realtime);
    end
  endtask

  initial begin : core
    #0;
    for (int edge_index = 0; ; edge_index++) begin
      wait_until(real'(edge_index) * core_period_ns / 2.0);
      core_clk = (edge_index % 2 == 0);
    end
  end

  initial begin : ls
    #0;
    for (int edge_index = 0; ; edge_index++) begin
      wait_until(real'(edge_index) * ls_period_ns / 2.0);
      ls_clk = (edge_index % 2 == 0);
    end
  end

  initial begin : ring
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // RUNNING BRANCH
  // The gate enables of each switch tell which branch runs. An entry is the word gate enabled after
  // the ls gate, an exit the ls gate enabled after the word gate.
  bit measuring = 1'b0;
  int round_of[2];
  int running[2];
  int entries[2];
  int exits[2];
  int bad_rounds[2][$];

  function automatic string direction_name(input int dir);
    return dir ? "up" : "dn";
  endfunction

  task automatic take_enables(input int dir, input logic word_enable, input logic ls_enable);
    if ($isunknown({word_enable, ls_enable}) || (word_enable && ls_enable)) begin
      if (measuring) begin
        bad_rounds[dir].push_back(round_of[dir]);
        $display("FAIL %s: gate enables word %b, ls %b at %0.3f ns (round %0d)", direction_name(dir),
                 word_enable, ls_enable, $realtime, round_of[dir]);
      end
      return;
    end
    if (word_enable && running[dir] != WORD) begin
      if (measuring && running[dir] == LS) begin
        entries[dir]++;
      end
      running[dir] = WORD;
    end else if (ls_enable && running[dir] != LS) begin
      if (measuring && running[dir] == WORD) begin
        exits[dir]++;
      end
      running[dir] = LS;
    end
  endtask

  always @(`WORD_ENABLE_DN or `LS_ENABLE_DN) begin
    take_enables(0, `WORD_ENABLE_DN, `LS_ENABLE_DN);
  end

  always @(`WORD_ENABLE_UP or `LS_ENABLE_UP) begin
    take_enables(1, `WORD_ENABLE_UP, `LS_ENABLE_UP);
  end

  // PHASE MONITOR
  // Every phase at the switch output is measured from its own edges, from the end of reset on. A
  // high phase belongs to the branch whose gated clock is high as it starts. A low phase belongs
  // to that branch too when the high phases on both sides come from it, else to the change.
  real last_edge[2];
  logic last_level[2];
  int last_source[2];
  real min_high[2][3];
  real min_low[2][3];
  int phases[2][3];
  int short_phases[2];
  int unknown[2];

  function automatic string branch_name(input int branch);
    case (branch)
      LS: return "ls";
      WORD: return "word";
      CHANGE: return "change";
      default: return "unknown";
    endcase
  endfunction

  function automatic int source_of(input logic word_gated, input logic ls_gated);
    if (word_gated === 1'b1 && ls_gated === 1'b0) begin
      return WORD;
    end
    if (ls_gated === 1'b1 && word_gated === 1'b0) begin
      return LS;
    end
    return NONE;
  endfunction

  task automatic take_edge(input int dir, input logic level, input logic word_gated, input logic ls_gated);
    real width;
    int branch;
    int source;
    source = source_of(word_gated, ls_gated);
    if (!measuring) begin
      if (level === 1'b1) begin
        last_source[dir] = source;
      end
      last_level[dir] = level;
      last_edge[dir] = $realtime;
      return;
    end
    if ($isunknown(level)) begin
      unknown[dir]++;
      bad_rounds[dir].push_back(round_of[dir]);
      $display("FAIL %s: switch output unknown at %0.3f ns (round %0d)", direction_name(dir), $realtime, round_of[dir]);
      last_level[dir] = level;
      last_edge[dir] = $realtime;
      return;
    end
    if (level === last_level[dir]) begin
      return;
    end
    width = $realtime - last_edge[dir];
    if (level === 1'b0) begin
      branch = last_source[dir];
    end else begin
      branch = (source == last_source[dir]) ? source : CHANGE;
      last_source[dir] = source;
      if (source == NONE) begin
        unknown[dir]++;
        bad_rounds[dir].push_back(round_of[dir]);
        $display("FAIL %s: high phase from word gate %b and ls gate %b at %0.3f ns (round %0d)", direction_name(dir),
                 word_gated, ls_gated, $realtime, round_of[dir]);
      end
    end
    if (branch != NONE) begin
      phases[dir][branch]++;
      if (level === 1'b0 && width < min_high[dir][branch]) begin
        min_high[dir][branch] = width;
      end
      if (level === 1'b1 && width < min_low[dir][branch]) begin
        min_low[dir][branch] = width;
      end
    end
    if (width < MIN_PHASE_NS) begin
      short_phases[dir]++;
      bad_rounds[dir].push_back(round_of[dir]);
      $display("FAIL %s: %s %s phase of %0.4f ns ending at %0.3f ns (round %0d)", direction_name(dir),
               branch_name(branch), level === 1'b0 ? "high" : "low", width, $realtime, round_of[dir]);
    end
    last_level[dir] = level;
    last_edge[dir] = $realtime;
  endtask

  always @(`FE_CLK_DN) begin
    take_edge(0, `FE_CLK_DN, `WORD_GATED_DN, `LS_GATED_DN);
  end

  always @(`FE_CLK_UP) begin
    take_edge(1, `FE_CLK_UP, `WORD_GATED_UP, `LS_GATED_UP);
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
    return (8.0 + 1.37 * real'(round) + (dir == 1 ? 0.61 : 0.0)) * core_period_ns;
  endfunction

  task automatic word_rounds(input int dir);
    real start;
    for (int round = 0; round < ROUNDS; round++) begin
      round_of[dir] = round;
      start = $realtime;
      while ($realtime < start + RUN_NS) begin
        wclk[dir] = 1'b1;
        #(word_period_ns[dir] / 2.0);
        wclk[dir] = 1'b0;
        #(word_period_ns[dir] / 2.0);
      end
      #(gap_of(dir, round));
    end
    round_of[dir] = ROUNDS;
  endtask

  // SEQUENCE
  function automatic string shortest(input real width);
    return width > 1.0e8 ? "none" : $sformatf("%0.4f ns", width);
  endfunction

  initial begin : run
    int passed;
    int failed;
    int long_gaps;
    real least;
    for (int dir = 0; dir < 2; dir++) begin
      for (int branch = 0; branch < 3; branch++) begin
        min_high[dir][branch] = 1.0e9;
        min_low[dir][branch] = 1.0e9;
        phases[dir][branch] = 0;
      end
      short_phases[dir] = 0;
      unknown[dir] = 0;
      entries[dir] = 0;
      exits[dir] = 0;
      running[dir] = NONE;
      last_source[dir] = NONE;
      round_of[dir] = -1;
    end
    // One pulse of each word clock in reset clears the word-domain registers, which have no reset
    // until their clock runs. In a delay-annotated netlist the clock trees are unknown for the first
    // few hundred picoseconds, and a register whose random start differs from its input then turns
    // unknown instead of keeping its start value.
    #(10.0);
    wclk[0] = 1'b1;
    wclk[1] = 1'b1;
    #(word_period_ns[0] / 2.0);
    wclk[0] = 1'b0;
    wclk[1] = 1'b0;
    #(30.0 - word_period_ns[0] / 2.0);
    rst_n = 1'b1;
    #(30.0);
    measuring = 1'b1;
    fork
      word_rounds(0);
      #(37.3) word_rounds(1);
    join
    #(200.0);
    measuring = 1'b0;

    // Every round is an item per direction. The gaps of at least LONG_GAP_CYCLES must each show an
    // exit to ls_clk and an entry back, which is one more item per direction.
    passed = 0;
    failed = 0;
    long_gaps = 0;
    for (int round = 0; round < ROUNDS; round++) begin
      if (gap_of(0, round) >= LONG_GAP_CYCLES * core_period_ns) begin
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
      least = 1.0e9;
      for (int branch = 0; branch < 3; branch++) begin
        least = min_high[dir][branch] < least ? min_high[dir][branch] : least;
        least = min_low[dir][branch] < least ? min_low[dir][branch] : least;
      end
      $display("%s: %0d phases, shortest %s, %0d entries, %0d exits, %0d short", direction_name(dir),
               phases[dir][LS] + phases[dir][WORD] + phases[dir][CHANGE], shortest(least), entries[dir], exits[dir],
               short_phases[dir]);
      for (int branch = LS; branch <= WORD; branch++) begin
        $display("%s %s: %0d phases, shortest high %s, shortest low %s", direction_name(dir), branch_name(branch),
                 phases[dir][branch], shortest(min_high[dir][branch]), shortest(min_low[dir][branch]));
      end
      $display("%s change: %0d low phases, shortest %s", direction_name(dir), phases[dir][CHANGE],
               shortest(min_low[dir][CHANGE]));
      if (entries[dir] < long_gaps || exits[dir] < long_gaps) begin
        $display("FAIL %s: expected at least %0d entries and exits", direction_name(dir), long_gaps);
        failed++;
      end else begin
        passed++;
      end
    end
    $display("PHASES: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
