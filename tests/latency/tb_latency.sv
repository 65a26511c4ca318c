// Trigger latency from the end-of-frame pair at the elastic buffer output to trig_out at the pin.
`timescale 1ns/1ps

`ifdef LATENCY_PROBES
`include "latency_probes.svh"
`else
`define EB_VALID_DN dut.u_eb_dn.out_valid
`define EB_PAIR_DN dut.u_eb_dn.out_pair
`define EB_VALID_UP dut.u_eb_up.out_valid
`define EB_PAIR_UP dut.u_eb_up.out_pair
`endif

module tb_latency;

  localparam int LIMIT_CYCLES = 10;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_PHASE_NS = 3.7;

  // Pairs are sampled late in the cycle, at this share of the core period, so that clock insertion
  // and clock-to-output delay of a netlist with delays still count the pair in the cycle of the
  // edge that loaded it.
  localparam real SAMPLE_SHARE = 0.9;

  // Periods in ns, from +core_period_ns and +ls_period_ns
  real core_period_ns;
  real ls_period_ns;

  logic         core_clk = 1'b0;
  logic         ls_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n;
  logic         ring_rst_n;
  logic         wclk_dn;
  logic         wclk_up;
  logic [39:0]  phy_dn_data0;
  logic [39:0]  phy_dn_data1;
  logic [1:0]   phy_dn_valid;
  logic [1:0]   phy_dn_lock;
  logic [39:0]  phy_up_data0;
  logic [39:0]  phy_up_data1;
  logic [1:0]   phy_up_valid;
  logic [1:0]   phy_up_lock;
  logic [127:0] trace_data;
  logic         trace_valid;
  logic         trig_out;
  logic [2:0]   trig_stage;
  logic [15:0]  ring_in_data;
  logic         ring_in_strobe;
  logic [15:0]  ring_out_data;
  logic         ring_out_strobe;
  logic [7:0]   scan_out;

  unipro_lce dut (
    .core_clk        (core_clk),
    .ls_clk          (ls_clk),
    .wclk_dn         (wclk_dn),
    .wclk_up         (wclk_up),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .phy_dn_data0    (phy_dn_data0),
    .phy_dn_data1    (phy_dn_data1),
    .phy_dn_valid    (phy_dn_valid),
    .phy_dn_lock     (phy_dn_lock),
    .phy_up_data0    (phy_up_data0),
    .phy_up_data1    (phy_up_data1),
    .phy_up_valid    (phy_up_valid),
    .phy_up_lock     (phy_up_lock),
    .trace_data      (trace_data),
    .trace_valid     (trace_valid),
    .trace_ready     (1'b1),
    .trig_out        (trig_out),
    .trig_stage      (trig_stage),
    .ring_in_data    (ring_in_data),
    .ring_in_strobe  (ring_in_strobe),
    .ring_out_data   (ring_out_data),
    .ring_out_strobe (ring_out_strobe),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (8'h00),
    .scan_out        (scan_out)
  );

  lce_case_player player (
    .core_clk        (core_clk),
    .ls_clk          (ls_clk),
    .ls_period_ns    (ls_period_ns),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .wclk_dn         (wclk_dn),
    .wclk_up         (wclk_up),
    .phy_dn_data0    (phy_dn_data0),
    .phy_dn_data1    (phy_dn_data1),
    .phy_dn_valid    (phy_dn_valid),
    .phy_dn_lock     (phy_dn_lock),
    .phy_up_data0    (phy_up_data0),
    .phy_up_data1    (phy_up_data1),
    .phy_up_valid    (phy_up_valid),
    .phy_up_lock     (phy_up_lock),
    .ring_in_data    (ring_in_data),
    .ring_in_strobe  (ring_in_strobe),
    .ring_out_data   (ring_out_data),
    .ring_out_strobe (ring_out_strobe)
  );

  // PERIODS
  bit periods_given;

  initial begin : periods
    periods_given = $value$plusargs("core_period_ns=%f", core_period_ns)
                    && $value$plusargs("ls_period_ns=%f", ls_period_ns);
    if (!periods_given || core_period_ns <= 0.0 || ls_period_ns <= 0.0) begin
      periods_given = 1'b0;
      $display("FAIL: the periods were not given (+core_period_ns, +ls_period_ns)");
      $display("LATENCY: 0 passed, 1 failed");
      $finish;
    end else begin
      $display("periods: core_clk %0.4f ns, ls_clk %0.4f ns", core_period_ns, ls_period_ns);
    end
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
    wait (periods_given);
    for (int edge_index = 0; ; edge_index++) begin
      wait_until(real'(edge_index) * core_period_ns / 2.0);
      core_clk = (edge_index % 2 == 0);
    end
  end

  initial begin : ls
    wait (periods_given);
    for (int edge_index = 0; ; edge_index++) begin
      wait_until(real'(edge_index) * ls_period_ns / 2.0);
      ls_clk = (edge_index % 2 == 0);
    end
  end

  initial begin : ring
    #(RING_PHASE_NS);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  // EOF PAIRS AT THE BUFFER OUTPUTS
  // Symbol layout of a pair: sym0 [37:19], sym1 [18:0]; a symbol is {ctrl, data[15:0], code, disparity}.
  longint core_edges = 0;
  longint eof_edge[2][32];
  int eof_symbol[2][32];
  bit eof_seen[2][32];

  function automatic int eof_fsn(input logic [18:0] symbol);
    if (symbol[18] === 1'b1 && symbol[17:10] === 8'h7C && (symbol[9:7] === 3'd2 || symbol[9:7] === 3'd3)) begin
      return int'(symbol[6:2]);
    end
    return -1;
  endfunction

  task automatic take_pair(input int dir, input logic valid, input logic [37:0] pair);
    int fsn;
    if (valid !== 1'b1) begin
      return;
    end
    for (int index = 0; index < 2; index++) begin
      fsn = eof_fsn(index == 0 ? pair[37:19] : pair[18:0]);
      if (fsn >= 0) begin
        eof_edge[dir][fsn] = core_edges;
        eof_symbol[dir][fsn] = index;
        eof_seen[dir][fsn] = 1'b1;
      end
    end
  endtask

  always @(posedge core_clk) begin
    core_edges = core_edges + 1;
  end

  always @(posedge core_clk) begin
    #(SAMPLE_SHARE * core_period_ns);
    take_pair(0, `EB_VALID_DN, `EB_PAIR_DN);
    take_pair(1, `EB_VALID_UP, `EB_PAIR_UP);
  end

  // TRIGGER RISES
  int rises = 0;
  int passed = 0;
  int failed = 0;
  longint worst = 0;
  logic trig_last = 1'b0;

  always @(trig_out) begin
    if (trig_out === 1'b1 && trig_last !== 1'b1 && rst_n === 1'b1) begin
      measure();
    end
    trig_last = trig_out;
  end

  // The edge that loaded the EOF pair is edge 0. A rise at edge N, or between edge N and edge
  // N + 1 where the netlist has delays, comes from the register loaded at edge N.
  task automatic measure();
    int dir;
    int fsn;
    longint cycles;
    string label;
    string where;
    rises++;
    if (player.fires.size() == 0) begin
      $display("FAIL rise %0d at %0.3f ns: no frame is expected to fire", rises, $realtime);
      failed++;
      return;
    end
    dir = player.fires[0].dir;
    fsn = player.fires[0].fsn;
    void'(player.fires.pop_front());
    label = player.labels.size() > 0 ? player.labels.pop_front() : "unlabelled";
    if (!eof_seen[dir][fsn]) begin
      $display("FAIL %s: no EOF pair of fsn %0d left the %s buffer before the rise", label, fsn, dir ? "up" : "dn");
      failed++;
      return;
    end
    cycles = core_edges - eof_edge[dir][fsn];
    where = eof_symbol[dir][fsn] == 0 ? "sym0" : "sym1";
    eof_seen[dir][fsn] = 1'b0;
    worst = cycles > worst ? cycles : worst;
    if (cycles <= LIMIT_CYCLES) begin
      $display("PASS %-18s fsn %2d  EOF in %s at the buffer output  %0d cycles", label, fsn, where, cycles);
      passed++;
    end else begin
      $display("FAIL %-18s fsn %2d  EOF in %s at the buffer output  %0d cycles, limit %0d", label, fsn, where,
               cycles, LIMIT_CYCLES);
      failed++;
    end
  endtask

  // CASE
  initial begin : run_case
    string path;
    if (!$value$plusargs("case=%s", path)) begin
      $display("FAIL no +case= given");
      $finish;
    end
    player.start();
    player.run(path);
    repeat (200) @(posedge core_clk);
    if (player.errors != 0) begin
      $display("FAIL %0d player errors", player.errors);
      failed++;
    end
    if (player.fires.size() != 0) begin
      $display("FAIL %0d expected trigger rises never came", player.fires.size());
      failed += player.fires.size();
    end
    if (player.trig_expected >= 0 && rises != player.trig_expected) begin
      $display("FAIL trig_out rose %0d times, expected %0d", rises, player.trig_expected);
      failed++;
    end
    $display("worst %0d cycles over %0d rises, limit %0d", worst, rises, LIMIT_CYCLES);
    $display("LATENCY %s: %0d passed, %0d failed", path, passed, failed);
    $finish;
  end

  initial begin : watchdog
    real limit_us;
    if (!$value$plusargs("watchdog_us=%f", limit_us)) begin
      limit_us = 100.0;
    end
    #(limit_us * 1000.0);
    $display("FAIL watchdog after %0.1f us", limit_us);
    $display("LATENCY: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
