// Multi-stage synchronizer for one bit, as a data or a reset synchronizer.
module lce_sync #(
  parameter int STAGES = 2,
  parameter bit RESET_MODE = 1'b0,   // 1: asynchronous assertion, synchronous release
  parameter bit RESET_VALUE = 1'b0   // data mode only
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic [STAGES-1:0] stage;

  generate
    if (RESET_MODE) begin : g_reset
      // The only asynchronous reset of the design. A domain whose clock is
      // stopped still enters reset, and it leaves reset on its own clock.
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          stage <= '0;
        end else begin
          stage <= {stage[STAGES-2:0], d};
        end
      end
    end else begin : g_data
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          stage <= {STAGES{RESET_VALUE}};
        end else begin
          stage <= {stage[STAGES-2:0], d};
        end
      end
    end
  endgenerate

  assign q = stage[STAGES-1];

endmodule
