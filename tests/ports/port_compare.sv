// The current capture engine and release 2.1's side by side, compared at every output port.
`timescale 1ns/1ps

module unipro_lce #(
  parameter int TRIGGER_STAGES = 2
) (
  input  logic          core_clk,
  input  logic          ls_clk,
  input  logic          wclk_dn,
  input  logic          wclk_up,
  input  logic          ring_clk,
  input  logic          rst_n,
  input  logic          ring_rst_n,

  input  logic [39:0]   phy_dn_data0,
  input  logic [39:0]   phy_dn_data1,
  input  logic [1:0]    phy_dn_valid,
  input  logic [1:0]    phy_dn_lock,
  input  logic [39:0]   phy_up_data0,
  input  logic [39:0]   phy_up_data1,
  input  logic [1:0]    phy_up_valid,
  input  logic [1:0]    phy_up_lock,

  output logic [127:0]  trace_data,
  output logic          trace_valid,
  input  logic          trace_ready,

  output logic          trig_out,
  output logic [2:0]    trig_stage,

  input  logic [15:0]   ring_in_data,
  input  logic          ring_in_strobe,
  output logic [15:0]   ring_out_data,
  output logic          ring_out_strobe,

  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

  localparam int PORTS = 7;
  localparam int MAX_PRINTED = 5;        // mismatch lines per port
  localparam real SETTLE_NS = 0.001;

  typedef struct packed {
    logic [127:0] trace_data;
    logic         trace_valid;
    logic         trig_out;
    logic [2:0]   trig_stage;
    logic [15:0]  ring_out_data;
    logic         ring_out_strobe;
    logic [7:0]   scan_out;
  } outputs_t;

  // CURRENT DESIGN
  new_unipro_lce #(
    .TRIGGER_STAGES (TRIGGER_STAGES)
  ) u_new (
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
    .trace_ready     (trace_ready),
    .trig_out        (trig_out),
    .trig_stage      (trig_stage),
    .ring_in_data    (ring_in_data),
    .ring_in_strobe  (ring_in_strobe),
    .ring_out_data   (ring_out_data),
    .ring_out_strobe (ring_out_strobe),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // RELEASE 2.1
  logic [127:0] ref_trace_data;
  logic         ref_trace_valid;
  logic         ref_trig_out;
  logic [2:0]   ref_trig_stage;
  logic [15:0]  ref_ring_out_data;
  logic         ref_ring_out_strobe;
  logic [7:0]   ref_scan_out;

  ref_unipro_lce #(
    .TRIGGER_STAGES (TRIGGER_STAGES)
  ) u_ref (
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
    .trace_data      (ref_trace_data),
    .trace_valid     (ref_trace_valid),
    .trace_ready     (trace_ready),
    .trig_out        (ref_trig_out),
    .trig_stage      (ref_trig_stage),
    .ring_in_data    (ring_in_data),
    .ring_in_strobe  (ring_in_strobe),
    .ring_out_data   (ref_ring_out_data),
    .ring_out_strobe (ref_ring_out_strobe),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (ref_scan_out)
  );

  outputs_t new_outputs;
  outputs_t ref_outputs;

  assign new_outputs = {trace_data, trace_valid, trig_out, trig_stage, ring_out_data, ring_out_strobe, scan_out};
  assign ref_outputs = {ref_trace_data, ref_trace_valid, ref_trig_out, ref_trig_stage, ref_ring_out_data,
                        ref_ring_out_strobe, ref_scan_out};

  // COMPARISON
  string port_names[PORTS] = '{"trace_data", "trace_valid", "trig_out", "trig_stage", "ring_out_data",
                               "ring_out_strobe", "scan_out"};
  int checks = 0;
  int mismatches[PORTS];
  realtime first_mismatch_ns[PORTS];

  initial begin
    for (int port = 0; port < PORTS; port++) begin
      mismatches[port] = 0;
      first_mismatch_ns[port] = 0.0;
    end
  end

  function automatic string hex(input int width, input logic [127:0] value);
    string text;
    int digits;
    text = $sformatf("%h", value);
    digits = (width + 3) / 4;
    return $sformatf("%0d'h%s", width, text.substr(text.len() - digits, text.len() - 1));
  endfunction

  function automatic void compare_port(input string moment, input int port, input int width,
                                       input logic [127:0] new_value, input logic [127:0] ref_value);
    if (new_value === ref_value) begin
      return;
    end
    if (mismatches[port] == 0) begin
      first_mismatch_ns[port] = $realtime;
      $error("port %s differs from release 2.1", port_names[port]);
    end
    mismatches[port]++;
    if (mismatches[port] <= MAX_PRINTED) begin
      $display("PORT MISMATCH at %0.3f ns (%s): %s is %s, release 2.1 gives %s", $realtime, moment,
               port_names[port], hex(width, new_value), hex(width, ref_value));
    end
  endfunction

  // scan_out is compared only while scan_en is low, because in shift the stitched chains drive it.
  function automatic void compare(input string moment, input outputs_t actual, input outputs_t expected,
                                  input logic shift);
    checks++;
    compare_port(moment, 0, 128, actual.trace_data, expected.trace_data);
    compare_port(moment, 1, 1, actual.trace_valid, expected.trace_valid);
    compare_port(moment, 2, 1, actual.trig_out, expected.trig_out);
    compare_port(moment, 3, 3, actual.trig_stage, expected.trig_stage);
    compare_port(moment, 4, 16, actual.ring_out_data, expected.ring_out_data);
    compare_port(moment, 5, 1, actual.ring_out_strobe, expected.ring_out_strobe);
    if (shift === 1'b0) begin
      compare_port(moment, 6, 8, actual.scan_out, expected.scan_out);
    end
  endfunction

  // AT CLOCK EDGES
  // Values sampled ahead of the edge, as a register at the far end would take them.
  always @(posedge core_clk) begin
    compare("core_clk edge", $sampled(new_outputs), $sampled(ref_outputs), $sampled(scan_en));
  end
  always @(posedge ls_clk) begin
    compare("ls_clk edge", $sampled(new_outputs), $sampled(ref_outputs), $sampled(scan_en));
  end
  always @(posedge wclk_dn) begin
    compare("wclk_dn edge", $sampled(new_outputs), $sampled(ref_outputs), $sampled(scan_en));
  end
  always @(posedge wclk_up) begin
    compare("wclk_up edge", $sampled(new_outputs), $sampled(ref_outputs), $sampled(scan_en));
  end
  always @(posedge ring_clk) begin
    compare("ring_clk edge", $sampled(new_outputs), $sampled(ref_outputs), $sampled(scan_en));
  end

  // AFTER EVERY OUTPUT CHANGE
  // The two designs can settle in different delta cycles of one time step, so the check waits one
  // step of the time precision. Only one check is scheduled per time step.
  realtime settle_due_ns = -1.0;

  always @(new_outputs or ref_outputs) begin
    if (settle_due_ns != $realtime + SETTLE_NS) begin
      settle_due_ns = $realtime + SETTLE_NS;
      fork
        begin
          #(SETTLE_NS);
          compare("after a change", new_outputs, ref_outputs, scan_en);
        end
      join_none
    end
  end

  // SUMMARY
  final begin
    int total;
    total = 0;
    for (int port = 0; port < PORTS; port++) begin
      total += mismatches[port];
      if (mismatches[port] > 0) begin
        $display("PORT %s: %0d mismatches, the first at %0.3f ns", port_names[port], mismatches[port],
                 first_mismatch_ns[port]);
      end
    end
    $display("PORTS: %0d checks, %0d mismatches", checks, total);
  end

endmodule
