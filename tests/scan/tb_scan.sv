// Scan shift through every chain of the stitched netlist from the core_clk pin at 10 ns.
`timescale 1ns/1ps

module tb_scan;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 10.0;
  localparam int MAX_PRINTED = 10;

  logic         core_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b1;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic [127:0] trace_data;
  logic         trace_valid;
  logic         trig_out;
  logic [2:0]   trig_stage;
  logic [15:0]  ring_out_data;
  logic         ring_out_strobe;

  // In test mode every clock pin but core_clk is held low, so only the core_clk pin shifts.
  unipro_lce dut (
    .core_clk        (core_clk),
    .ls_clk          (1'b0),
    .wclk_dn         (1'b0),
    .wclk_up         (1'b0),
    .ring_clk        (1'b0),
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
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  initial begin : clock
    forever begin
      #(PERIOD_NS / 2.0);
      core_clk = ~core_clk;
    end
  end

  // CHAIN SHAPES
  // Length and inversion of each chain come from the netlist trace, as +length<c>= and +invert<c>=.
  int length[CHAINS];
  int invert[CHAINS];
  int longest;
  int compare_bits;

  // One 16-bit LFSR per chain, each from its own seed.
  logic [15:0] lfsr[CHAINS];
  logic sent[CHAINS][$];

  function automatic logic [15:0] step(input logic [15:0] value);
    return {value[14:0], value[15] ^ value[13] ^ value[12] ^ value[10]};
  endfunction

  int passed[CHAINS];
  int failed[CHAINS];
  int unknown[CHAINS];

  initial begin : shift
    int cycles;
    int chains_failed;
    logic expected;
    logic got;
    if (!$value$plusargs("bits=%d", compare_bits)) begin
      compare_bits = 256;
    end
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c])) begin
        length[c] = -1;
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", c), invert[c])) begin
        invert[c] = 0;
      end
      if (length[c] > longest) begin
        longest = length[c];
      end
      lfsr[c] = 16'hACE1 ^ 16'(c * 16'h1357);
      passed[c] = 0;
      failed[c] = 0;
      unknown[c] = 0;
    end

    // A short reset in test mode, then shift mode for the rest of the run.
    repeat (4) @(negedge core_clk);
    rst_n = 1'b1;
    repeat (4) @(negedge core_clk);
    scan_en = 1'b1;
    @(negedge core_clk);

    // The bit driven before rising edge e is due at scan_out after edge e + length - 1.
    cycles = longest + compare_bits;
    for (int e = 0; e < cycles; e++) begin
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = lfsr[c][0];
        sent[c].push_back(lfsr[c][0]);
        lfsr[c] = step(lfsr[c]);
      end
      @(posedge core_clk);
      @(negedge core_clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (length[c] <= 0 || e < length[c] - 1 || e >= length[c] - 1 + compare_bits) begin
          continue;
        end
        expected = sent[c][e - length[c] + 1] ^ 1'(invert[c]);
        got = scan_out[c];
        if ($isunknown(got)) begin
          unknown[c]++;
          failed[c]++;
        end else if (got === expected) begin
          passed[c]++;
        end else begin
          if (failed[c] < MAX_PRINTED) begin
            $display("chain %0d: bit %0d came out %b, expected %b", c, e - length[c] + 1, got, expected);
          end
          failed[c]++;
        end
      end
    end

    chains_failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] <= 0) begin
        $display("FAIL chain %0d: no length given", c);
        chains_failed++;
      end else if (failed[c] != 0 || passed[c] != compare_bits) begin
        $display("FAIL chain %0d: %0d flops, inverting %0d, %0d of %0d bits right, %0d unknown", c, length[c],
                 invert[c], passed[c], compare_bits, unknown[c]);
        chains_failed++;
      end else begin
        $display("PASS chain %0d: %0d flops, inverting %0d, %0d bits right", c, length[c], invert[c], passed[c]);
      end
    end
    $display("SCAN: %0d passed, %0d failed", CHAINS - chains_failed, chains_failed);
    $finish;
  end

endmodule
