// Scan capture from the core_clk pin at 10 ns: load, one capture pulse, unload overlapped with the next load.
`timescale 1ns/1ps

module tb_capture;

  localparam int CHAINS = 8;
  localparam int FUNCTIONAL_BITS = 186;
  localparam real PERIOD_NS = 10.0;

  // The tester's budget lets inputs change 0 to 2 ns after the rising edge and wants outputs 2 ns
  // before the next one. Every input is applied 1 ns after the edge, so that neither the zero-delay
  // run nor the timed run sees an input change at a clock edge, and outputs are strobed at 8 ns.
  localparam real APPLY_NS = 1.0;
  localparam real STROBE_NS = 8.0;

  logic         core_clk = 1'b0;
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic [191:0] functional;                 // 186 bits used
  logic [127:0] trace_data;
  logic         trace_valid;
  logic         trig_out;
  logic [2:0]   trig_stage;
  logic [15:0]  ring_out_data;
  logic         ring_out_strobe;

  // Test mode and both resets stay high for the whole run, and the other clock pins stay low,
  // since the test muxes put every register on core_clk.
  unipro_lce dut (
    .core_clk        (core_clk),
    .ls_clk          (1'b0),
    .wclk_dn         (1'b0),
    .wclk_up         (1'b0),
    .ring_clk        (1'b0),
    .rst_n           (1'b1),
    .ring_rst_n      (1'b1),
    .phy_dn_data0    (functional[39:0]),
    .phy_dn_data1    (functional[79:40]),
    .phy_dn_valid    (functional[81:80]),
    .phy_dn_lock     (functional[83:82]),
    .phy_up_data0    (functional[123:84]),
    .phy_up_data1    (functional[163:124]),
    .phy_up_valid    (functional[165:164]),
    .phy_up_lock     (functional[167:166]),
    .trace_data      (trace_data),
    .trace_valid     (trace_valid),
    .trace_ready     (functional[168]),
    .trig_out        (trig_out),
    .trig_stage      (trig_stage),
    .ring_in_data    (functional[184:169]),
    .ring_in_strobe  (functional[185]),
    .ring_out_data   (ring_out_data),
    .ring_out_strobe (ring_out_strobe),
    .scan_en         (scan_en),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  initial begin : clock
    #(PERIOD_NS);
    forever begin
      core_clk = 1'b1;
      #(PERIOD_NS / 2.0);
      core_clk = 1'b0;
      #(PERIOD_NS / 2.0);
    end
  end

  // RANDOM SOURCES
  // A xorshift generator of its own, so that both runs draw the same values whatever the simulator.
  logic [63:0] state_chain[CHAINS];
  logic [63:0] state_functional;
  logic [63:0] state_memory;

  function automatic logic [63:0] step(input logic [63:0] value);
    value ^= value << 13;
    value ^= value >> 7;
    value ^= value << 17;
    return value;
  endfunction

  function automatic logic [63:0] draw(ref logic [63:0] state);
    state = step(state);
    return state;
  endfunction

  // SRAM CONTENTS
  // The macro instances of the netlist come from the check, one fill per macro.
`ifdef CAPTURE_MEMORIES
  `include "capture_memories.svh"
`else
  task automatic fill_memories();
  endtask
`endif

  // CHAIN SHAPES
  int length[CHAINS];
  int longest;
  int patterns;
  int seed;

  string unload[CHAINS];
  string flush_in[CHAINS];

  task automatic print_unload(input string tag, input int pattern);
    for (int c = 0; c < CHAINS; c++) begin
      $display("%s %0d %0d %s", tag, pattern, c, unload[c]);
    end
  endtask

  initial begin : capture
    logic bit_in;
    if (!$value$plusargs("patterns=%d", patterns)) begin
      patterns = 4;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c])) begin
        $display("FAIL no length for chain %0d", c);
        $finish;
      end
      if (length[c] > longest) begin
        longest = length[c];
      end
      state_chain[c] = 64'h9E3779B97F4A7C15 ^ 64'(seed * 1000 + c + 1);
    end
    state_functional = 64'hD1B54A32D192ED03 ^ 64'(seed);
    state_memory = 64'hA0761D6478BD642F ^ 64'(seed);
    for (int c = 0; c < CHAINS; c++) begin
      void'(draw(state_chain[c]));
    end
    void'(draw(state_functional));
    void'(draw(state_memory));

    for (int w = 0; w < FUNCTIONAL_BITS; w += 64) begin
      functional[w +: 64] = draw(state_functional);
    end
    $display("CAPTURE patterns %0d, longest chain %0d, seed %0d", patterns, longest, seed);

    // FIRST LOAD
    // With delays, the clock network settles from unknown at time 0 and leaves some registers of the
    // random start unknown. A first load replaces all of them, and the SRAMs are filled only then,
    // because an unknown address at a clock edge clears a whole macro.
    @(posedge core_clk);
    for (int j = 0; j < longest; j++) begin
      #(APPLY_NS);
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = draw(state_chain[c]) >> 32;
      end
      @(posedge core_clk);
    end
    #(APPLY_NS);
    fill_memories();

    // LOAD, CAPTURE, UNLOAD
    // Pass p loads pattern p while pattern p - 1 is unloaded. The last pass loads a flush pattern,
    // which the final pass shifts out again without a capture.
    @(posedge core_clk);
    for (int p = 0; p <= patterns + 1; p++) begin
      for (int c = 0; c < CHAINS; c++) begin
        unload[c] = "";
      end
      for (int j = 0; j < longest; j++) begin
        #(APPLY_NS);
        scan_en = 1'b1;
        for (int c = 0; c < CHAINS; c++) begin
          bit_in = 1'b0;
          if (p <= patterns) begin
            bit_in = draw(state_chain[c]) >> 32;
          end
          if (p == patterns) begin
            flush_in[c] = {flush_in[c], bit_in ? "1" : "0"};
          end
          scan_in[c] = bit_in;
        end
        #(STROBE_NS - APPLY_NS);
        for (int c = 0; c < CHAINS; c++) begin
          if (p > 0 && j < length[c]) begin
            unload[c] = {unload[c], $sformatf("%b", scan_out[c])};
          end
        end
        @(posedge core_clk);
      end
      if (p > 0 && p <= patterns) begin
        print_unload("UNLOAD", p - 1);
      end
      if (p >= patterns) begin
        continue;
      end

      // One capture pulse with new functional inputs and scan enable low.
      #(APPLY_NS);
      scan_en = 1'b0;
      for (int w = 0; w < FUNCTIONAL_BITS; w += 64) begin
        functional[w +: 64] = draw(state_functional);
      end
      @(posedge core_clk);
    end
    for (int c = 0; c < CHAINS; c++) begin
      $display("FLUSHIN %0d %s", c, flush_in[c]);
    end
    print_unload("FLUSHOUT", patterns);
    $display("CAPTURE done");
    $finish;
  end

endmodule
