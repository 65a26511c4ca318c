// Four-state check that no control output of the capture engine is unknown after reset.
`timescale 1ns/1ps

module tb_xprop;

  localparam real RATE_B_NS = 3.4303;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_PHASE_NS = 3.7;
  localparam real IDLE_NS = 400.0;
  localparam int MAX_PRINTED = 10;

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
  logic         player_wclk_dn;
  logic         player_wclk_up;
  logic         free_wclk = 1'b0;
  logic         free_running = 1'b1;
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

  // Both word clocks run freely through reset and the idle time, then the player takes them.
  assign wclk_dn = free_running ? free_wclk : player_wclk_dn;
  assign wclk_up = free_running ? free_wclk : player_wclk_up;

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
    .wclk_dn         (player_wclk_dn),
    .wclk_up         (player_wclk_up),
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
      $display("XPROP: 0 passed, 1 failed");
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

  initial begin : word
    while (free_running) begin
      #(RATE_B_NS / 2.0);
      free_wclk = ~free_wclk;
    end
  end

  // CHECKS
  // Core-side outputs are judged at the falling edge of core_clk, ring outputs at the falling edge
  // of ring_clk, from the release of the resets on.
  bit checking = 1'b0;
  int samples = 0;
  int unknown = 0;
  int unknown_data = 0;
  int trig_rises = 0;
  int records = 0;
  logic trig_last = 1'b0;

  int unknown_by_name[string];

  task automatic report(input string name, input logic [127:0] value);
    unknown++;
    if (!unknown_by_name.exists(name)) begin
      unknown_by_name[name] = 0;
      $display("UNKNOWN first at %0.3f ns: %s = %h", $realtime, name, value);
    end
    unknown_by_name[name]++;
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      samples++;
      if ($isunknown(trace_valid)) begin
        report("trace_valid", 128'(trace_valid));
      end
      if ($isunknown(trig_out)) begin
        report("trig_out", 128'(trig_out));
      end
      if ($isunknown(trig_stage)) begin
        report("trig_stage", 128'(trig_stage));
      end
      if ($isunknown(scan_out)) begin
        report("scan_out", 128'(scan_out));
      end
      if (trace_valid === 1'b1) begin
        records++;
        if ($isunknown(trace_data)) begin
          unknown_data++;
          if (unknown_data <= MAX_PRINTED) begin
            $display("UNKNOWN at %0.3f ns: trace_data = %h while trace_valid", $realtime, trace_data);
          end
        end
      end
      if (trig_out === 1'b1 && trig_last !== 1'b1) begin
        trig_rises++;
      end
      trig_last = trig_out;
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      if ($isunknown(ring_out_strobe)) begin
        report("ring_out_strobe", 128'(ring_out_strobe));
      end
      if (ring_out_strobe === 1'b1 && $isunknown(ring_out_data)) begin
        report("ring_out_data", 128'(ring_out_data));
      end
    end
  end

  // SEQUENCE
  initial begin : run_case
    string path;
    int failed;
    if (!$value$plusargs("case=%s", path)) begin
      $display("FAIL no +case= given");
      $display("XPROP: 0 passed, 1 failed");
      $finish;
    end
    fork
      player.start();
      begin
        wait (rst_n === 1'b1 && ring_rst_n === 1'b1);
        checking = 1'b1;
      end
    join
    #(IDLE_NS);
    @(negedge free_wclk);
    free_running = 1'b0;
    player.run(path);
    repeat (200) @(posedge core_clk);

    failed = 0;
    $display("samples %0d, records %0d, trigger rises %0d", samples, records, trig_rises);
    if (unknown != 0) begin
      foreach (unknown_by_name[name]) begin
        $display("FAIL %s unknown in %0d samples after reset", name, unknown_by_name[name]);
      end
      failed++;
    end
    if (unknown_data != 0) begin
      $display("FAIL %0d records with unknown bits", unknown_data);
      failed++;
    end
    if (player.errors != 0) begin
      $display("FAIL %0d player errors", player.errors);
      failed++;
    end
    if (records == 0) begin
      $display("FAIL no trace record came out, so the traffic did not reach the outputs");
      failed++;
    end
    if (player.trig_expected >= 0 && trig_rises != player.trig_expected) begin
      $display("FAIL trig_out rose %0d times, expected %0d", trig_rises, player.trig_expected);
      failed++;
    end
    $display("XPROP: %0d passed, %0d failed", 5 - failed, failed);
    $finish;
  end

  initial begin : watchdog
    #(50000.0);
    $display("FAIL watchdog");
    $display("XPROP: 0 passed, 1 failed");
    $finish;
  end

endmodule
