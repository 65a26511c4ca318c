// Test clock multiplexer that selects the test clock while test_mode is high.
module lce_clock_mux (
  input  logic clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic test_mode_n;

  // The kit has no two-input multiplexer cell. An AND-OR cell selects the
  // clock, with the select and its inverse from test_mode, which is
  // constant in every mode. The functional clock takes pin A2, whose
  // falling delay lies nearer its rising one, to keep its duty cycle.
  INVx2_ASAP7_75t_R u_select_n (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (test_mode_n),
    .A2 (clk),
    .B1 (test_clk),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
